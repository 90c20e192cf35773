# ECO on the routed level: timing and electrical repair from sign-off's
# extraction, then routing of only the nets that the repair touched.
#
# Inputs: RCI_ODB, the routed database with fill; RCI_SPEF, sign-off's
# extraction of that database with CORNER in place of the corner's name;
# RCI_ECO_ODB, the database to write. Level hooks, where they exist:
# flow/LEVEL/eco_global_route.tcl is sourced ahead of the incremental
# global routing and flow/LEVEL/pre_detail_route.tcl ahead of detailed
# routing.
#
# Sign-off's extraction times every net that the repair leaves alone.
# A net that the repair creates or changes is estimated from its global
# route with the flow's wire RC (flow/common/parasitics.tcl), which is
# fitted to the same extraction. The resizer takes only global-routing
# estimates while the incremental router runs (EST-0104 otherwise), so
# those are made first and the extraction is read over them.
source $::env(RCI_FLOW)/common/session.tcl
source $::env(RCI_FLOW)/common/repair.tcl

open_level $::env(RCI_ODB)
set ::clock_tree_built 1
read_sdc $::env(RCI_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
set block [ord::get_db_block]

# sign-off's names of the flow's corners
set ::eco_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

proc eco_spef {corner} {
  set spef [string map [list CORNER [dict get $::eco_corners $corner]] $::env(RCI_SPEF)]
  if {![file exists $spef]} {
    error "eco: no extraction $spef"
  }
  return $spef
}

proc eco_parasitics {} {
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [eco_spef $corner]
  }
}

proc eco_report {when} {
  puts [format "eco %s: setup %.3f ns (TNS %.3f), hold %.3f ns, slew violations %d, capacitance violations %d" \
    $when [expr {1e9 * [sta::worst_slack_cmd max]}] \
    [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e9 * [sta::worst_slack_cmd min]}] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# OpenROAD's antenna check counts the router's metal, not the metal behind
# a macro's pin, which the macro's LEF gives per input pin as
# ANTENNAMAXAREACAR (up to 82.4 on the SRAMs). repair_antennas with a
# ratio margin was seen not to act on the routed database: the net into
# u_bitmap's A_ADDR[5] kept a cumulative ratio of 152.0 on Metal4 by
# OpenROAD's count with margins of 42% and 80%, and the stricter antenna
# deck read 222.6 on it, the sum of the two (clean rebuild at 07e958d). Each
# net into a macro input is therefore judged here with the pin's own
# ratio added, and one over 90% of the layer's limit gets an antenna cell
# beside the macro pin.
proc eco_macro_pin_ratios {} {
  set ratios {}
  foreach lef $::env(ADDITIONAL_LEFS) {
    set file [open $lef]
    set macro ""
    set pin ""
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*ANTENNAMAXAREACAR\s+([0-9.eE+-]+)} $line -> value]} {
        set key $macro/$pin
        if {![dict exists $ratios $key] || $value > [dict get $ratios $key]} {
          dict set ratios $key $value
        }
      }
    }
    close $file
  }
  return $ratios
}

proc eco_macro_pin_antennas {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set ratios [eco_macro_pin_ratios]
  set checked 0
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [[$inst getMaster] getName]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $ratios $macro/$pin]} continue
      set own [dict get $ratios $macro/$pin]
      incr checked
      # the body runs in with_output_to_variable's own scope
      with_output_to_variable report [list check_antennas -net [$net getName] -verbose]
      set section 0
      set worst 0.0
      set worst_layer ""
      foreach line [split $report "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
          set section [expr {$name eq "[$inst getName]/$pin"}]
        } elseif {$section && [regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        } elseif {$section && [regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
        } elseif {$section && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} {
          if {$limit > 0 && [info exists ratio] && ($ratio + $own) / $limit > $worst} {
            set worst [expr {($ratio + $own) / $limit}]
            set worst_layer $layer
          }
        }
      }
      if {$worst <= 0.9} continue
      # beside the pin, outside the macro's nearer edge
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 4 * $dbu}]
      } else {
        set y [expr {[$box yMax] + $dbu}]
      }
      set diode [odb::dbInst_create $block $diode_master "eco_macro_antenna_[incr added]"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      puts [format "eco: %s beside %s/%s, ratio %.0f%% of the limit on %s with the pin's own %.1f" \
        [$diode getName] [$inst getName] $pin [expr {100 * $worst}] $worst_layer $own]
    }
  }
  puts "eco: $checked macro input nets judged, $added antenna cells beside macro pins"
  return $added
}

