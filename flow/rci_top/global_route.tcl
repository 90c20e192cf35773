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
