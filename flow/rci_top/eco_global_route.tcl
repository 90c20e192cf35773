# Removal on rst_n in mode shift. The ECO step reads the shift SDC over the
# func one, so the func SDC's false hold path from rst_n stays in its view
# of mode shift, where sign-off times it: on the layout of top-final-06
# sign-off read removal at the two stages of u_reset_sync missing by
# 0.200 ns at slow, 0.126 ns at typical and 0.087 ns at fast (shift, rst_n
# at its minimum input delay), while the step's shift hold read +0.050 ns.
# The stages' reset pins therefore get a delay cell of their own beside the
# first stage, inserted where the step buffers macro outputs, once the
# detailed placer is set up and the incremental global router follows
# each edit. sg13g2_dlygate4sd3_1 adds about 0.54 ns at slow and 0.24 ns
# at fast (Liberty, smallest load). rst_n asserts the reset asynchronously
# and the func SDC bounds it only by 8.51 ns, so the delay costs no other
# check.
proc eco_delay_reset_sync {} {
  set block [ord::get_db_block]
  set pins {}
  set first ""
  foreach stage {0 1} {
    set inst [$block findInst "u_reset_sync.stages\\\[$stage\\\]\$_DFF_PN0_"]
    if {$inst eq "NULL"} {
      error "eco: no reset synchronizer stage $stage"
    }
    if {$first eq ""} {
      set first $inst
    }
    lappend pins [sta::find_pin "[$inst getName]/RESET_B"]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$first getLocation] x y
  set delay [sta::sta_to_db_inst [insert_buffer -load_pins $pins -buffer_cell sg13g2_dlygate4sd3_1 \
    -buffer_name eco_rst_delay -net_name eco_rst_delayed \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]]
  if {[[[$first findITerm RESET_B] getNet] getName] ne [[[$delay findITerm X] getNet] getName]} {
    error "eco: the delay cell [$delay getName] does not drive the reset synchronizer"
  }
  puts "eco: [$delay getName] (sg13g2_dlygate4sd3_1) before the reset pins of u_reset_sync"
}

# Enables of the response merge's lane 3 clock gates. Their drivers stand
# about 330 um from the gates, and on the layout of top-final-08 the step
# read g_row[2]'s enable (a sg13g2_nor3_1 into 89 fF, 1.76 ns slew) at
# +0.01 ns before its repair and predicted +0.102 ns after it, where
# sign-off's extraction of the result read -0.034 ns. Each x1 driver of
# those enables is therefore widened to x2 before the repair, so that the
# path no longer depends on the step's estimate of a rerouted net.
proc eco_widen_lane3_enables {} {
  set block [ord::get_db_block]
  foreach row {0 1 2 3 4 5 6 7} {
    set gate [$block findInst "u_response_merge.g_lane\\\[3\\\].g_row\\\[$row\\\].u_gate.u_cell"]
    if {$gate eq "NULL"} {
      error "eco: no clock gate in row $row of lane 3"
    }
    set driver ""
    foreach term [[[$gate findITerm GATE] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "eco: no driver of the enable in row $row of lane 3"
    }
    set master [[$driver getMaster] getName]
    if {![regsub {_1$} $master {_2} wider] || [[ord::get_db] findMaster $wider] eq "NULL"} {
      continue
    }
    replace_cell [$driver getName] $wider
    puts "eco: [$driver getName] $master to $wider, enable of row $row of lane 3"
  }
}

# The port buffer of scan_en. Placement put it where the scan-enable pins
# of the whole top pulled it, and the scan branches to the banks and the
# buffer of the top's own loads were added at the south edge afterwards,
# so on the layout of top-final-09 it stood 926 um north of its port,
# with a 0.23 pF wire on each side (0.67 ns at slow). With the branches,
# scan_en reached the banks 0.245 to 0.386 ns after their budget of 5.6 ns
# in mode func (run signoff-13). The buffer moves beside its port and is
# legalized alone. The step keeps the extraction of its two nets, so its
# own timing reads them as before; both are routed again.
proc eco_scan_enable_port_buffer {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  set buffer ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      if {$buffer ne ""} {
        error "eco: scan_en drives more than its port buffer"
      }
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "eco: no port buffer on scan_en"
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [[$block getCoreArea] yMin]
  eco_lock_placed
  $buffer setPlacementStatus PLACED
  $buffer setLocation $x $y
  detailed_placement
  eco_unlock
  lassign [$buffer getLocation] x1 y1
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "eco: port buffer %s of scan_en at %.1f %.1f um, %.1f um from its port" [$buffer getName] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double(abs($x1 - $x) + abs($y1 - $y)) / $dbu}]]
}