# cell masters and places
proc eco_state {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient]]
  }
  return $insts
}

# the pins of each signal net
proc eco_connections {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# cells placed and not new or resized are locked, and placed again after
proc eco_lock_placed {{before {}}} {
  set ::eco_locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {$before ne ""} {
      set name [$inst getName]
      if {![dict exists $before $name]} continue
      if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    }
    $inst setPlacementStatus LOCKED
    lappend ::eco_locked $inst
  }
}

proc eco_unlock {} {
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
}

# Liberty limit of a macro's output pin, from the slow corner's view
proc eco_cap_limit {master pin} {
  unset -nocomplain found
  if {![dict exists $::eco_cap_limits $master]} {
    set limits {}
    foreach lib $::env(SLOW_LIB_FILES) {
      set file [open $lib]
      set text [read $file]
      close $file
      if {![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text]} continue
      set found $lib
      foreach {- value} [regexp -all -inline {max_capacitance\s*:\s*"?([0-9.eE+-]+)"?\s*;} $text] {
        lappend limits [expr {$value < 1e-6 ? $value * 1e12 : $value}]
      }
    }
    if {![info exists found]} {
      error "eco: no Liberty cell $master in SLOW_LIB_FILES"
    }
    # a view without a load limit, such as a partition's, has nothing to meet
    dict set ::eco_cap_limits $master [expr {[llength $limits] ? [tcl::mathfunc::min {*}$limits] : ""}]
  }
  return [dict get $::eco_cap_limits $master]
}
set ::eco_cap_limits {}

# A buffer at each macro output pin whose extracted load at the slow
# corner passes ratio of its limit, placed beside the pin. The resizer
# estimates both nets again from their global routes.
proc eco_buffer_macro_outputs {ratio} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set scene [sta::find_scene slow]
  set buffered {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set limit [eco_cap_limit [$master getName] [[$iterm getMTerm] getName]]
      if {$limit eq ""} continue
      set net [[$iterm getNet] getName]
      set load [expr {[[get_nets $net] capacitance $scene max] * 1e12}]
      if {$load < $ratio * $limit} continue
      lassign [$iterm getAvgXY] - x y
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 4 * $dbu}]
      } else {
        set y [expr {[$box yMax] + $dbu}]
      }
      set name eco_macro_out_[llength $buffered]
      insert_buffer -net [get_nets $net] -buffer_cell sg13g2_buf_4 -buffer_name $name \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      if {[[[$inst findITerm [[$iterm getMTerm] getName]] getNet] getName] eq $net} {
        error "eco: $net still driven by [$inst getName] after its buffer"
      }
      puts [format "eco: %s at %s/%s, load %.4f pF of %.4f" $name [$inst getName] \
        [[$iterm getMTerm] getName] $load $limit]
      lappend buffered $net
    }
  }
  puts "eco: [llength $buffered] macro outputs buffered"
}

# The resizer repairs loads on its global-routing estimates, which read some
# long SRAM output nets below sign-off's extraction: after the ECO of run
# bank-route-07, u_tag1's A_DOUT[47] stood at 64.84 fF against the SRAM's
# 64 fF. Each macro output whose extracted load at the slow corner reaches
# half of its limit therefore gets a buffer at its pin first. Then follow
# the clock nets and the repair, with the incremental global router
# following every change.
remove_fillers
set insts_before [eco_state]
set nets_before [eco_connections]
source $::env(FASTROUTE_TCL)
set hook $::env(RCI_FLOW)/$::env(DESIGN_NAME)/eco_global_route.tcl
if {[file exists $hook]} {
  source $hook
}
global_route -start_incremental
if {[info procs eco_global_route_started] ne ""} {
  eco_global_route_started
}
eco_macro_pin_antennas
global_connect

eco_parasitics
eco_report before
report_checks -path_delay max -group_path_count 3 -format end -corner slow
report_checks -path_delay min -group_path_count 3 -format end -corner fast

