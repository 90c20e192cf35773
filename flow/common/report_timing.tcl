source $::env(RCI_FLOW)/common/session.tcl

open_level $::env(RCI_ODB)
set ::clock_tree_built 1
read_sdc $::env(RCI_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc

switch $::env(RCI_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RCI_SPEF)
    }
  }
  default { error "report: no parasitics named $::env(RCI_PARASITICS)" }
}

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

set figures [format "cells %d\ncell_area_um2 %.0f\nutilization_pct %.1f" $cells $cell_area \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# slack of each corner, setup then hold
set worst_setup 1e9
set worst_hold 1e9
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  append figures [format "\nsetup_wns_%s_ns %.3f\nsetup_tns_%s_ns %.3f" $corner $setup $corner \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  append figures [format "\nhold_wns_%s_ns %.3f\nhold_tns_%s_ns %.3f" $corner $hold $corner \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}
puts $figures
set report [open $::env(RCI_REPORT) w]
puts $report $figures
close $report

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {cap slew fanout} -digits 3 >> $::env(RCI_REPORT)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {cap slew fanout} -digits 3 >> $::env(RCI_REPORT)

# A stage may go on only while its slack stays above the floor given.
if {[info exists ::env(RCI_SETUP_FLOOR)] && $worst_setup < $::env(RCI_SETUP_FLOOR)} {
  error [format "report: setup slack %.3f ns is below the floor of %.3f ns" $worst_setup $::env(RCI_SETUP_FLOOR)]
}
if {[info exists ::env(RCI_HOLD_FLOOR)] && $worst_hold < $::env(RCI_HOLD_FLOOR)} {
  error [format "report: hold slack %.3f ns is below the floor of %.3f ns" $worst_hold $::env(RCI_HOLD_FLOOR)]
}
