bank-route-01: global routing of the bank does not converge
===========================================================

Global routing of bank-cts-04 ran through 30 congestion rounds and then
began to drop the tree's wide-spacing rules one clock net at a time, with
30 more rounds after each::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_request.e6_clk
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk

The run was stopped after 20 minutes. A separate run of ten rounds with
congestion allowed gave the map of what was left::

  Metal2           50286         33167           65.96%             1 /  2 / 658
  Metal4          124151         53784           43.32%             1 /  2 / 3417
  Total           407092        205352           50.44%            10 /  6 / 5556

Every overflowing tile lay over an SRAM, 4,391 of the 4,861 with no
capacity at all, and none in the side column. The SRAMs obstruct Metal1 to
Metal4, so no wire can turn upward over a row. Yet 163 nets had all their
pins west of the side column in two bands that a row divides, such as an
``or2`` in the bitmap channel that drives an ``o21ai`` in the main strip
700 um below it. The router's search window around such a net never
reaches the side column, 400 um away.

Of the 163 nets, 89 were fan-out trees that placement's buffering had drawn
across rows, 23 were clock tree nets, and the rest joined logic cells that
the placer had put in the channels, because it sees no cost in crossing a
row. The placed timing (-0.012 ns) rested on the same straight wires.

More room for the router did not help, because the blocked tiles have
none to give:

.. list-table:: Ten rounds, congestion allowed
   :header-rows: 1

   * - layer adjustments, Metal2 / Metal3 / above
     - overflow
   * - 0.65 / 0.5 / 0.15
     - 5,556
   * - 0.5 / 0.4 / 0.15
     - 4,271
   * - 0.4 / 0.3 / 0.15
     - 3,336

The fix is in the placement (bank-place-10). The cells outside the rows'
own logic now stay in the side column and the main strip, and any net that
still reaches two bands is split at the side column.
