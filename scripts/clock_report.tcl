set root [file normalize [file join [file dirname [info script]] ..]]
set role $::env(RCI_CLOCK_ROLE)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set srams [dict create rci_bank {u_tag0 u_tag1 u_heat u_bitmap} top {u_cm0 u_cm1}]
foreach bank $banks {
  dict set srams $bank [dict get $srams rci_bank]
}

# sign-off's clock-pin slew limit at the typical corner
set signoff_slew 0.150

proc ns {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.3f $value]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The report: every session's rows put into tables, and the verdict. It
# fails on a session that stopped or found a problem, and on any figure
# that no session gave.
if {$role eq "report"} {
  set out $::env(RCI_CLOCK_OUT)
  set problems {}
  set figures [dict create]
  set sessions [lsort [glob -nocomplain -directory $out *.rows]]
  if {![llength $sessions]} {
    lappend problems "no session wrote rows in $out"
  }
  foreach path $sessions {
    set session [file rootname [file tail $path]]
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    if {[lindex $lines end] ne "done" && ![llength [lsearch -all -glob $lines "problem *"]]} {
      lappend problems "session $session stopped, see $out/$session.log"
    }
    foreach line $lines {
      if {[catch {llength $line}]} {
        lappend problems "cannot read the row '$line' of $session"
        continue
      }
      switch -- [lindex $line 0] {
        problem {
          lappend problems "$session: [lindex $line 1]"
        }
        latency - pin {
          dict set figures [lrange $line 0 2] [lrange $line 3 end]
        }
        slew {
          dict set figures [lrange $line 0 3] [lrange $line 4 end]
        }
        lead {
          dict set figures [lrange $line 0 4] [lrange $line 5 end]
        }
        tree {
          dict set figures [lrange $line 0 1] [lrange $line 2 end]
        }
        done {}
        default {
          lappend problems "cannot read the row '$line' of $session"
        }
      }
    }
  }

  proc figure {key} {
    upvar figures figures problems problems
    if {![dict exists $figures $key]} {
      set missing "no figure for [join $key]"
      if {$missing ni $problems} {
        lappend problems $missing
      }
      return {}
    }
    return [dict get $figures $key]
  }

  proc title {scope} {
    return [string map {rci_bank "rci_bank alone" top "rci_top own" die "whole die"} $scope]
  }

  set report [open $::env(RCI_REPORT) w]
  puts $report "Clock tree of rci_bank and rci_top, mode func"
  puts $report ""
  puts $report "netlists: $::env(RCI_BANK_NETLIST), $::env(RCI_TOP_NETLIST)"
  puts $report "parasitics: $::env(RCI_PARASITICS)"
  puts $report "Latency is the arrival of the rising edge at a flip-flop clock pin from the clk"
  puts $report "port, midway between its early and late arrival with 5% OCV, as at_mean_arrival"
  puts $report "counts it. The bank alone is timed from its own clk port, every other scope in"
  puts $report "the flat design."

  puts $report "\nInsertion delay (ns)\n"
  puts $report [format "%-15s %10s %8s %8s %8s %8s %8s %8s %10s %10s" scope flip-flops \
    "slow min" mean max "fast min" mean max "pin slow" "pin fast"]
  foreach scope [list rci_bank top {*}$banks die] {
    set line [format "%-15s" [title $scope]]
    set count ""
    set cells {}
    foreach corner {slow fast} {
      lassign [figure [list latency $corner $scope]] count low average high
      foreach value [list $low $average $high] {
        lappend cells [ns $value]
      }
    }
    foreach corner {slow fast} {
      set arrival "-"
      if {$scope in $banks} {
        set arrival [ns [lindex [figure [list pin $corner $scope]] 0]]
      }
      lappend cells $arrival
    }
    puts $report [format "%s %10s %8s %8s %8s %8s %8s %8s %10s %10s" $line $count {*}$cells]
  }
  puts $report "\nThe pin columns give the arrival at the loads of each bank's clk pin."

  puts $report "\nSkew, latest minus earliest flip-flop (ns)\n"
  puts $report [format "%-15s %7s %7s  %s" scope slow fast "earliest and latest at slow"]
  foreach scope [list die top {*}$banks rci_bank] {
    set cells {}
    set pins ""
    foreach corner {slow fast} {
      lassign [figure [list latency $corner $scope]] count low average high earliest latest
      lappend cells [ns [expr {$low eq "" ? "" : $high - $low}]]
      if {$corner eq "slow"} {
        set pins "$earliest, $latest"
      }
    }
    puts $report [format "%-15s %7s %7s  %s" \
      [title $scope] {*}$cells $pins]
  }

  puts $report "\nSRAM clock lead over the mean flip-flop arrival of its bank or of the top (ns)\n"
  puts $report [format "%-15s %-9s %-6s %8s %8s %8s %8s" scope SRAM pin "slow pin" lead "fast pin" lead]
  foreach scope [list rci_bank {*}$banks top] {
    foreach sram [dict get $srams $scope] {
      set pins [lsort -unique [lmap key [dict keys $figures [list lead * $scope $sram *]] {lindex $key 4}]]
      if {![llength $pins]} {
        figure [list lead slow $scope $sram A_CLK]
        continue
      }
      foreach pin $pins {
        set cells {}
        foreach corner {slow fast} {
          lassign [figure [list lead $corner $scope $sram $pin]] arrival average
          if {$arrival eq ""} {
            lappend cells - -
          } else {
            lappend cells [ns $arrival] [ns [expr {$average - $arrival}]]
          }
        }
        puts $report [format "%-15s %-9s %-6s %8s %8s %8s %8s" \
          [title $scope] $sram $pin {*}$cells]
      }
    }
  }

  puts $report "\nSlew on the clock network, each level alone (ns)\n"
  puts $report [format "%-9s %-6s %-6s %6s %7s %-22s %5s %5s  %s" level corner pins count worst limit "10%" over "worst pin"]
  foreach level {rci_bank rci_top} {
    foreach corner {typ slow} {
      foreach group {clock tree} {
        lassign [figure [list slew $corner $level $group]] pins worst at limit source within over
        if {$pins eq ""} {
          puts $report [format "%-9s %-6s %-6s %6s" $level $corner $group -]
          continue
        }
        if {$limit eq ""} {
          set limit "none"
          set within -
          set over -
        } else {
          set limit "[ns $limit] $source"
        }
        puts $report [format "%-9s %-6s %-6s %6d %7s %-22s %5s %5s  %s" \
          $level $corner $group $pins [ns $worst] $limit $within $over $at]
      }
    }
  }
  puts $report "\nClock pins are the network's pins on flip-flops, latches and macros, the pins"
  puts $report "that sign-off holds to its limit at typical. The tree adds the pins of every"
  puts $report "buffer, inverter and clock gate. The limit at slow is the tightest clock-path"
  puts $report "limit (set_max_transition -clock_path) in the level's SDCs. The 10% column"
  puts $report "counts the pins within 10% below the limit, and the over column those above it."

  puts $report "\nClock tree cells, each level alone\n"
  puts $report [format "%-9s %8s %10s %12s %11s %12s  %s" level buffers inverters "dummy loads" "area (um2)" "clock gates" cells]
  foreach level {rci_bank rci_top} {
    lassign [figure [list tree $level]] buffers inverters dummies area gates cells
    if {$buffers eq ""} {
      puts $report [format "%-9s %8s" $level -]
      continue
    }
    set names [join [lmap {name count} $cells {format "%s %d" $name $count}] ", "]
    puts $report [format "%-9s %8d %10d %12d %11.1f %12d  %s" $level $buffers $inverters $dummies $area $gates $names]
  }
  puts $report "\nBuffers and inverters include the dummy loads, whose outputs are left open by the"
  puts $report "tree builder. The area counts them all and leaves out the clock gates."

  set missing [lsearch -all -glob $problems "no figure for *"]
  if {[llength $missing] > 1} {
    set problems [lreplace $problems [lindex $missing 0] end [lindex $problems [lindex $missing 0]] \
      "[expr {[llength $missing] - 1}] more figures missing"]
  }
  if {[llength $problems]} {
    set verdict "clock_report: FAIL [join $problems {, }]"
  } else {
    lassign [figure {latency slow die}] count low average high
    set verdict "clock_report: PASS every figure produced, die skew [ns [expr {$high - $low}]] ns at slow"
    foreach level {rci_bank rci_top} {
      lassign [figure [list slew typ $level clock]] pins worst
      append verdict ", $level clock-pin slew [ns $worst] ns at typ"
    }
  }
  puts $report "\n$verdict"
  close $report
  puts $verdict
  exit [expr {[llength $problems] > 0}]
}

