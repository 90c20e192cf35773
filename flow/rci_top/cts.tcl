# port budgets follow the tree, so the SDC is read again once the tree is
# built, before timing repair.
set ::clock_tree_built 1
read_sdc $::env(RCI_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
