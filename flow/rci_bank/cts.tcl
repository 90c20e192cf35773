source $::env(RCI_FLOW)/common/macros.tcl
source $::env(RCI_FLOW)/common/clock.tcl
source $::env(RCI_FLOW)/common/repair.tcl
source $::env(RCI_FLOW)/rci_bank/rows.tcl

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# SRAM branch
# The SRAM clock pins hang on a branch of their own, fed by a trunk buffer
# that starts on the root. Each row's buffer sits at the mouth of the row's
# channel, because the rows leave no way up between them but the side
# column.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk [clock_buffer sram_clock_root $::env(RCI_SRAM_TRUNK_CELL) \
  [$pin_box xMin] [expr {[$pin_box yMax] + 2 * [row_height]}] $clock_net]
set trunk_buffer [$block findInst sram_clock_root]

foreach name $::env(RCI_ROWS) {
  set macro [find_macro $name]
  set pins [open_clock_pins $macro]
  set y [expr {[[$macro getBBox] yMin] - 3 * [row_height]}]
  set leaf [clock_buffer "sram_clock_$name" $::env(RCI_SRAM_LEAF_CELL) \
    [expr {$::side_west + 2 * [row_height]}] $y $trunk]
  foreach iterm $pins {
    $iterm connect $leaf
  }
}
detailed_placement

# clock nets to the SDC's clock-path slew limit, before the tap is chosen,
# because the repair's buffers move the SRAM pins' lead
repair_clock_slew -placement
detailed_placement

# tap
# From the root the SRAM pins run further ahead than the plan's lead at the
# slow corner. The trunk buffer takes its input from the net of the tree
# that makes up the difference. A tap's own wire shifts the result, so the
# search repeats from the measured lead and keeps the best tap it has seen.
# The mean arrival of the flip-flops comes from the procedures that the SDC
# uses.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set input [$trunk_buffer findITerm A]
set best_tap $clock_net
set best_excess 1e9
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set excess [expr {[sram_lead slow] - $::env(RCI_SRAM_LEAD)}]
  puts [format "sram clock: tap on %s, %.3f ns early" [[$input getNet] getName] $excess]
  if {abs($excess) < abs($best_excess)} {
    set best_tap [$input getNet]
    set best_excess $excess
  }
  if {abs($excess) < 0.05} break

  set start [get_property [get_pins sram_clock_root/A] arrival_max_rise]
  set tap [clock_tap $clock_net [expr {$start + $excess}] $trunk_buffer]
  if {$tap eq [$input getNet]} break
  $input disconnect
  $input connect $tap
}
if {[$input getNet] ne $best_tap} {
  $input disconnect
  $input connect $best_tap
}
puts [format "sram clock: tap on %s, %.3f ns early" [$best_tap getName] $best_excess]

# port budgets follow the tree, so the SDC is read again once the tree is
# built, before timing repair.
read_sdc $::env(RCI_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
buffer_crossing_nets

estimate_parasitics -placement
report_sram_skew

repair_timing_helper
remove_buffer_chains
detailed_placement
estimate_parasitics -placement
report_sram_skew
