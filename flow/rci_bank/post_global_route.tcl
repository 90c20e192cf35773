foreach master $::sram_masters {
  $master setType BLOCK
}

repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
