source $::env(RCI_FLOW)/rci_bank/rows.tcl
source $::env(RCI_FLOW)/common/port_buffers.tcl

# repairs that need the row buffers free
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match row_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
buffer_case_port scan_mode 0 sg13g2_buf_4
split_clock_fanout 8

# nets that the repairs since placement split across a row
buffer_crossing_nets
source $::env(RCI_FLOW)/common/repair.tcl
place_port_antennas {clk}
protect_input_ports {clk}
global_connect
detailed_placement

# The repair after global routing stops on a kept cell among the loads, so
# the row buffers are released. It can then take a few out again, which the
# incremental routing follows.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match row_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# The global router blocks the layer above a macro's highest obstruction,
# so it takes Metal5 over the SRAMs as full, although only Metal1 to Metal4
# are obstructed there. The SRAMs are therefore typed as core cells while
# the router plans, and as blocks again before the database is written.
# check_placement rejects a core cell outside the rows, so antennas are
# repaired after routing, once the type is restored.
set ::sram_masters {}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
foreach inst $srams {
  set master [$inst getMaster]
  if {[lsearch -exact $::sram_masters $master] < 0} {
    lappend ::sram_masters $master
    $master setType CORE
  }

  # As a core cell the SRAM no longer keeps the router off the gaps between
  # its upright Metal4 supply pins, and wires planned there short to them.
  # Metal4 over each SRAM is therefore blocked outright. The Metal5 tracks
  # just inside the pin edge are blocked too, because a wire there drops to
  # the channel through the supply pins.
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer Metal4] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer Metal5] \
    [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + 10000}]
}

# Every wire along a row passes the mouth of its channel, and the channels
# are ten rows high, so the bank plans with less held back for detailed
# routing than the other levels.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
