# As in the route stage (global_route.tcl), the global router takes Metal5
# over a block as full, so the SRAMs are typed as core cells while it builds
# its grid, and as blocks again before any repair or placement. The
# obstructions that the route stage placed over them are in the database.
set ::eco_sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $::eco_sram_masters $master] < 0} {
    lappend ::eco_sram_masters $master
    $master setType CORE
  }
}

proc eco_global_route_started {} {
  foreach master $::eco_sram_masters {
    $master setType BLOCK
  }
}
