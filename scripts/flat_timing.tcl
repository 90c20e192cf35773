source [file dirname [info script]]/liberty.tcl

set corner $::env(RCI_CORNER)
set mode $::env(RCI_MODE)
set extracted [expr {$::env(RCI_PARASITICS) eq "extracted"}]
set built [expr {$::env(RCI_PARASITICS) ne "placement"}]
set label "$corner $mode"
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set problems {}

foreach name {RCI_BANK_NETLIST RCI_TOP_NETLIST RCI_SPEF RCI_SDC} {
  if {![file readable $::env($name)]} {
    puts "flat_timing: FAIL $label: cannot read $::env($name)"
    exit 1
  }
}

# both levels linked as one hierarchy
read_kit_liberty $corner
read_verilog $::env(RCI_BANK_NETLIST)
read_verilog $::env(RCI_TOP_NETLIST)
link_design rci_top
foreach bank $banks {
  if {[get_cells -quiet $bank] eq ""} {
    puts "flat_timing: FAIL $label: no instance $bank in the top netlist"
    exit 1
  }
}

# The SPEF is read before the SDC for the mean clock arrival, and again
# after it, because a load set after the parasitics is timed wrongly until
# they are read once more. The extractor writes | as the divider when the
# flat names hold slashes.
proc read_parasitics {path} {
  set divider [lindex [exec grep -m 1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  read_spef $path
  sta::set_path_divider /
}

read_parasitics $::env(RCI_SPEF)
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(RCI_SDC)
if {$built} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics $::env(RCI_SPEF)

# drivers with loads and no parasitics, and loads left out of a driver's
# parasitics. A driver that cannot be traced counts as loaded.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set partial 0
set section none
foreach line [split $annotation "\n"] {
  if {[string trim $line] eq ""} continue
  if {[string match "Found * partially *" $line]} {
    set section partial
    continue
  }
  if {[string match "Found * unannotated *" $line]} {
    set section unannotated
    continue
  }
  if {$section eq "partial"} {
    if {![regexp {^ +(\S+)$} $line -> name]} {
      lappend problems "cannot read the annotation report line '$line'"
      continue
    }
    if {![string match "  *" $line]} continue
    incr partial
    if {$partial == 1} {
      puts "flat_timing: $label: $name is left out of its driver's parasitics"
    }
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
    lappend problems "cannot read the annotation report line '$line'"
    continue
  }
  set net ""
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  }
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {!$loads} continue
  }
  incr unannotated
  if {$unannotated == 1} {
    puts "flat_timing: $label: no parasitics on the loaded net of $name"
  }
}
if {$unannotated} {
  lappend problems "$unannotated loaded nets without parasitics"
}
if {$partial} {
  lappend problems "$partial loads left out of their nets' parasitics"
}

proc ns {seconds} {
  return [format "%+.3f" [sta::time_sta_ui $seconds]]
}

proc total {seconds} {
  return [format "%.3f" [sta::time_sta_ui $seconds]]
}

# worst slack of each endpoint. Path ends live only until the next search,
# so they are read at once.
proc endpoint_slacks {worst path_ends} {
  foreach path_end $path_ends {
    set pin [get_full_name [$path_end pin]]
    set slack [$path_end slack]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  return $worst
}

# endpoints of each bank
set inside [dict create]
foreach bank $banks {
  dict set inside $bank {}
}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set bank [lindex [split $name /] 0]
  if {$bank in $banks && [string first / $name] > 0} {
    dict lappend inside $bank $pin
  }
}

# paths into each bank, and through its pins out of it
set report $::env(RCI_REPORT)
set file [open $report w]
puts $file "flat timing, $label, parasitics $::env(RCI_PARASITICS)"
close $file
set failed 0
foreach bank $banks {
  if {![llength [dict get $inside $bank]]} {
    lappend problems "no endpoints in $bank"
    continue
  }
  set figures {}
  foreach delay {max min} {
    set worst [endpoint_slacks {} \
      [find_timing_paths -to [dict get $inside $bank] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]]
    set worst [endpoint_slacks $worst \
      [find_timing_paths -through [get_pins $bank/*] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]]
    if {![dict size $worst]} {
      lappend problems "no $delay paths at $bank"
      continue
    }
    set wns 1.0
    set tns 0.0
    dict for {pin slack} $worst {
      set wns [expr {min($wns, $slack)}]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
      }
    }
    lappend figures $delay $wns $tns [dict size $worst]
    if {$wns < 0} {
      incr failed
    }
    report_checks -to [dict get $inside $bank] -path_delay $delay -digits 3 -fields {cap slew fanout} >> $report
    report_checks -through [get_pins $bank/*] -path_delay $delay -digits 3 -fields {cap slew fanout} >> $report
  }
  if {[llength $figures] == 8} {
    lassign $figures - setup tns endpoints - hold ths
    puts "flat_timing: $label $bank setup WNS [ns $setup] ns TNS [total $tns] ns, hold WNS [ns $hold] ns\
      THS [total $ths] ns, $endpoints endpoints"
  }
}

# the whole flat design
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
set ths [sta::total_negative_slack_cmd min]
puts "flat_timing: $label all setup WNS [ns $setup] ns TNS [total $tns] ns, hold WNS [ns $hold] ns THS [total $ths] ns"
if {$setup < 0 || $hold < 0} {
  incr failed
}
report_checks -path_delay min_max -digits 3 -fields {cap slew fanout} >> $report

if {$failed} {
  lappend problems "negative slack"
}
if {!$extracted} {
  lappend problems "parasitics $::env(RCI_PARASITICS), not extracted from the routed levels"
}
if {[llength $problems]} {
  puts "flat_timing: FAIL $label: [join $problems {, }]"
  exit 1
}
puts "flat_timing: PASS $label"
