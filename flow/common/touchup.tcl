# Touch-up of the routed level after the ECO step: the ECO routes every
# signal net again, which moves slack by up to 0.19 ns on long nets (run
# bank-route-09: +0.110 ns at the ECO's estimate, -0.075 ns at sign-off).
# This step reads sign-off's extraction of the level as the ECO left it,
# repairs setup by sizing cells only, and hold if it misses, legalizes the
# changed cells, and routes again only the nets of the cells that changed
# or moved, against every other wire.
#
# Inputs: RCI_ODB, the level after the ECO step; RCI_SPEF, sign-off's
# extraction of it with CORNER in place of the corner's name;
# RCI_TOUCHUP_ODB, the database to write. Level hooks as in the ECO step
# (flow/LEVEL/eco_global_route.tcl, flow/LEVEL/pre_detail_route.tcl).
source $::env(RCI_FLOW)/common/session.tcl
source $::env(RCI_FLOW)/common/repair.tcl

open_level $::env(RCI_ODB)
set ::clock_tree_built 1
read_sdc $::env(RCI_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
set block [ord::get_db_block]

# sign-off's names of the flow's corners
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

proc touchup_report {when} {
  puts [format "touchup %s: setup %.3f ns (TNS %.3f), hold %.3f ns, slew violations %d, capacitance violations %d" \
    $when [expr {1e9 * [sta::worst_slack_cmd max]}] \
    [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e9 * [sta::worst_slack_cmd min]}] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

proc touchup_state {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $insts
}

remove_fillers
set before [touchup_state]
source $::env(FASTROUTE_TCL)
set hook $::env(RCI_FLOW)/$::env(DESIGN_NAME)/eco_global_route.tcl
if {[file exists $hook]} {
  source $hook
}
global_route -start_incremental
if {[info procs eco_global_route_started] ne ""} {
  eco_global_route_started
}

# estimates for the nets that the repair touches, the extraction for the rest
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  set spef [string map [list CORNER [dict get $corners $corner]] $::env(RCI_SPEF)]
  if {![file exists $spef]} {
    error "touchup: no extraction $spef"
  }
  read_spef -corner $corner $spef
}
touchup_report before
report_checks -path_delay max -group_path_count 3 -format end -corner slow
report_checks -path_delay min -group_path_count 3 -format end -corner fast

if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -repair_tns 100
}
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin 0.02
}
touchup_report repaired

# the changed cells are legalized, every other cell is locked
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
if {[info procs eco_global_route_ended] ne ""} {
  eco_global_route_ended
}

# wires off the nets of every new, resized or moved cell
set after [touchup_state]
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "touchup: $changed cells new or resized, [dict size $nets] nets routed again"

if {[dict size $nets]} {
  set hook $::env(RCI_FLOW)/$::env(DESIGN_NAME)/pre_detail_route.tcl
  if {[file exists $hook]} {
    source $hook
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/touchup_route_drc.rpt -verbose 1 \
    -drc_report_iter_step 5]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/touchup_antennas.log
  set report [open $::env(REPORTS_DIR)/touchup_route_drc.rpt]
  set left [regexp -all {violation type} [read $report]]
  close $report
  if {$left} {
    error "touchup: detailed routing left $left violations"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RCI_TOUCHUP_ODB)
