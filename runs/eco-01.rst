eco-01: the incremental ECO stage on the bank of signoff-04
==========================================================

The final stage's ECO step used to route every signal net again after its
repair, which moved a bank write path by 0.19 ns and an SRAM output load by
22.5 fF (runs bank-route-08 and bank-route-09), and a touch-up stage had to
follow. ``flow/common/eco.tcl`` now routes only what the repair touched: the
nets of every new, resized or moved cell, every net whose pins changed (such
as one that a removed buffer joined) and any net left without a wire. The
touch-up stage is gone.

Before the bank was rebuilt, the new step ran on the routed bank of
signoff-04 (``build/rci_bank/6_final.odb`` of flow commit cdcd65f), with
sign-off's extraction of that bank and the SDC of commit e68fc5e, which adds
the 0.195 ns clock-path limit::

  eco before: setup 0.086 ns (TNS 0.000), hold 0.052 ns, slew violations 0, capacitance violations 0
  eco: 5 macro outputs buffered
  clock slew: round 1, 5 drivers over 0.195 ns, worst pin 0.310 ns
  clock slew: sram_clock_root_split_111280 takes 2 of the 4 loads of sram_clock_root
  clock slew: clk_clock_buffer11281 drives the loads of clk
  clock slew: round 2, 2 drivers over 0.195 ns, worst pin 0.207 ns
  clock slew: round 3, 0 drivers over 0.195 ns, worst pin 0.166 ns
  eco predicted: setup 0.115 ns (TNS 0.000), hold 0.052 ns, slew violations 0, capacitance violations 0
  eco: 23 cells new, resized or moved, 43 nets routed again
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The detailed router began at about 1,200 violations around the 43 nets and
ended clean after the fourth pass. The step took 8 min 51 s with 4 threads.
Sign-off then extracted and timed the result (``--only
parasitics,slack,clocks,electrical``, its own output folder):

.. list-table::
   :header-rows: 1

   * - figure
     - ECO's prediction
     - sign-off
     - difference
   * - setup WNS, slow (ns)
     - +0.115
     - +0.095
     - 0.020
   * - hold WNS, fast (ns)
     - +0.052
     - +0.054
     - 0.002

Parasitics, slack, clocks and electrical passed, the last with the new
clock-path limit. The worst clock pin before the repair was the first tree
buffer behind the bank's clock port (0.310 ns), which the SDC's
sg13g2_buf_4 drives through the bank's own wire; the step put an
sg13g2_buf_16 at the pin. This trial was not a rebuild: its database is not
the one that sign-off later signed off.
