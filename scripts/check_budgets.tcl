set root [file normalize [file join [file dirname [info script]] ..]]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

proc ns {seconds} {
  return [format "%+.3f" [expr {$seconds * 1e9}]]
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

# judge the figures of every session against the budgets
if {![info exists ::env(RCI_SIDE)]} {
  set out $::env(RCI_BUDGET_OUT)
  set problems {}
  if {$::env(RCI_STEP_FAILURES) > 0} {
    lappend problems "$::env(RCI_STEP_FAILURES) steps failed"
  }

  set entries {}
  set clocks {}
  foreach line [read_lines $out/budgets.tcl] {
    if {[catch {lassign $line kind names modes first second} error] || $kind ni {port clock}} {
      puts "budgets: FAIL cannot read the budget line '$line'"
      exit 1
    }
    if {$kind eq "clock"} {
      lappend clocks [list $names $modes $first]
    } else {
      lappend entries [list $names $modes $first $second]
    }
  }

  # For each key the first entry that names the port and the mode binds, as
  # sign-off reads the list. A port's group is the first name other than *
  # that matches it.
  proc binding {entries port mode key} {
    foreach entry $entries {
      lassign $entry names modes input output
      set pair $output
      if {$key eq "input"} {
        set pair $input
      }
      if {![llength $pair] || ([llength $modes] && $mode ni $modes)} continue
      foreach name $names {
        if {[string match $name $port]} {
          return $pair
        }
      }
    }
    return {}
  }

  proc group_of {entries port} {
    foreach entry $entries {
      foreach name [lindex $entry 0] {
        if {$name ne "*" && [string match $name $port]} {
          return $name
        }
      }
    }
    return *
  }

  proc cell {value} {
    if {$value eq ""} {
      return -
    }
    return [format %.3f [expr {$value * 1e9}]]
  }

  set groups {}
  foreach entry $entries {
    foreach name [lindex $entry 0] {
      if {$name ne "*" && $name ni $groups} {
        lappend groups $name
      }
    }
  }
  lappend groups *

  set report [open $out/budgets.rpt w]
  puts $report "Port budgets of the bank against the routed top, flat, with sign-off's extraction."
  puts $report "Inputs: latest (slow) or earliest (fast) arrival at the bank pin, read at the first cell behind it,"
  puts $report "less the mean clock arrival at the registers of that placement. Outputs: the external delay that the"
  puts $report "top leaves, period less setup uncertainty less the required time at the pin (slow), or hold"
  puts $report "uncertainty less the hold required time (fast), counted from the same mean. Slacks are the worst"
  puts $report "path through each pin, setup at slow and hold at fast, with the bank's timing view (view) and flat,"
  puts $report "and the slew is the flat one at the bank's first cell or driver where the two differ most. The clock"
  puts $report "pin has no budget. Every pin over its budget is listed in over.txt. Times in ns."
  set listing [open $out/over.txt w]

  set overruns 0
  set largest {0.0 ""}
  set apart 0
  foreach corner {slow fast} {
    set delay [expr {$corner eq "slow" ? "max" : "min"}]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach mode $::env(RCI_MODES) {
      set label "$corner $mode"
      set figures {}
      foreach side {flat view} {
        set path $out/$side.$corner.$mode.txt
        if {![file readable $path]} {
          lappend problems "no $side figures for $label"
          continue
        }
        dict set figures $side [read_lines $path]
      }
      if {[dict size $figures] != 2} continue

      set clock ""
      set means {}
      set views {}
      set pins {}
      foreach line [dict get $figures view] {
        if {[lindex $line 0] eq "pin"} {
          lassign $line - bank port direction kind value slack
          dict set views $bank/$port $slack
        }
      }
      foreach line [dict get $figures flat] {
        switch [lindex $line 0] {
          clock { lassign $line - clock period }
          mean { dict set means [lindex $line 1] [lindex $line 2] }
          pin { lappend pins [lrange $line 1 end] }
        }
      }
      if {$clock eq "" || [dict size $means] != [llength $::banks] || ![llength $pins]} {
        lappend problems "incomplete flat figures for $label"
        continue
      }
      set uncertainty {}
      foreach entry $clocks {
        lassign $entry names modes pair
        if {([llength $modes] && $mode ni $modes) || ![llength $pair]} continue
        foreach name $names {
          if {[string match $name $clock] && ![llength $uncertainty]} {
            set uncertainty $pair
          }
        }
      }
      if {![llength $uncertainty]} {
        lappend problems "no clock uncertainty for $clock in mode $mode"
        continue
      }
      lassign $uncertainty hold_uncertainty setup_uncertainty

      # one row for each group and placement
      set rows {}
      set missing {}
      foreach pin $pins {
        lassign $pin bank port direction kind value slack slew
        if {$kind eq "clock"} continue
        set key [group_of $entries $port],$bank
        if {![dict exists $rows $key]} {
          dict set rows $key [dict create pins 0 constant 0 unread 0 over 0 budget "" figure "" margin "" \
            worst "" name "" flat "" view "" difference "" at "" slew ""]
        }
        set row [dict get $rows $key]
        dict incr row pins
        if {$kind in {constant unread}} {
          dict incr row $kind
          dict set rows $key $row
          continue
        }

        set pair [binding $entries $port $mode $direction]
        if {![llength $pair]} {
          dict lappend missing "no $direction budget" $bank/$port
        } elseif {$kind eq "none"} {
          dict lappend missing "no figure" $bank/$port
        } else {
          set mean [dict get $means $bank]
          set budget [expr {[lindex $pair [expr {$delay eq "max"}]] * 1e-9}]
          if {$direction eq "input"} {
            set figure [expr {$value - $mean}]
            set name [expr {$delay eq "max" ? "latest arrival" : "earliest arrival"}]
          } elseif {$delay eq "max"} {
            set figure [expr {$period - $setup_uncertainty * 1e-9 + $mean - $value}]
            set name "setup output delay"
          } else {
            set figure [expr {$mean + $hold_uncertainty * 1e-9 - $value}]
            set name "hold output delay"
          }
          set margin [expr {$delay eq "max" ? $budget - $figure : $figure - $budget}]
          if {$margin < 0} {
            dict incr row over
            incr overruns
            puts $listing [format "%s %s %s: %s %.3f ns, budget %.3f ns, %.3f ns over" \
              $label $bank $port $name [expr {$figure * 1e9}] [expr {$budget * 1e9}] [expr {-$margin * 1e9}]]
          }
          if {[dict get $row margin] eq "" || $margin < [dict get $row margin]} {
            dict set row margin $margin
            dict set row figure $figure
            dict set row budget $budget
            dict set row worst $port
            dict set row name $name
          }
        }

        # the top with the bank's timing view against the flat design
        set view_slack ""
        if {[dict exists $views $bank/$port]} {
          set view_slack [dict get $views $bank/$port]
        }
        if {$view_slack eq "" && $slack ne ""} {
          dict lappend missing "no view slack" $bank/$port
        }
        foreach {side value} [list flat $slack view $view_slack] {
          if {$value ne "" && ([dict get $row $side] eq "" || $value < [dict get $row $side])} {
            dict set row $side $value
          }
        }
        if {$slack ne "" && $view_slack ne ""} {
          set difference [expr {$view_slack - $slack}]
          if {[dict get $row difference] eq "" || abs($difference) > abs([dict get $row difference])} {
            dict set row difference $difference
            dict set row at $port
            dict set row slew $slew
          }
          if {abs($difference) > abs([lindex $largest 0])} {
            set largest [list $difference "$label $bank/$port"]
          }
        }
        dict set rows $key $row
      }
      dict for {what names} $missing {
        lappend problems "$what at [llength $names] pins in $label ([lindex $names 0] first)"
      }

      puts $report "\n$label, [expr {$delay eq "max" ? "latest arrival and setup" : "earliest arrival and hold"}],\
        period [format %.2f [expr {$period * 1e9}]] ns"
      set format "%-15s %-8s %5s %5s %8s %8s %8s  %-16s %8s %8s %8s %6s  %s"
      puts $report [format $format group placement pins over budget figure margin "worst pin" view flat view-flat slew at]
      foreach group $groups {
        foreach bank $::banks {
          if {![dict exists $rows $group,$bank]} continue
          set row [dict get $rows $group,$bank]
          set worst [dict get $row worst]
          foreach kind {constant unread} {
            if {[dict get $row $kind] == [dict get $row pins]} {
              set worst $kind
            }
          }
          if {[dict get $row over]} {
            puts [format "budgets: %s %s %s: %s %.3f ns at %s against the budget of %.3f ns, %.3f ns over,\
              %d of %d pins over" $label $bank $group [dict get $row name] [expr {[dict get $row figure] * 1e9}] \
              $worst [expr {[dict get $row budget] * 1e9}] [expr {-[dict get $row margin] * 1e9}] \
              [dict get $row over] [dict get $row pins]]
          }
          set slew [dict get $row slew]
          if {$slew ne ""} {
            set slew [format %.3f $slew]
          } else {
            set slew -
          }
          set at [dict get $row at]
          if {$at ne "" && abs([dict get $row difference]) > 50e-12} {
            set at "$at, over 50 ps"
            incr apart
            puts "budgets: $label $bank $group: $check slack [ns [dict get $row view]] ns with the view,\
              [ns [dict get $row flat]] ns flat, the view [ns [dict get $row difference]] ns at [dict get $row at]"
          }
          puts $report [format $format $group $bank [dict get $row pins] [dict get $row over] \
            [cell [dict get $row budget]] [cell [dict get $row figure]] [cell [dict get $row margin]] $worst \
            [cell [dict get $row view]] [cell [dict get $row flat]] [cell [dict get $row difference]] $slew $at]
        }
      }
    }
  }
  close $listing

  lassign $largest difference where
  if {$where ne ""} {
    set summary "largest view-flat slack difference [ns $difference] ns at $where, $apart rows over 50 ps"
    puts $report "\nLargest view-flat slack difference: [ns $difference] ns at $where."
  } else {
    set summary "no view-flat slack compared"
    lappend problems "no slack compared"
  }
  close $report
  if {$overruns} {
    lappend problems "$overruns pins over their budgets"
  }
  if {[llength $problems]} {
    puts "budgets: FAIL [join $problems {, }]; $summary; report in $out/budgets.rpt"
    exit 1
  }
  puts "budgets: PASS every bank pin within its budget in the four placements, $summary; report in $out/budgets.rpt"
  exit 0
}

# one session: the flat design, or the top with the bank's timing view
set side $::env(RCI_SIDE)
set corner $::env(RCI_CORNER)
set mode $::env(RCI_MODE)
set spef $::env(RCI_SPEF)
set label "$side $corner $mode"
set delay [expr {$corner eq "slow" ? "max" : "min"}]

set inputs [list $::env(RCI_TOP_NETLIST) $::env(RCI_SDC)]
if {$side eq "flat"} {
  lappend inputs $::env(RCI_BANK_NETLIST)
} else {
  lappend inputs $::env(RCI_BANK_VIEW)
}
if {$spef ne ""} {
  lappend inputs $spef
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "budgets: FAIL $label: cannot read $path"
    exit 1
  }
}

