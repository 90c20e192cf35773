bank-route-11: the bank rebuilt from an empty build folder for clock slew, the INIT_HEAT budget and antennas
==========================================================================================================

``make signoff`` began on a checkout of commit 07e958d in a build folder
that began empty (8 threads for the bank). The bank was built from
synthesis to its views. That commit carried three fixes, each at the cause
that the release runs had shown:

- Clock slew. A clock net whose far pin gains more than half the limit
  over its driver's output slew gets a repeater halfway to its far loads
  instead of a larger driver (flow/common/repair.tcl).
- Budget. The bank's minimum input delay of ``req_init_heat*`` is -0.2 ns,
  that of the other requests. In run signoff-07, u_bank3 had received them
  0.076 ns after its mean clock against a minimum of 0.1 ns.
- Antennas. An antenna cell sits beside every gate of the bank's input
  ports, placed before global routing (224.0 on ``req_tag[3]`` of u_bank3
  in signoff-07). repair_antennas runs with a ratio margin of 42%.

First build (07e958d)
---------------------

The bank's own clock-slew check, run by hand on sign-off's extraction of
the views step (``scripts/clock_slew.tcl``, slow corner), still failed::

  clock_slew: FAIL rci_bank slow func: 2 over the limit, 5660 clock pins, worst 0.197 ns at u_tag0_forward.u_read_gate.u_cell/CLK

The ECO step had upsized the clock gates' driver, delaybuf_21_clk, from
sg13g2_buf_8 to sg13g2_buf_16. The linear share of the wire (0.252 minus
0.208 ns) was below half the limit, so the step did not take the net for
one that its wire limits. After the upsize, the step estimated the net from
its global route. The first round then read the pins within the limit.

The stricter antenna deck (``scripts/antenna_strict.sh``) read one net
over the tolerance of 220::

  net of 2 gates at polygon: (402.075,848.265;...): worst cumulative ratio 222.6 (Ant.b_Metal4), over the tolerance

That net runs into u_bitmap's ``A_ADDR[5]``. ``check_antennas -net
-verbose`` put its cumulative ratio on Metal4 at 152.02. The SRAM's LEF
gives that pin ``ANTENNAMAXAREACAR 70.245955``, and the sum is 222.3. On
the saved database, ``repair_antennas -ratio_margin 42`` and ``-ratio_margin
80`` both reported ``Found 0 antenna violations`` and placed no cell. The
margin does not act on the routed database, so the comment in
flow/common/repair.tcl that says it keeps nets at or below 116 is wrong.
Correcting it would change an input of the place stage, so the comment
stands and this record corrects it.

Fixes in the ECO step (flow/common/eco.tcl)
-------------------------------------------

- fb68cbb repaired clock nets to 95% of the limit. It was stopped before
  it finished, because its log showed that it could not act. After the
  upsize the step read the pins at 0.181 ns, below 95% of the limit, where
  sign-off had read 0.197 ns.
- 5525366 judges each net into an SRAM input by OpenROAD's cumulative
  ratio plus the pin's own ratio from the LEF. Over 90% of the limit, the
  net gets an antenna cell beside the SRAM pin. On the database of the
  first build it judged 1,159 nets and placed 5 cells, the net above among
  them at 111%.
- 2d2ce09 takes the wire's share of a clock net's worst pin from sign-off's
  extraction, before any edit, as the root of the difference of the
  squares of the pin's and the driver's slews. A net whose wire takes more
  than half the limit gets a repeater halfway to its far loads.
  repair_clock_slew then takes the nets that their drivers limit.

Each of these commits changes only the final stage, so the bank was
rebuilt from its routed database: the ECO step, the final report, the GDS
and the views.

Final build (2d2ce09)
---------------------

::

  antenna: 91 cells beside the gates of the input ports
  eco before: setup 0.127 ns (TNS 0.000), hold 0.015 ns, slew violations 1, capacitance violations 9
  eco: 6 antenna cells beside macro pins   (u_bitmap A_ADDR[5] at 111% of the limit on Metal4, five more at 91 to 99%)
  eco: clock net of clkbuf_leaf_19_clk, worst pin 0.263 ns, driver 0.189 ns, wire 0.183 ns
  eco: clock net of delaybuf_21_clk, worst pin 0.252 ns, driver 0.208 ns, wire 0.143 ns
  eco: 2 clock nets split for their wire
  clock slew: round 1, 1 drivers over 0.195 ns, worst pin 0.200 ns (delaybuf_21_clk_split_eco11403/A)
  clock slew: round 2, 0 drivers over 0.195 ns, worst pin 0.181 ns (sram_clock_root/A)
  eco predicted: setup 0.127 ns (TNS 0.000), hold 0.050 ns, slew violations 0, capacitance violations 0
  eco shift repaired: setup 12.696 ns (TNS 0.000), hold 0.055 ns
  eco: 144 cells new, resized or moved, 284 nets routed again
  eco: antenna round 0 added 2 cells
  eco: antenna round 1 added 0 cells

The checks that were run by hand on sign-off's extraction of the views
step::

  clock_slew: PASS rci_bank slow func: 5662 clock pins, worst 0.194 ns at u_tag1_forward.u_first_gate.u_cell/CLK, 3 within 10% below the limit of 0.195 ns
  clock_slew: PASS rci_bank fast func: 5662 clock pins, worst 0.129 ns at u_tag1_forward.u_first_gate.u_cell/CLK
  antenna_strict: PASS 0 nets over 200, none over 220, worst ratio none   (klayout 277 s)

The worst clock pin is 1 ps inside the limit. The ECO's prediction for
the repeaters that it adds stays a global-route estimate.
