foreach master $::sram_masters {
  $master setType BLOCK
}

source $::env(RCI_FLOW)/common/repair.tcl
repair_antennas -iterations 5 -ratio_margin [antenna_margin]
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
