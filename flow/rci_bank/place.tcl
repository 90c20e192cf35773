source $::env(RCI_FLOW)/common/scan.tcl
source $::env(RCI_FLOW)/rci_bank/rows.tcl

place_rows
move_crossing_cells

stitch_chains {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}
build_enable_tree scan_en SCE
