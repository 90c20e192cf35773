source $::env(RCI_FLOW)/common/scan.tcl

# scan_replace crashes on this kit once the power grid exists, so the scan
# flip-flops go in here. The chains are stitched after global placement.
scan_replace
connect_scan_enable scan_en