# insert_buffer legalizes each buffer with the detailed placer, which
# stopped on a floating-point exception (in pointOffMacro) while no
# detailed placement had run in the session. One with every cell locked
# sets the placer up first and moves nothing.
eco_lock_placed
detailed_placement
eco_unlock
eco_buffer_macro_outputs 0.5

# Clock nets over the SDC's limit are judged from sign-off's extraction
# before any edit. After a driver is resized, the step estimates its net
# from the global route: on the clean rebuild at 07e958d it read the clock
# gate pins of u_tag0_forward at 0.181 ns behind an upsized sg13g2_buf_16,
# where sign-off's extraction of the rerouted net read 0.197 ns against the
# limit of 0.195 ns. A net whose wire takes more than half the limit at its
# worst pin, reckoned as the root of the difference of the squares of the
# pin's and the driver's slews (there 0.252 and 0.208 ns, a wire of 0.142
# ns), therefore gets a repeater halfway to its far loads, which a larger
# driver would not give. repair_clock_slew then takes the nets that their
# drivers limit.
proc eco_split_wired_clock_nets {} {
  set block [ord::get_db_block]
  set limit [clock_path_limit]
  set wired {}
  foreach inst [$block getInsts] {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set driver [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]
      if {$driver eq "NULL" || ![sta::is_clock $driver]} continue
      set own [get_property $driver slew_max]
      set worst 0.0
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set slew [get_property [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
      if {$worst <= $limit || $worst <= $own} continue
      set wire [expr {sqrt($worst * $worst - $own * $own)}]
      if {$wire > 0.5 * $limit} {
        lappend wired [list [$inst getName] $output $worst $own $wire]
      }
    }
  }
  # under the incremental global router, as in repair_clock_slew ""
  set ::clock_estimate ""
  foreach entry $wired {
    lassign $entry name output worst own wire
    puts [format "eco: clock net of %s, worst pin %.3f ns, driver %.3f ns, wire %.3f ns" $name $worst $own $wire]
    split_clock_loads $name $output eco
  }
  puts "eco: [llength $wired] clock nets split for their wire"
}
eco_split_wired_clock_nets
repair_clock_slew ""
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
remove_buffer_chains
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
eco_report predicted
report_checks -path_delay max -group_path_count 3 -format end -corner slow
report_checks -path_delay min -group_path_count 3 -format end -corner fast

# Hold in mode shift, last. Every repair above sees mode func alone, and
# in mode shift the scan inputs may arrive 0.2 ns ahead of the bank's
# clock, which missed hold by 0.173 ns at sign-off on the rebuilt bank.
# The session ends in mode shift: nothing below times a path.
read_sdc $::env(RCI_ROOT)/constraints/$::env(DESIGN_NAME).shift.sdc
eco_report "shift before"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
eco_report "shift repaired"

# only the new and resized cells are legalized
eco_lock_placed $insts_before
detailed_placement
eco_unlock
check_placement

global_route -end_incremental
if {[info procs eco_global_route_ended] ne ""} {
  eco_global_route_ended
}

# wires off the nets of every new, resized or moved cell, off every net
# whose pins changed, such as one that a removed buffer joined, and off
# nets that the repair left without a wire. Every other wire stays.
set insts_after [eco_state]
set nets {}
dict for {name pins} [eco_connections] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set nets $name [$block findNet $name]
  }
}
dict for {name state} $insts_after {
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set nets [$net getName] $net
  }
}
set changed 0
dict for {name state} $insts_after {
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
    incr changed
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $nets] nets routed again"

set hook $::env(RCI_FLOW)/$::env(DESIGN_NAME)/pre_detail_route.tcl
if {[file exists $hook]} {
  source $hook
}
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -drc_report_iter_step 5]
detailed_route {*}$route_args

# antennas with the route stage's margin (antenna_margin): diodes, then
# the router again. repair_antennas returns true with no violation left,
# so a round that adds no antenna cell ends the loop.
for {set round 0} {$round < 3} {incr round} {
  set cells [antenna_cell_count]
  repair_antennas -ratio_margin [antenna_margin]
  set added [expr {[antenna_cell_count] - $cells}]
  puts "eco: antenna round $round added $added cells"
  if {!$added && ![check_antennas]} break
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set left [regexp -all {violation type} [read $report]]
close $report
if {$left} {
  error "eco: detailed routing left $left violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RCI_ECO_ODB)