# One session: a level alone or the flat design, at one corner.
set corner $::env(RCI_CORNER)
set level [expr {$role eq "flat" ? "rci_top" : $::env(RCI_LEVEL)}]
set label [expr {$role eq "flat" ? "flat $corner" : "$level $corner"}]
set rows [open $::env(RCI_ROWS) w]
set problems {}

proc row {args} {
  puts $::rows $args
}

proc problem {text} {
  lappend ::problems $text
  row problem $text
}

proc stop {} {
  puts "clock_report: FAIL $::label: [join $::problems {, }]"
  close $::rows
  exit 1
}

set constraints [file join $root $::env(RCI_CONSTRAINTS)]
set sdc $constraints/$level.func.sdc
set spef $::env(RCI_SPEF)
set inputs [list $sdc]
if {$role eq "flat" || $level eq "rci_bank"} {
  lappend inputs $::env(RCI_BANK_NETLIST)
}
if {$level eq "rci_top"} {
  lappend inputs $::env(RCI_TOP_NETLIST)
}
if {$role eq "level" && $level eq "rci_top"} {
  lappend inputs $::env(RCI_BANK_LIB)
}
if {$spef ne ""} {
  lappend inputs $spef
}
foreach path $inputs {
  if {![file readable $path]} {
    problem "cannot read $path"
  }
}
if {[llength $problems]} {
  stop
}

