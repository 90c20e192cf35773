source $::env(RCI_FLOW)/common/macros.tcl
source $::env(RCI_FLOW)/common/clock.tcl
source $::env(RCI_FLOW)/common/repair.tcl
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::clock_tree_built 1

# A bank's registers see its clock pin's arrival plus the bank's own tree,
# whose mean at the slow corner the session of the bank's view writes
# beside the view. The count-min SRAMs add nothing.
set file [open $::env(RCI_BANK_VIEWS)/rci_bank_slow.latency]
set bank_latency [string trim [read $file]]
close $file

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# the instance that drives a net, empty for the clock port's net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# mean slow and fast arrival at the registers below each load of the root
# net, each register counted under the root load that it hangs from
proc subtree_means {root} {
  set sums {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $all clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set top ""
    while {$net ne "NULL" && $net ne $root} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      set top $driver
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {$net ne $root || $top eq ""} continue
    set name [$top getName]
    if {![dict exists $sums $name]} {
      dict set sums $name {0 0.0 0.0}
    }
    lassign [dict get $sums $name] count slow fast
    dict set sums $name [list [incr count] [expr {$slow + [dict get $corners slow]}] \
      [expr {$fast + [dict get $corners fast]}]]
  }
  set means {}
  dict for {name values} $sums {
    lassign $values count slow fast
    dict set means $name [list $count [expr {$slow / $count * 1e9}] [expr {$fast / $count * 1e9}]]
  }
  return $means
}

proc subtree_spread {means early late} {
  lassign [dict get $means $early] -> early_slow early_fast
  lassign [dict get $means $late] -> late_slow late_fast
  return [expr {abs($late_slow - $early_slow) + abs($late_fast - $early_fast)}]
}

# balance of the root's subtrees
# The tree builder balances the gated branches against the free register
# tree only coarsely, and the gated ones came out 0.1 to 0.2 ns late. The
# earlier of the two largest subtrees gets buffers ahead of its first
# stage, one at a time, as long as the two corners' differences fall.
set means [subtree_means $clock_net]
dict for {name values} $means {
  puts [format "clock root: %-24s %5d registers, slow %.3f ns, fast %.3f ns" $name {*}$values]
}
set names [lsort -decreasing -integer -index 1 \
  [lmap {name values} $means {list $name [lindex $values 0]}]]
if {[llength $names] >= 2} {
  set early [lindex $names 0 0]
  set late [lindex $names 1 0]
  if {[lindex [dict get $means $early] 1] > [lindex [dict get $means $late] 1]} {
    lassign [list $late $early] early late
  }
  set spread [subtree_spread $means $early $late]
  set count 0
  while {$count < 8} {
    set inst [$block findInst $early]
    set input [$inst findITerm A]
    set net [$input getNet]
    lassign [location $inst] x y
    $input disconnect
    set delay [clock_buffer "clock_root_delay_$count" sg13g2_buf_8 $x $y $net]
    $input connect $delay
    estimate_parasitics -placement
    set means [subtree_means $clock_net]
    set new_spread [subtree_spread $means "clock_root_delay_$count" $late]
    if {$new_spread >= $spread} {
      $input disconnect
      $input connect $net
      odb::dbInst_destroy [$block findInst "clock_root_delay_$count"]
      odb::dbNet_destroy $delay
      break
    }
    set spread $new_spread
    set early "clock_root_delay_$count"
    incr count
  }
  puts [format "clock root: %d buffers ahead of the earlier subtree, %.3f ns apart over both corners" \
    $count $spread]
}

# clock arrival at a macro's clock pin, midway between the early and late
# arrival that the checks on one of its inputs see
proc pin_clock_arrival {macro data corner} {
  set pin [get_pins "[$macro getName]/$data"]
  set times {}
  foreach side {max min} {
    set ends [find_timing_paths -to $pin -path_delay $side -corner $corner]
    if {![llength $ends]} {
      error "macro clock: no $side path to [get_full_name $pin] at $corner"
    }
    lappend times [sta::PathEnd_target_clk_delay [lindex $ends 0]]
  }
  return [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

# late arrival at the start of a tap net
proc tap_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0.0
  }
  return [get_property [get_pins "[$driver getName]/X"] arrival_max_rise]
}