# Clock balance of the banks. The tree stage hangs each bank's clock pin
# where its registers' mean (the pin's arrival plus the bank's mean
# latency, which the view session writes) meets the top registers' mean,
# but it found no tap late enough for the south banks: at the tree stage
# u_bank2 and u_bank3 came out 0.181 and 0.212 ns early, and on the routed
# layout of top-final-09 they were 0.242 and 0.086 ns early at slow, while
# u_bank0 and u_bank1 were 0.137 and 0.149 ns late (run signoff-13, flat).
# Early banks break their budgets: rsp_* hold (the top's return registers
# clocked after the bank), and the scan_in* lockup latches, clocked by
# the top's tree, against the bank's mean.
#
# With the figures of signoff-13, a bank's mean from the first to the
# second figure of ::eco_bank_lead after the top registers' mean at slow,
# as this step reads it (about 0.02 ns below the flat figure), keeps every
# group of every placement within its budget: the low end is set by
# scan_in* of u_bank0 (0.05 ns margin at +0.137) and rsp_* hold of u_bank2
# (about 0 ns of lead at fast), the high end by rsp_* setup of u_bank3
# and req_* hold of u_bank0. A bank whose mean, from sign-off's
# extraction, lies below the window's lower end gets sg13g2_buf_8 delay
# buffers ahead of its clock leaf, one at a time, until it lies in the
# window; each adds about 0.1 ns at slow and 0.04 ns at fast. No bank is
# made earlier.
set ::eco_bank_lead {0.10 0.30}

