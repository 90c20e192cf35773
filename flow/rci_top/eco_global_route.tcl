# Removal on rst_n in mode shift. The ECO step reads the shift SDC over the
# func one, so the func SDC's false hold path from rst_n stays in its view
# of mode shift, where sign-off times it: on the layout of top-final-06
# sign-off read removal at the two stages of u_reset_sync missing by
# 0.200 ns at slow, 0.126 ns at typical and 0.087 ns at fast (shift, rst_n
# at its minimum input delay), while the step's shift hold read +0.050 ns.
# The stages' reset pins therefore get a delay cell of their own, placed
# beside the first stage and legalized with the step's other new cells.
# sg13g2_dlygate4sd3_1 adds about 0.54 ns at slow and 0.24 ns at fast
# (Liberty, smallest load). rst_n asserts the reset asynchronously and the
# func SDC bounds it only by 8.51 ns, so the delay costs no other check.
proc eco_global_route_started {} {
  set block [ord::get_db_block]
  set loads {}
  foreach stage {0 1} {
    set inst [$block findInst "u_reset_sync.stages\\\[$stage\\\]\$_DFF_PN0_"]
    if {$inst eq "NULL"} {
      error "eco: no reset synchronizer stage $stage"
    }
    lappend loads [$inst findITerm RESET_B]
  }
  set source [[lindex $loads 0] getNet]
  foreach load $loads {
    if {[$load getNet] ne $source} {
      error "eco: the reset synchronizer's stages are not on one net"
    }
  }
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] eco_rst_delay]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $source
  set net [odb::dbNet_create $block eco_rst_delayed]
  [$delay findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  puts "eco: eco_rst_delay (sg13g2_dlygate4sd3_1) before the reset pins of u_reset_sync, from [$source getName]"

  # the new net needs a global route before the step's estimates, so the
  # incremental routing is closed over the edit and opened again
  global_route -end_incremental
  global_route -start_incremental
}