# The net of the tree whose late arrival lies nearest the time given. A net
# whose driver lies within the radius of the leaf is taken when it comes
# within 0.1 ns of the best one anywhere, to keep the branch short. The
# macro branches (clock_*), clock gates and full nets are passed over.
proc tree_tap {root time leaf radius} {
  lassign [location $leaf] leaf_x leaf_y
  set reach [ord::microns_to_dbu $radius]
  set near ""
  set far $root
  set near_error 1e9
  set far_error [expr {abs($time)}]
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clock_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      if {[llength [$output getITerms]] > 8} continue
      set error [expr {abs([get_property [get_pins "[$inst getName]/X"] arrival_max_rise] - $time)}]
      lassign [location $inst] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $reach && $error < $near_error} {
        set near $output
        set near_error $error
      }
      if {$error < $far_error} {
        set far $output
        set far_error $error
      }
    }
  }
  return [expr {$near ne "" && $near_error < $far_error + 0.1 ? $near : $far}]
}

# A branch runs from its tap to the buffer beside the macro pin through
# repeaters at most the spacing apart, first upright and then across, so
# that no tree net carries a long wire to a macro corner.
proc build_branch {leaf tap spacing} {
  set block [ord::get_db_block]
  set name [$leaf getName]
  foreach inst [$block getInsts] {
    if {[string match "${name}_repeater_*" [$inst getName]]} {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set input [$leaf findITerm A]
  $input disconnect

  set driver [net_driver $tap]
  if {$driver eq ""} {
    set box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
    set start [list [$box xMin] [[$block getCoreArea] yMin]]
  } else {
    set start [location $driver]
  }
  lassign $start x0 y0
  lassign [location $leaf] x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count [expr {int($length / [ord::microns_to_dbu $spacing])}]
  set net $tap
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1.0)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set net [clock_buffer "${name}_repeater_$index" $::env(RCI_MACRO_CLOCK_CELL) $x $y $net]
  }
  $input connect $net
  return $count
}

# macro branches
# Each macro clock pin gets a buffer beside it. Its branch taps the tree
# where the pin's arrival and the macro's own latency meet the registers'
# mean arrival at the slow corner, and the search repeats from the
# measured error, keeping the best tap that it has seen.
set branches {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL" || ($name ne "clk" && ![regexp {^[AB]_CLK$} $name])} continue
    set box [$iterm getBBox]
    set leaf [clock_buffer "clock_[string map {. _} [$macro getName]]_$name" $::env(RCI_MACRO_CLOCK_CELL) \
      [$box xMin] [$box yMin] $clock_net]
    $iterm connect $leaf
    set buffer [$block findInst [$leaf getName]]
    if {$name eq "clk"} {
      lappend branches [list $macro req_valid $bank_latency $buffer]
    } else {
      lappend branches [list $macro [string map {CLK {ADDR[0]}} $name] 0.0 $buffer]
    }
  }
}

set spacing $::env(RCI_CLOCK_REPEATER_SPACING)
foreach branch $branches {
  lassign $branch macro data latency buffer
  set tap $clock_net
  set best_tap $tap
  set best_error 1e9
  for {set round 0} {$round < 6} {incr round} {
    set repeaters [build_branch $buffer $tap $spacing]
    estimate_parasitics -placement
    set error [expr {[pin_clock_arrival $macro $data slow] + $latency - [mean_clock_arrival clk slow]}]
    if {abs($error) < abs($best_error)} {
      set best_tap $tap
      set best_error $error
    }
    if {abs($error) < 0.05} break

    set next [tree_tap $clock_net [expr {[tap_arrival $tap] - $error}] $buffer $spacing]
    if {$next eq $tap} break
    set tap $next
  }
  if {$tap ne $best_tap} {
    set repeaters [build_branch $buffer $best_tap $spacing]
  }
  puts [format "macro clock: %s/%s on %s with %d repeaters, %.3f ns from the registers' mean" \
    [$macro getName] $data [$best_tap getName] $repeaters $best_error]
}
detailed_placement

# port budgets follow the tree, so the SDC is read again once the tree is
# built, before timing repair.
read_sdc $::env(RCI_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc

# Clock nets to the SDC's clock-path slew limit, ahead of timing repair.
# Run before the macro branches as well, the repair left the branch search
# no tap for u_cm0's A port nearer than 0.65 ns, and its read path missed
# setup by 0.246 ns at the tree stage.
repair_clock_slew -placement
estimate_parasitics -placement
repair_timing_helper
remove_buffer_chains
detailed_placement
