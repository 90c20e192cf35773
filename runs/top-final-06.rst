top-final-06: the top on the bank of bank-route-12, from the same empty build folder
====================================================================================

The top was built from synthesis to its views by ``make signoff`` on a
clean checkout of commit 0d1ec44, in the build folder that began empty for
bank-route-12 (6 threads), straight after the bank. Its flow files are
those of top-final-05. Only the bank's views differ: each of the bank's
input ports now has an antenna cell under its pin. No stage was stopped or
repeated.

Stage times (UTC, make's stamps): synthesis 19:07:45, floorplan 19:08:14,
placement 19:13:12, tree 19:18:12, routing 19:57:53, final stage with the
ECO step 20:15:01, views 20:21:11.

Tree
----

::

  clock slew: round 1, 19 drivers over 0.195 ns, worst pin 0.344 ns (clkbuf_0_u_aging.g_bank\[0\].pointer_clk/A)
  clock slew: round 2, 15 drivers over 0.195 ns, worst pin 0.318 ns (clkbuf_0_u_completion_ingress.g_queue\[1\].u_queue.head_clk/A)
  clock slew: round 3, 18 drivers over 0.195 ns, worst pin 0.318 ns (clkbuf_0_u_completion_ingress.g_queue\[1\].u_queue.head_clk/A)

Unlike top-final-05, whose third round ended with no driver over the
limit, the tree stage ended with 18 drivers over it, on placement
parasitics. The ECO step below repaired them on sign-off's extraction.

Routing
-------

Before global routing the top places an antenna cell beside every bank
input and beside every gate that a bank drives (684 cells). Global routing
read setup -0.023 ns (TNS -0.044) and hold +0.050 ns at fast (top-final-05:
+0.047 and +0.048 ns), and ended without overflow. Its antenna repair
inserted 132 jumpers and 11 diodes. Detailed routing ended with 0
violations; two antenna rounds within it added 29 and 14 diodes, after
which its check found no antenna violation.

ECO
---

::

  eco: 620 macro input nets judged, 0 antenna cells beside macro pins
  eco before: setup 0.281 ns (TNS 0.000), hold 0.019 ns, slew violations 1, capacitance violations 0
  eco: 0 macro outputs buffered
  eco: 0 clock nets split for their wire
  clock slew: round 1, 4 drivers over 0.195 ns, worst pin 0.257 ns (clkbuf_0_u_completion_ingress.g_queue\[0\].u_queue.g_entry\[30\].entry_clk/A)
  clock slew: round 2, 0 drivers over 0.195 ns, worst pin 0.194 ns (clkbuf_0_u_admission.g_miss\[1\].entry_clk/A)
  eco predicted: setup 0.281 ns (TNS 0.000), hold 0.050 ns, slew violations 0, capacitance violations 0
  eco shift before: setup -17.489 ns (TNS -129608.467), hold 0.050 ns, slew violations 0, capacitance violations 0
  eco shift repaired: setup -17.489 ns (TNS -129608.467), hold 0.050 ns, slew violations 0, capacitance violations 0
  eco: 38 cells new, resized or moved, 77 nets routed again
  eco: antenna round 0 added 1 cells
  eco: antenna round 1 added 0 cells

The ECO session's setup in mode shift reads -17.489 ns, as in earlier top
runs: in that session the shift SDC is read over func, and sign-off's own
shift timing is what judges the mode.

The final report of the flow (its own extraction): setup +0.498 ns, hold
+0.143 ns at slow and +0.033 ns at fast, 45,319 standard cells with fill
excluded, 916,615 um2, 739 antenna cells.

Stricter antenna deck
---------------------

``make check-antenna-strict`` on the top's GDS (787 s)::

  antenna_strict: 10 violations in build/antenna_strict/rci_top/antenna.lyrdb, 2 Ant.b_Metal3, 2 Ant.b_Metal4, 2 Ant.b_Metal5, 2 Ant.b_TopMetal1, 2 Ant.b_TopMetal2
    net of 2 gates at polygon: (830.09,300.68;830.09,301.68;830.22,301.68;830.22,300.68): worst cumulative ratio 200.5 (Ant.b_Metal3), tolerated
  antenna_strict: PASS 1 nets over 200, none over 220, worst ratio 200.5

The one net over 200 has the coordinates and the ratio of the net that
the bank's own GDS shows (bank-route-12), so it is that net of the bank's
cell. ``req_bucket[5]`` of
u_bank3 (369.2 in top-final-05) and the two nets at 216.9 and 206.2 are
gone.
