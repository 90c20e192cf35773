top-route-01: global routing of the top and the south arm
=========================================================

The first global routing of the top (tree of top-cts-01, provisional bank
views) ran through 30 congestion rounds and then began to drop the tree's
wide-spacing rules one clock net at a time, with 30 more rounds after each::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_3_clk_regs
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs

It was stopped after 14 minutes. At round 25 the congestion report held
1,467 overflowing tiles, every one between x = 1,200 and 1,600 um and
y = 600 and 1,000 um: the upper south arm and the west edge of u_bank3
next to it. Inside the arm a tile had 19 upright tracks. In the bank's
tiles, which have none, single tiles carried over 600 wires, because the
router had nowhere else to put them.

Between the two south banks the arm is the only way from the south pins
and the south arm's logic to the hub. 478 nets crossed the line
y = 1,000 um, against about 420 upright tracks across the arm's 160 um.
The placer had also filled the arm to 75 to 100%, with 587 cells of
``u_response_merge`` whose clock-gate trees and data run up into the hub.

Three changes followed:

- flow/rci_top/global_route.tcl gives every clock net the default rule
  (631 nets had double spacing from the tree builder), so that no rounds
  are spent dropping them.
- The same hook keeps less room back for detailed routing: 0.45 on
  Metal2, 0.3 on Metal3 and 0.05 above, in place of 0.65, 0.5 and 0.15.
- flow/rci_top/floorplan.tcl holds the south arm to 40% density during
  global placement (``RCI_SOUTH_ARM_DENSITY``), and flow/rci_top/place.tcl
  removes that blockage again before legalization, because the detailed
  placer treats any blockage as a full one (2,878 cells failed to place
  in a trial). The arm now holds 185 cells of ``u_response_merge`` at about
  30% density, and the hub's tiles rose to 70 to 90%.

.. list-table:: Global routing of the top, overflow
   :header-rows: 1

   * - clock nets
     - adjustments, Metal2 / Metal3 / above
     - south arm in placement
     - rounds
     - overflow
   * - double spacing
     - 0.65 / 0.5 / 0.15
     - as placed
     - 25, stopped
     - 1,467 tiles
   * - default rule
     - 0.45 / 0.3 / 0.05
     - as placed
     - 5
     - 27
   * - default rule
     - 0.45 / 0.3 / 0.05
     - as placed
     - 30
     - 18, GRT-0116
   * - default rule
     - 0.45 / 0.3 / 0.05
     - 40% during global placement
     - 3
     - 0

The last run routed with 25.7% of the resources in use, Metal2 the
fullest at 53.9%. Repair after routing inserted 16 buffers for setup and
one for hold, and antenna repair went from 122 violations to none in three
rounds. With global-routing parasitics the top read +0.094 ns setup at the
slow corner and +0.021 ns hold at the fast corner (45,118 cells,
912,520 um2), above the Makefile's floors of -0.1 and 0.0 ns. The bank
figures in these runs come from views of the bank's clock-tree database,
so they are estimates.

Detailed routing of the same database, with the flow's defaults, took
36 minutes on six threads. The first pass left 22,299 violations, mostly
Metal2 shorts and spacing, and the sixth none::

  [INFO DRT-0199]   Number of violations = 22299.
  [INFO DRT-0199]   Number of violations = 9123.
  [INFO DRT-0199]   Number of violations = 8249.
  [INFO DRT-0199]   Number of violations = 311.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.

The antenna check after routing found 18 violations and then one, and
each repair was routed clean again. Fill placed 65,387 cells.
