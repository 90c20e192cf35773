bank-route-12: the bank rebuilt with an antenna cell under each input pin
========================================================================

The release layout of run bank-route-11 left one net over the stricter
antenna deck's tolerance in the top's GDS: ``req_bucket[5]`` of u_bank3 at
369.2 on Metal4 (run release-1.0 of commit 1d826cf). Its gate inside the
bank, the delay cell hold10993, saw the parent's Metal4 (about 150 um of it
on that net) with no diode joined below Metal5. Both diodes on the net were
joined through Metal5 only: the bank's own antenna cell for that port, which
the legalizer had put 75 um from its gate, and the top's cell beside the
bank's pin, 24 um from it.

Cause
-----

The bank's pins lie on the south edge at the east end, and the corner
under them is full: the cells in 40 um squares there fill 80% to 109% of
the area at the routed stage (a count of cell area by cell centre, so a
square can read over 100%). A probe on the routed database of bank-route-11
measured every one of the 91 antenna cells that flow/common/repair.tcl put
beside the gates of the input ports: they stood 13.3 to 224.7 um from the
nearest gate of their net, because the legalizer found no free site
nearer. The comment above ``port_antenna_name`` in flow/common/repair.tcl
gives that range as 30 to 170 um, which is wrong; correcting it would
change an input of the place stage, so this record corrects it.

First attempt (a90f979), stopped at the route stage's floor
-----------------------------------------------------------

One antenna cell under each input pin, fixed before global placement. The
cells did not fit elsewhere either: the placer worked around them and the
whole placement moved. Global routing then read::

  setup_wns_slow_ns -0.494   (TNS -9.873)

against +0.053 ns in bank-route-11, below the route stage's floor of
-0.4 ns, and ``make`` stopped. The worst path ran from
``u_tag1_forward.read_data[6]`` to u_tag1's ``A_DIN[18]``; the register
drove 0.247 pF unbuffered (1.549 ns slew). The GRT-stage repair_timing had
ended at +0.103 ns before the incremental routing that follows it. The run
was not taken further.

Second attempt (0d1ec44), this run
----------------------------------

The cells are placed at the global-route stage, after the tree, so that
placement and the clock tree stay those of bank-route-11 (the placed and
clock-tree databases of this run and of bank-route-11 match cell for cell,
location and master). ``place_port_antennas`` in flow/common/repair.tcl
puts each port's cell within eight rows and 29 um of its pin, at the site
where the distance plus three times the width of placed cells covered is
least, and fixes it there. The legalizer moves the covered cells.

On the clock-tree database of bank-route-11 this moved 205 cells, 10,015 um
in all: 47 input buffers (up to 147 um), 41 output buffers (up to 112 um),
51 delay cells of hold repair (up to 98 um), 26 other buffers (up to
153 um), 37 logic cells, and three clock cells by 4 to 12 um
(sram_clock_root, clk_clock_buffer, a load cell). The run's log::

  antenna: 91 cells under the input pins, the farthest 18.81 um from its pin, covering 130.08 um of placed cells
  antenna: 91 input ports joined to the cells under their pins

Global routing read setup -0.032 ns (TNS -0.045), hold +0.163 ns at slow
and +0.042 ns at fast. The worst path, ``u_request.e5_tag[15]`` to
``u_table.e6_act[19]``, passes fanout10645, an sg13g2_buf_1 that the
legalizer had moved. The final stage's ECO step, on sign-off's extraction::

  eco: 1159 macro input nets judged, 3 antenna cells beside macro pins
  eco before: setup 0.178 ns (TNS 0.000), hold 0.001 ns, slew violations 0, capacitance violations 12
  eco: 2 clock nets split for their wire
  clock slew: round 2, 0 drivers over 0.195 ns, worst pin 0.186 ns (sram_clock_root/A)
  eco predicted: setup 0.159 ns (TNS 0.000), hold 0.060 ns, slew violations 0, capacitance violations 0
  eco shift repaired: setup 12.732 ns (TNS 0.000), hold 0.060 ns
  eco: 142 cells new, resized or moved, 279 nets routed again
  eco: antenna round 0 added 2 cells
  eco: antenna round 1 added 0 cells

The final report (flow extraction): 19,843 cells, 382,388 um2, 61.4%;
setup +0.266 ns at slow, hold +0.202 ns at slow and +0.056 ns at fast.

On the routed database every input port's net holds its cell, the farthest
18.81 um from the pin's centre, and its highest wire layer is Metal3 on 26
port nets, Metal4 on 52 and Metal5 on 13.

The stricter antenna deck on the bank's GDS (``make check-antenna-strict
ANTENNA_GDS=build/rci_bank/6_final.gds ANTENNA_TOP=rci_bank``, 227 s)::

  net of 2 gates at polygon: (830.09,300.68;...): worst cumulative ratio 200.5 (Ant.b_Metal3), tolerated
  antenna_strict: PASS 1 nets over 200, none over 220, worst ratio 200.5

That net lies inside the bank, away from the ports; bank-route-11 had no
net over 200.

Wall time (make's stamps, 8 threads): synthesis 13 s, floorplan 14 s,
placement 1 min 55 s, tree 1 min 21 s, routing 29 min 56 s, final stage
with extraction and ECO 10 min 49 s, views 1 min 48 s.