source $root/scripts/liberty.tcl
read_kit_liberty $corner
if {$role eq "level" && $level eq "rci_top"} {
  read_liberty $::env(RCI_BANK_LIB)
}
if {$role eq "flat" || $level eq "rci_bank"} {
  read_verilog $::env(RCI_BANK_NETLIST)
}
if {$level eq "rci_top"} {
  read_verilog $::env(RCI_TOP_NETLIST)
}
link_design $level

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
read_sdc $sdc
read_parasitics $spef
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] != 1} {
  problem "[llength [all_clocks]] clocks in [file tail $sdc], one expected"
  stop
}
set clock [lindex [all_clocks] 0]
sta::worst_slack_cmd max
puts "clock_report: $label: [get_name $clock], parasitics [expr {$spef eq "" ? "none" : [file tail $spef]}]"

# clock nets left out of the parasitics. The tree builder's dummy loads
# drive no net and are passed over.
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  foreach line [split $annotation "\n"] {
    if {[string trim $line] eq "" || [string match "Found *" $line]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      problem "cannot read the annotation report line '$line'"
      continue
    }
    set net ""
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    }
    if {$net in {"" NULL}} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[sta::is_clock $load]} {
        incr unannotated
        break
      }
    }
  }
  if {$unannotated} {
    problem "$unannotated clock nets without parasitics"
  }
}

