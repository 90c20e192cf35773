source $::env(RCI_FLOW)/common/scan.tcl

stitch_chains {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}