source $root/scripts/liberty.tcl
read_kit_liberty $corner
if {$side eq "flat"} {
  read_verilog $::env(RCI_BANK_NETLIST)
} else {
  read_liberty $::env(RCI_BANK_VIEW)
}
read_verilog $::env(RCI_TOP_NETLIST)
link_design $::env(RCI_TOP_LEVEL)
foreach bank $banks {
  set cell [get_cells -quiet $bank]
  if {$cell eq "" || [get_property $cell ref_name] ne $::env(RCI_BANK_LEVEL)} {
    puts "budgets: FAIL $label: no instance $bank of $::env(RCI_BANK_LEVEL)"
    exit 1
  }
}

# The SPEF is read before the SDC for the mean clock arrival, and again
# after it, because a load set after the parasitics is timed wrongly until
# they are read once more.
proc read_parasitics {path} {
  if {$path eq ""} return
  sta::set_path_divider [lindex [exec grep -m 1 {^\*DIVIDER} $path] 1]
  read_spef $path
  sta::set_path_divider /
}

read_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(RCI_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics $spef
puts "budgets: $label: [file tail $::env(RCI_TOP_NETLIST)], parasitics [expr {$spef eq "" ? "none" : [file tail $spef]}]"

set clocks [lmap clock [all_clocks] {expr {[$clock is_virtual] ? [continue] : $clock}}]
if {[llength $clocks] != 1} {
  puts "budgets: FAIL $label: [llength $clocks] clocks, one expected"
  exit 1
}
set clock [lindex $clocks 0]
set figures [open $::env(RCI_FIGURES) w]
puts $figures [list clock [get_name $clock] [$clock period]]

# drivers that the parasitics leave out, in whole or in part
set unannotated {}
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  foreach line [split $annotation "\n"] {
    if {[string trim $line] eq "" || [string match "Found *" $line] || [string match "  *" $line]} continue
    if {![regexp {^ (\S+)$} $line -> name]} {
      puts "budgets: FAIL $label: cannot read the annotation report line '$line'"
      exit 1
    }
    dict set unannotated $name 1
  }
}

