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

rename eco_buffer_macro_outputs eco_buffer_macro_outputs_level
proc eco_buffer_macro_outputs {ratio} {
  eco_buffer_macro_outputs_level $ratio
  eco_delay_reset_sync
  eco_widen_lane3_enables
}
