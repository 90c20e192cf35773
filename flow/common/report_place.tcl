source $::env(RCI_FLOW)/common/session.tcl

open_level $::env(RCI_ODB)
read_sdc $::env(RCI_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
estimate_parasitics -placement

# cell and macro area
set block [ord::get_db_block]
set cells 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# figures, then the worst path of each group
set report [open $::env(RCI_REPORT) w]
puts $report [format "cells %d\ncell_area_um2 %.0f\nutilization_pct %.1f" $cells $cell_area \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $report [format "setup_wns_ns %.3f\nsetup_tns_ns %.3f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {cap slew fanout} -digits 3 >> $::env(RCI_REPORT)
