# setup is repaired on legal cells, so that placed timing reads close to
# what the tree will leave. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

# supplies of the cells added since the grid
global_connect
source $::env(RCI_FLOW)/common/check_pdn.tcl
