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

# macro branches
# Each macro clock pin gets a buffer beside it. The buffer taps the tree
# where the pin's arrival and the macro's own latency meet the flip-flops'
# mean arrival at the slow corner, and the search repeats from the
# measured error, keeping the best tap that it has seen.
set branches {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" && ($name eq "clk" || [regexp {^[AB]_CLK$} $name])} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins {
    set name [[$iterm getMTerm] getName]
    set box [$iterm getBBox]
    set leaf [clock_buffer "clock_[string map {. _} [$macro getName]]_$name" $::env(RCI_MACRO_CLOCK_CELL) \
      [$box xMin] [$box yMin] $clock_net]
    $iterm connect $leaf
    if {$name eq "clk"} {
      lappend branches [list $macro req_valid $bank_latency [$block findInst [$leaf getName]]]
    } else {
      lappend branches [list $macro [string map {CLK {ADDR[0]}} $name] 0.0 [$block findInst [$leaf getName]]]
    }
  }
}
detailed_placement

foreach branch $branches {
  lassign $branch macro data latency buffer
  set input [$buffer findITerm A]
  set best_tap $clock_net
  set best_error 1e9
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set error [expr {[pin_clock_arrival $macro $data slow] + $latency - [mean_clock_arrival clk slow]}]
    if {abs($error) < abs($best_error)} {
      set best_tap [$input getNet]
      set best_error $error
    }
    if {abs($error) < 0.05} break

    set start [get_property [get_pins "[$buffer getName]/A"] arrival_max_rise]
    set tap [clock_tap $clock_net [expr {$start - $error}] $buffer]
    if {$tap eq [$input getNet]} break
    $input disconnect
    $input connect $tap
  }
  if {[$input getNet] ne $best_tap} {
    $input disconnect
    $input connect $best_tap
  }
  puts [format "macro clock: %s/%s on %s, %.3f ns from the flip-flops' mean" \
    [$macro getName] $data [$best_tap getName] $best_error]
}

# port budgets follow the tree, so the SDC is read again once the tree is
# built, before timing repair.
read_sdc $::env(RCI_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
estimate_parasitics -placement
repair_timing_helper
remove_buffer_chains
detailed_placement
