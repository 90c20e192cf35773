source $::env(RCI_FLOW)/common/scan.tcl

# The south arm's density limit served global placement only. A full
# blockage, such as the north arm's, reads a density of 0.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# each of the eight chains is a top segment followed by one chain of one
# bank: scan_in[k] runs through segment k into u_bank(k/2)/scan_in[k%2], and
# that bank's scan_out[k%2] leaves on scan_out[k]. A lockup latch, open
# while the clock is low, sits where a chain enters a bank, so that the
# skew between the levels cannot break hold. A chain leaves its bank only
# for the scan output, where no flip-flop of this die follows, so it needs
# no latch there. One would open half a period after the clock edge and
# could never meet the 4.3 ns budget of scan_out in the functional mode.

proc lockup_latch {name data} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect [port_net clk]
  [$latch findITerm RESET_B] connect [output_net $tie L_HI]
  return [list $latch $tie]
}

proc place_at {insts iterm} {
  set box [$iterm getBBox]
  foreach inst $insts {
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
  }
}

# the top flip-flops are split into four groups of equal size, west and east
# of the median and then north and south of each half's median, so that each
# group lies near one bank. Each group is walked in columns two rows wide,
# the far side first and alternately up and down, so that it ends near the
# bank's inner corner, and every second flip-flop goes to each of the
# bank's two segments.
proc by_x {a b} { return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}] }
proc by_y {a b} { return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}] }

set flops [lsort -command by_x [unstitched_flops]]
set half [expr {[llength $flops] / 2}]
set west [lsort -command by_y [lrange $flops 0 [expr {$half - 1}]]]
set east [lsort -command by_y [lrange $flops $half end]]
set groups [dict create \
  u_bank0 [lrange $west [expr {[llength $west] / 2}] end] \
  u_bank1 [lrange $east [expr {[llength $east] / 2}] end] \
  u_bank2 [lrange $west 0 [expr {[llength $west] / 2 - 1}]] \
  u_bank3 [lrange $east 0 [expr {[llength $east] / 2 - 1}]]]

set block [ord::get_db_block]
set column [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

for {set chain 0} {$chain < 8} {incr chain} {
  set bank [$block findInst "u_bank[expr {$chain / 2}]"]
  set side [expr {$chain % 2}]
  set group [dict get $groups [$bank getName]]

  set keyed {}
  foreach inst $group {
    lassign [$inst getLocation] x y
    set from_centre [expr {abs($x - $centre)}]
    set index [expr {1000 - int($from_centre / $column)}]
    set along [expr {$index % 2 ? $y : 100000000 - $y}]
    lappend keyed [list [expr {$index * 100000000 + $along}] $inst]
  }
  set segment {}
  set position 0
  foreach item [lsort -integer -index 0 $keyed] {
    if {$position % 2 == $side} {
      lappend segment [lindex $item 1]
    }
    incr position
  }

  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set bank_in [$bank findITerm "scan_in\[$side\]"]

  # the RTL joins scan_in[k] straight to the bank, through the port buffer
  # once placement has added one. The segment takes the bank's place.
  set previous [$bank_in getNet]
  $bank_in disconnect
  if {[llength [$previous getBTerms]]} {
    set buffer [port_buffer "scan_in_buffer_$chain" $in_port]
    [$buffer findITerm A] connect $previous
    set previous [output_net $buffer X]
  }
  foreach inst $segment {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }

  set entry [lockup_latch "scan_lockup_in_$chain" $previous]
  $bank_in connect [output_net [lindex $entry 0] Q]
  place_at $entry $bank_in

  set out_net [port_net $out_port]
  remove_driver $out_net
  set buffer [port_buffer "scan_out_buffer_$chain" $out_port]
  [$buffer findITerm A] connect [output_net $bank "scan_out\[$side\]"]
  [$buffer findITerm X] connect $out_net
  puts "scan: chain $chain from $in_port through [llength $segment] top flip-flops and\
    [$bank getName] chain $side to $out_port"
}

# scan controls
# scan_en and scan_mode reach each bank through a branch of their own, a
# chain of repeaters from the port up the south arm and across to the
# bank's pin. Left to repair, the shared net became one slow tree, 1.4 ns
# from the port to u_bank2's pin in run signoff-04. Repair may still size
# the repeaters and buffer their nets: kept from it, they stopped
# repair_design, which could not buffer the port's net ahead of them
# (RSZ-3006).
# the port buffer's output net, or the port's own net without one
proc port_source {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $iterms 0] getInst] findITerm X] getNet]
  }
  return $net
}

# a buffer left without loads goes, and so does the one ahead of it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} return
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_unloaded $input
}

# Timing-driven placement has buffered the port's net already, so a bank
# pin hangs deep in that tree. Its branch starts at the port buffer.
proc scan_branch {port bank spacing} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(RCI_SCAN_REPEATER_CELL)]
  set pin [$bank findITerm $port]
  set net [port_source $port]
  set old [$pin getNet]
  $pin disconnect
  remove_unloaded $old
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [[$block getCoreArea] yMin]
  lassign [$pin getAvgXY] - x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu $spacing])))}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$length * $index / double($count)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set name "scan_branch_${port}_[$bank getName]_$index"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block $name]
    [$inst findITerm X] connect $net
  }
  $pin connect $net
  puts [format "scan: %s to %s through %d repeaters over %.0f um" $port [$bank getName] $count \
    [expr {$length / [ord::microns_to_dbu 1.0]}]]
}

# The branches start at the port buffer's output, which would otherwise
# also carry every scan-enable pin of the top. Those move behind a buffer
# of their own, so that repair does not bury the branches' roots in their
# tree.
proc split_port_loads {port} {
  set block [ord::get_db_block]
  set net [port_source $port]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match scan_branch_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RCI_SCAN_REPEATER_CELL)] ${port}_top_loads]
  $inst setLocation [$box xMin] [[$block getCoreArea] yMin]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${port}_top_loads]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm X] connect $output
  [$inst findITerm A] connect $net
  puts "scan: [llength $loads] loads of $port behind ${port}_top_loads"
}

foreach port {scan_en scan_mode} {
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    scan_branch $port [$block findInst $bank] $::env(RCI_SCAN_REPEATER_SPACING)
  }
  split_port_loads $port
}
global_connect
