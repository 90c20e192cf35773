# reset synchronizer delay
# The ECO step reads the shift SDC over the func one, so the func SDC's
# false hold path from rst_n hides removal at the synchronizer in mode
# shift from its repair. The two stages' reset pins therefore get a delay
# cell of their own (sg13g2_dlygate4sd3_1, about 0.54 ns at slow). The func
# SDC bounds rst_n only by one period, so the delay costs no other check.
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

# far clock-gate enables
# Enable logic is placed near its fan-in, so many clock-gate enables run
# 150 um or more from their drivers, and the step's estimate of such a net
# once it is rerouted has read the path up to 0.35 ns kinder than
# sign-off. Each x1 driver of a far enable is widened to x2 before the
# repair.
proc eco_widen_far_enables {distance} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
    set driver ""
    foreach term [[[$gate findITerm GATE] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "eco: no driver of the enable of [$gate getName]"
    }
    set master [[$driver getMaster] getName]
    if {![regsub {^(sg13g2_.*)_1$} $master {\1_2} wider] || [[ord::get_db] findMaster $wider] eq "NULL"} continue
    lassign [$gate getLocation] x0 y0
    lassign [$driver getLocation] x1 y1
    set span [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$span <= $distance} continue
    replace_cell [$driver getName] $wider
    incr count
    puts [format "eco: %s %s to %s, enable of %s %.0f um away" [$driver getName] $master $wider \
      [$gate getName] $span]
  }
  puts "eco: $count drivers of far clock-gate enables widened"
}

# scan_en port buffer
# Placement puts it among the top's scan-enable pins, before place.tcl
# moves those behind a buffer of their own at the south edge, so it can
# stand far from its port and cost the banks' scan_en budget. It moves
# beside its port and is legalized alone, and both its nets are routed
# again. It drives the five branches to the banks and the top's own, so
# it is an sg13g2_buf_4.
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
  if {[[$buffer getMaster] getName] ne "sg13g2_buf_4"} {
    replace_cell [$buffer getName] sg13g2_buf_4
  }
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

# bank clock balance
# The tree stage hangs each bank's clock pin where the bank registers' mean
# (the pin's arrival plus the bank's mean latency from its view session)
# meets the top registers' mean, but it may find no tap late enough. A bank
# clocked before the top's registers breaks its rsp_* hold and scan_in*
# budgets. A bank whose mean lies below the window's lower end, as read
# from sign-off's extraction at slow, gets sg13g2_buf_8 delay buffers ahead
# of its clock leaf, one at a time, about 0.1 ns each. The upper end is set
# by rsp_* setup and req_* hold; a bank beyond it is reported and left to
# the budget check. No bank is made earlier.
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
      puts [format "eco: %s clocked %+.3f ns from the top registers' mean, over %.3f ns" $bank $lead $high]
    }
    if {$count} {
      puts [format "eco: %s behind %d delay buffers, now %+.3f ns at slow, %+.3f ns at fast" \
        $bank $count $lead [eco_bank_lead $bank fast]]
    }
  }
}

# inputs against the die's mean
# Flat timing counts each input delay from the mean clock arrival over
# every register of the die, the banks' too, while this step counts it from
# the top registers' mean. The func SDC is therefore read once more for the
# repair, with each maximum input delay raised by the difference of the two
# means at slow, reckoned from the banks' leads and their register counts.
# The shift SDC that the step reads after the repair sets the delays as
# they are.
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

# promotion queue clock
# The eight entries load from prom_cmd_ready through about 3.7 ns of logic
# at slow, and their gated clocks arrive about 0.2 ns before the top
# registers' mean, while paths from the entries have 1.5 ns of slack or
# more. Each entry's clock gate gets one sg13g2_buf_8 ahead of its clock
# pin, about 0.1 ns at slow. Hold is repaired after it.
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
  eco_widen_far_enables 150
  eco_scan_enable_port_buffer
  eco_delay_bank_clocks
  eco_delay_promotion_gates
  eco_flat_input_reference
}
