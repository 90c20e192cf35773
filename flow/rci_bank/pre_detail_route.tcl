# The pin access that global routing ran while the SRAMs were core cells
# left access points on their pins that the router cannot write back once
# they are blocks again (a crash in dbITerm::setAccessPoint at the end of
# detailed routing). They are cleared and computed again as blocks.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index < 8} {incr index} {
        catch {$mpin clearPinAccess $index}
      }
    }
  }
}
pin_access
