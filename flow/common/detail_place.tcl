# setup is repaired on legal cells, so that placed timing reads close to
# what the tree will leave. Hold waits for the tree.
source $::env(RCI_FLOW)/common/repair.tcl

# the level's own step ahead of repair
if {[info exists ::env(RCI_DETAIL_PLACE_TCL)]} {
  source $::env(RCI_DETAIL_PLACE_TCL)
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
remove_buffer_chains
detailed_placement
check_placement
estimate_parasitics -placement

# supplies of the cells added since the grid
global_connect
source $::env(RCI_FLOW)/common/check_pdn.tcl