proc eco_bank_clock_arrival {bank corner} {
  set pin [get_pins "$bank/req_valid"]
  set times {}
  foreach side {max min} {
    set ends [find_timing_paths -to $pin -path_delay $side -corner $corner]
    if {![llength $ends]} {
      error "eco: no $side path to $bank/req_valid at $corner"
    }
    lappend times [sta::PathEnd_target_clk_delay [lindex $ends 0]]
  }
  return [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

proc eco_bank_latency {corner} {
  set file [open $::env(RCI_BANK_VIEWS)/rci_bank_$corner.latency]
  set latency [string trim [read $file]]
  close $file
  return $latency
}

# a bank registers' mean less the top registers' mean, at one corner
proc eco_bank_lead {bank corner} {
  return [expr {[eco_bank_clock_arrival $bank $corner] + [eco_bank_latency $corner] \
    - [mean_clock_arrival clk $corner]}]
}

proc eco_delay_bank_clocks {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $::eco_bank_lead low high
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set leaf [$block findInst "clock_${bank}_clk"]
    if {$leaf eq "NULL"} {
      error "eco: no clock leaf buffer of $bank"
    }
    lassign [$leaf getLocation] x y
    set lead [eco_bank_lead $bank slow]
    puts [format "eco: %s clocked %+.3f ns from the top registers' mean at slow, %+.3f ns at fast" \
      $bank $lead [eco_bank_lead $bank fast]]
    set count 0
    while {$lead < $low} {
      if {$count == 8} {
        error "eco: $bank still [format %+.3f $lead] ns from the top registers' mean after 8 delay buffers"
      }
      insert_buffer -load_pins [list [sta::find_pin "clock_${bank}_clk/A"]] -buffer_cell sg13g2_buf_8 \
        -buffer_name "clock_${bank}_delay_$count" -net_name "clock_${bank}_delayed_$count" \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr count
      set lead [eco_bank_lead $bank slow]
    }
    if {$lead > $high} {
      error "eco: $bank clocked [format %+.3f $lead] ns from the top registers' mean, over [format %.3f $high] ns"
    }
    if {$count} {
      puts [format "eco: %s behind %d delay buffers, now %+.3f ns at slow, %+.3f ns at fast" \
        $bank $count $lead [eco_bank_lead $bank fast]]
    }
  }
}

# Inputs against the die's mean. The top's SDC counts each input delay
# from the mean clock arrival at the registers of the layout that it times.
# This step times the top with the banks' views, so that mean is the top
# registers', while flat timing of both levels counts from the mean over
# every register of the die, the banks' too. With the banks clocked after
# the top's registers, the flat reference is later: on the layout of
# top-final-10 it was 3.324 ns at slow against the top's 3.220 ns, and
# flat timing read -0.033 ns from prom_cmd_ready to
# u_promotion.g_entry[0].data[26] at slow func, where this step had
# predicted +0.10 ns and sign-off, with the views, passed. The func SDC is
# therefore read once more for the repair, with each maximum input delay
# raised by the difference of the two means at slow: the banks' leads over
# the top registers' mean, weighted by their register counts (those of the
# bank's netlist). The shift SDC that the step reads after the repair
# sets the delays as they are.
proc eco_bank_registers {} {
  set netlist [file dirname $::env(RCI_BANK_VIEWS)]/6_final.v
  set file [open $netlist]
  set count [regexp -all -line {^\s*sg13g2_(?:s?df|dl[hl])\S*\s} [read $file]]
  close $file
  if {!$count} {
    error "eco: no registers in $netlist"
  }
  return $count
}

proc eco_flat_input_reference {} {
  set top [dict size [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]]
  set bank [eco_bank_registers]
  set sum 0.0
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set sum [expr {$sum + $bank * [eco_bank_lead $name slow]}]
  }
  set ::eco_input_shift [expr {$sum / ($top + 4 * $bank)}]
  puts [format "eco: %d top and 4 x %d bank registers, die mean %+.3f ns from the top registers' mean at slow" \
    $top $bank $::eco_input_shift]
  if {$::eco_input_shift <= 0} return
  rename ::set_input_delay ::eco_sdc_set_input_delay
  proc ::set_input_delay {args} {
    set index [lsearch -exact $args -max]
    if {$index >= 0} {
      incr index
      lset args $index [expr {[lindex $args $index] + $::eco_input_shift}]
    }
    uplevel 1 [list ::eco_sdc_set_input_delay {*}$args]
  }
  set failed [catch {read_sdc $::env(RCI_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc} message]
  rename ::set_input_delay {}
  rename ::eco_sdc_set_input_delay ::set_input_delay
  if {$failed} {
    error $message
  }
  puts [format "eco: maximum input delays raised by %.3f ns for the repair" $::eco_input_shift]
}

# Clock of the promotion queue. Its eight entries load from
# prom_cmd_ready through about 3.7 ns of logic at slow, and their clock
# gates' outputs reach the entries' registers at about 3.02 ns, 0.20 ns
# before the top registers' mean. On top-final-11, with the inputs already
# repaired against the die's mean (eco_flat_input_reference), the step's
# repair stopped at +0.027 ns on u_promotion.g_entry[0].data[26]
# (RSZ-0062), and flat timing read -0.026 ns there: the path's cells stand
# as top-final-10 left them. Paths from the entries' registers have 1.5 ns
# of setup slack or more (flat, slow func), and the entries load from each
# other under the same gates. Each entry's clock gate therefore gets one
# sg13g2_buf_8 ahead of its clock pin, about 0.1 ns at slow, which the
# setup of every path into the queue gains and its hold, repaired below,
# loses at fast. The entries' registers then lie nearer the mean, so the
# port registers' skew does not grow.
proc eco_delay_promotion_gates {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach entry {0 1 2 3 4 5 6 7} {
    set gate [$block findInst "u_promotion.g_entry\\\[$entry\\\].u_gate.u_cell"]
    if {$gate eq "NULL"} {
      error "eco: no clock gate of promotion entry $entry"
    }
    set output [sta::find_pin "[$gate getName]/GCLK"]
    set before [get_property $output arrival_max_rise]
    lassign [$gate getLocation] x y
    insert_buffer -load_pins [list [sta::find_pin "[$gate getName]/CLK"]] -buffer_cell sg13g2_buf_8 \
      -buffer_name "clock_promotion_delay_$entry" -net_name "clock_promotion_delayed_$entry" \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set after [get_property $output arrival_max_rise]
    puts [format "eco: clock gate of promotion entry %d behind a delay buffer, GCLK %.3f to %.3f ns at slow" \
      $entry $before $after]
  }
}

rename eco_buffer_macro_outputs eco_buffer_macro_outputs_level
proc eco_buffer_macro_outputs {ratio} {
  eco_buffer_macro_outputs_level $ratio
  eco_delay_reset_sync
  eco_widen_lane3_enables
  eco_scan_enable_port_buffer
  eco_delay_bank_clocks
  eco_delay_promotion_gates
  eco_flat_input_reference
}