# Latency of the rising edge at a clock pin, taken from either edge at the
# source, so that a pin behind an odd number of inverters counts as well.
set edge_times [dict create ^ [$clock time rise] v [$clock time fall]]
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ \S+ ([v^]) \(clock prop\)} [$path tag] -> mark]} {
        lappend times [expr {[$path arrival] - [dict get $::edge_times $mark]}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

proc clock_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

proc scope {name} {
  if {$::role eq "level"} {
    return $::level
  }
  if {[regexp {^(u_bank\d)/} $name -> bank]} {
    return $bank
  }
  return top
}

# latency of every flip-flop and SRAM clock pin
if {$corner in {slow fast} && ($role eq "flat" || $level eq "rci_bank")} {
  set flops [dict create]
  set macro_pins [dict create]
  set unclocked [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set instance [get_cells -of_objects $pin]
    if {[clock_edge $pin] ne "rise"} {
      problem "$name is not clocked on the rising edge"
      continue
    }
    set time [latency $pin]
    if {$time eq ""} {
      dict incr unclocked [scope $name]
      continue
    }
    if {[get_property $instance is_memory]} {
      dict lappend macro_pins [get_full_name $instance] [list [get_property $pin lib_pin_name] $time]
    } else {
      dict lappend flops [scope $name] [list $time $name]
    }
  }
  dict for {scope count} $unclocked {
    problem "no clock reaches $count register clock pins in $scope"
  }

  set scopes [expr {$role eq "flat" ? [list top {*}$banks] : [list $level]}]
  set all {}
  set means [dict create]
  foreach scope $scopes {
    if {![dict exists $flops $scope]} {
      problem "no clocked flip-flops in $scope"
      continue
    }
    set sorted [lsort -real -index 0 [dict get $flops $scope]]
    set times [lmap entry $sorted {lindex $entry 0}]
    row latency $corner $scope [llength $times] [lindex $times 0] [mean $times] [lindex $times end] \
      [lindex $sorted 0 1] [lindex $sorted end 1]
    lappend all {*}$sorted
    dict set means $scope [mean $times]
  }
  if {$role eq "flat" && [llength $all]} {
    set sorted [lsort -real -index 0 $all]
    set times [lmap entry $sorted {lindex $entry 0}]
    row latency $corner die [llength $times] [lindex $times 0] [mean $times] [lindex $times end] \
      [lindex $sorted 0 1] [lindex $sorted end 1]
  }

  # each SRAM clock pin against the mean of the flip-flops around it
  foreach scope $scopes {
    if {![dict exists $means $scope]} continue
    foreach sram [dict get $srams $scope] {
      set found {}
      dict for {instance pins} $macro_pins {
        if {[scope $instance] eq $scope && $sram in [split $instance ./]} {
          lappend found $instance
        }
      }
      if {[llength $found] != 1} {
        problem "[llength $found] SRAMs named $sram in $scope"
        continue
      }
      foreach entry [dict get $macro_pins [lindex $found 0]] {
        lassign $entry pin time
        row lead $corner $scope $sram $pin $time [dict get $means $scope]
      }
    }
  }

  # arrival at the loads of each bank's clk pin
  if {$role eq "flat"} {
    foreach bank $banks {
      set times {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $bank/clk]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        set time [latency $pin]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {![llength $times]} {
        problem "no clock arrival at the loads of $bank/clk"
        continue
      }
      row pin $corner $bank [tcl::mathfunc::min {*}$times]
    }
  }
}

# Slew on the clock network, against sign-off's limit at typical and the
# tightest clock-path limit of the level's SDCs otherwise. Clock pins are
# the network's pins on flip-flops, latches and macros, as sign-off counts
# them, and the tree is every pin of the network.
if {$role eq "level" && $corner in {typ slow}} {
  set limit ""
  set source ""
  if {$corner eq "typ"} {
    set limit $signoff_slew
    set source sign-off
  } else {
    foreach path [lsort [glob -nocomplain -directory $constraints $level.*.sdc]] {
      set file [open $path]
      set text [read $file]
      close $file
      regsub -all {\\\n} $text " " text
      foreach line [split $text "\n"] {
        if {![regexp {^\s*set_max_transition\s(.*)$} $line -> arguments]} continue
        set words [regexp -all -inline {\S+} $arguments]
        if {"-clock_path" ni $words} continue
        set value [lindex [lsearch -all -inline -not -glob $words -*] 0]
        if {![string is double -strict $value]} {
          problem "cannot read the clock-path limit in [file tail $path]: $line"
          continue
        }
        if {$limit eq "" || $value < $limit} {
          set limit $value
          set source [file tail $path]
        }
      }
    }
  }

  set network {}
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    lappend network $pin
    if {[get_property $pin direction] eq "output"} {
      dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach group {clock tree} {
    dict set tally $group {pins 0 worst 0.0 at "" within 0 over 0}
  }
  foreach pin $network {
    set slew [get_property $pin slew_max]
    set groups tree
    if {[get_property $pin direction] eq "input" && ![dict exists $drivers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend groups clock
    }
    foreach group $groups {
      dict with tally $group {
        incr pins
        if {$slew > $worst} {
          set worst $slew
          set at [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
          incr over
        } elseif {$limit ne "" && $slew >= 0.9 * $limit} {
          incr within
        }
      }
    }
  }
  foreach group {clock tree} {
    dict with tally $group {
      if {!$pins} {
        problem "no pins in the clock $group"
        continue
      }
      row slew $corner $level $group $pins $worst $at $limit $source $within $over
    }
  }
}

# buffers and inverters on clock nets, among them the tree builder's dummy
# loads, whose outputs are left open, and the clock gates
if {$role eq "level" && $corner eq "slow"} {
  set buffers 0
  set inverters 0
  set dummies 0
  set gates 0
  set area 0.0
  set cells [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output" || ![sta::is_clock $pin]} continue
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance is_clock_gate]} {
      incr gates
      continue
    }
    if {[get_property $instance is_buffer]} {
      incr buffers
    } elseif {[get_property $instance is_inverter]} {
      incr inverters
    } else {
      problem "[get_full_name $instance] ([get_property $instance ref_name]) drives a clock net and is no buffer, inverter or gate"
      continue
    }
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
      incr dummies
    }
    set area [expr {$area + [get_property [get_property $instance liberty_cell] area]}]
    dict incr cells [get_property $instance ref_name]
  }
  if {!($buffers + $inverters)} {
    problem "no clock buffers or inverters"
  } else {
    set cells [lsort -stride 2 -index 1 -integer -decreasing $cells]
    row tree $level $buffers $inverters $dummies $area $gates $cells
  }
}

if {[llength $problems]} {
  stop
}
row done
close $rows
puts "clock_report: $label done"
