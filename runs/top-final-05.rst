top-final-05: the top on the bank of bank-route-11, from the same empty build folder
====================================================================================

The top was built from synthesis to its views in the clean build of commit
2d2ce09 (6 threads), straight after the bank of bank-route-11. Its
synthesis ran at 14:10 UTC in the make run of 07e958d, whose later top
stages were stopped with it; synthesis does not read the bank, so the next
run kept it. The stages from the floorplan on ran from 14:34 to 15:53, with
none stopped or repeated. Its
flow files are those of release 1.0 (top-final-04). Three things differ:
the bank's views, the ECO step's two new passes, and the bank's input
ports, each of which now has an antenna cell inside the bank.

Stage times (UTC, make's stamps): synthesis 14:10, floorplan 14:34,
placement 14:41, tree 14:47, routing 15:34, final stage with the ECO step
15:47, views 15:53.

Tree
----

::

  clock slew: round 1, 15 drivers over 0.195 ns, worst pin 0.582 ns (clkbuf_leaf_327_clk_regs/A)
  clock slew: round 2, 2 drivers over 0.195 ns, worst pin 0.302 ns (clkbuf_leaf_324_clk_regs/A)
  clock slew: round 3, 0 drivers over 0.195 ns, worst pin 0.191 ns (clkbuf_0_u_crossbar.g_bank\[1\].u_port.return_clk/A)

Routing
-------

Before global routing the top places an antenna cell beside every bank
input and beside every gate that a bank drives (684 cells). Global routing
ended without overflow. Its antenna repair inserted 131 jumpers and 17
diodes, and detailed routing ended with 0 violations and no antenna
violation.

ECO
---

::

  eco: 620 macro input nets judged, 0 antenna cells beside macro pins
  eco before: setup 0.179 ns (TNS 0.000), hold -0.004 ns, slew violations 17, capacitance violations 1
  eco: 1 macro outputs buffered
  eco: 0 clock nets split for their wire
  clock slew: round 1, 0 drivers over 0.195 ns, worst pin 0.191 ns (clkbuf_0_u_admission.g_miss\[1\].entry_clk/A)
  eco predicted: setup 0.179 ns (TNS 0.000), hold 0.050 ns, slew violations 0, capacitance violations 0
  eco shift before: setup -17.611 ns (TNS -129863.663), hold 0.044 ns, slew violations 0, capacitance violations 0
  eco shift repaired: setup -17.611 ns (TNS -129863.663), hold 0.050 ns, slew violations 0, capacitance violations 0
  eco: 38 cells new, resized or moved, 81 nets routed again
  eco: antenna round 0 added 0 cells

The 620 macro input nets judged are those of the two count-min SRAMs. The
bank's abstract gives no antenna figure for its pins, so the ECO's macro
check does not judge them. The bank's own antenna cells at its input ports
stand for that check. The ECO session's setup in mode shift reads -17.611
ns, as in top-final-04. In that session the shift SDC is read over func,
and sign-off's own shift timing is what judges the mode.

The final report of the flow: setup +0.398 ns, hold +0.044 ns, 45,462
standard cells with fill excluded, 919,834 um2, 736 antenna cells, die
6,933,230 um2.
