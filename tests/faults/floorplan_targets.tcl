# deliberate bad input for scripts/floorplan_targets.tcl: a copy of a top
# database with u_bank1 moved 20 um east and the die stretched to an aspect
# ratio above 1.2
read_db $::env(RCI_ODB)
set block [ord::get_db_block]

set bank [$block findInst u_bank1]
$bank setPlacementStatus PLACED
lassign [$bank getLocation] x y
$bank setLocation [expr {$x + [ord::microns_to_dbu 20]}] $y

set die [$block getDieArea]
set height [expr {int(1.25 * [$die dx])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]

write_db $::env(RCI_FAULT_ODB)
