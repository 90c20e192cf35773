source $::env(RCI_FLOW)/common/port_buffers.tcl

# port buffer and fanout tree of scan_mode, and clock nets within the
# library's fanout limit
buffer_case_port scan_mode 0 sg13g2_buf_4
split_clock_fanout 8

# The tree builder gives its upper nets double spacing, which the router
# then drops one net at a time, with a full set of rounds after each, where
# the south arm is full. Every clock net takes the default rule instead.
set rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "clock: default rule on $rules nets"

# The clock buffers added by script drive nets of their own name. A SPEF
# reader takes a node of such a net (name:1) for a pin of the instance
# and drops the net's parasitics, so each of these nets is renamed.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "clock: $renamed nets renamed apart from their driving buffers"

# The banks' abstract carries no antenna values, so the nets across their
# edge are protected here, before routing: an antenna cell beside every
# bank input and beside every gate that a bank drives.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "rci_bank"} continue
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set gates [list $iterm]
    } else {
      set gates {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend gates $sink
        }
      }
    }
    foreach gate $gates {
      set diode [odb::dbInst_create $block $master "bank_antenna_[incr count]"]
      set box [$gate getBBox]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
  }
}
puts "antenna: $count cells beside the banks' inputs and the gates they drive"
global_connect
detailed_placement
check_placement

# Every net between the south pins, the south arm and the hub passes the
# top of the south arm, 160 um wide, where the banks leave no other way.
# The router therefore keeps less room back for detailed routing.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
foreach layer {Metal4 Metal5 TopMetal1 TopMetal2} {
  set_global_routing_layer_adjustment $layer 0.05
}