sta::worst_slack_cmd max
sta::find_requireds

# mean clock arrival at each placement's own registers, which the view
# hides. The SRAMs are no sinks of the mean, as at sign-off.
if {$side eq "flat"} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    puts "budgets: FAIL $label: the SDC does not source /opt/signoff/sdc.tcl"
    exit 1
  }
  set memories [lmap cell [get_lib_cells -quiet */*] {
    expr {[get_property $cell is_memory] ? [get_name $cell] : [continue]}
  }]
  set latencies [::clock_arrival::latencies $memories]
  set sums {}
  if {[dict exists $latencies [get_name $clock]]} {
    dict for {pin corners} [dict get $latencies [get_name $clock]] {
      set bank [lindex [split [get_full_name [$pin instance]] /] 0]
      dict lappend sums $bank {*}[dict values $corners]
    }
  }
  set means {}
  foreach bank $banks {
    if {![dict exists $sums $bank]} {
      puts "budgets: FAIL $label: no clocked registers in $bank"
      exit 1
    }
    set values [dict get $sums $bank]
    dict set means $bank [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $figures [list mean $bank [dict get $means $bank] [llength $values]]
  }
  puts "budgets: $label: mean clock arrival at the registers,\
    [join [lmap bank $banks {format "%s %.3f ns" $bank [expr {[dict get $means $bank] * 1e9}]}] {, }]"
}

# every path at a pin as {tag {arrival required slack}}, with no required
# time or slack where the path is unconstrained
proc paths_at {pin delay} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $delay]
    while {[$paths has_next]} {
      set path [$paths next]
      set required [$path required]
      if {abs($required) > 1e-3} {
        set required ""
      }
      dict set found [$path tag] [list [$path arrival] $required [expr {$required eq "" ? "" : [$path slack]}]]
    }
    $paths finish
  }
  return $found
}

proc worse {delay a b} {
  if {$a eq ""} {
    return $b
  }
  if {$b eq ""} {
    return $a
  }
  return [expr {$delay eq "max" ? min($a, $b) : max($a, $b)}]
}

proc later {delay a b} {
  if {$a eq ""} {
    return $b
  }
  return [expr {$delay eq "max" ? max($a, $b) : min($a, $b)}]
}

# every pin of every placement
set count 0
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    set port [string range [get_full_name $pin] [string length $bank/] end]
    set direction [get_property $pin direction]
    if {[$pin is_pwr_gnd] || $direction ni {input output}} continue
    incr count

    # leaf pins and ports of the whole net, inside the bank and outside it
    set inside {}
    set outside {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_hierarchical]} continue
      if {[$other is_leaf] && [string match $bank/* [get_full_name $other]]} {
        lappend inside $other
      } else {
        lappend outside $other
      }
    }
    $pins finish
    if {$direction eq "input"} {
      set drivers [lmap other $outside {expr {[$other is_driver] ? $other : [continue]}}]
      set loads [lmap other $inside {expr {[$other is_load] ? $other : [continue]}}]
    } else {
      set drivers [lmap other $inside {expr {[$other is_driver] ? $other : [continue]}}]
      set loads [lmap other $outside {expr {[$other is_load] ? $other : [continue]}}]
    }
    foreach driver $drivers {
      if {[llength $loads] && [dict exists $unannotated [get_full_name $driver]]} {
        puts "budgets: FAIL $label: no parasitics for all of the net from [get_full_name $driver]"
        exit 1
      }
    }

    set kind none
    set value ""
    set slack ""
    set slew ""
    set probe $drivers
    if {$direction eq "input"} {
      set probe $loads
    }
    if {![llength $loads]} {
      set kind unread
    } elseif {[llength $probe] && [lsearch -not [lmap other $probe {sta::pin_sim_logic_value $other}] {[01]}] < 0} {
      set kind constant
    } elseif {[llength $probe] && [sta::is_clock [lindex $probe 0]]} {
      set kind clock
    } elseif {$side eq "view"} {
      foreach timing [dict values [paths_at $pin $delay]] {
        set slack [worse max $slack [lindex $timing 2]]
      }
    } elseif {$direction eq "input"} {
      foreach load $loads {
        foreach timing [dict values [paths_at $load $delay]] {
          lassign $timing arrival required path_slack
          set value [later $delay $value $arrival]
          set slack [worse max $slack $path_slack]
        }
        set slew [later max $slew [get_property $load slew_$delay]]
      }
      if {$value ne ""} {
        set kind arrival
      }
    } else {
      # required time at the pin for each path: a load's required time less
      # the wire delay from the bank's driver to it
      set starts {}
      foreach driver $drivers {
        dict for {tag timing} [paths_at $driver $delay] {
          dict set starts $tag [lindex $timing 0]
        }
        set slew [later max $slew [get_property $driver slew_$delay]]
      }
      foreach load $loads {
        dict for {tag timing} [paths_at $load $delay] {
          lassign $timing arrival required path_slack
          set slack [worse max $slack $path_slack]
          if {$required eq "" || ![dict exists $starts $tag]} continue
          set value [worse $delay $value [expr {$required - ($arrival - [dict get $starts $tag])}]]
        }
      }
      if {$value ne ""} {
        set kind required
      }
    }
    puts $figures [list pin $bank $port $direction $kind $value $slack $slew]
  }
}
close $figures
if {!$count} {
  puts "budgets: FAIL $label: no bank pins"
  exit 1
}
puts "budgets: $label done, $count pins in [llength $banks] placements"
