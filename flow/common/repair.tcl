# repair_timing can string dozens of rebuffer cells along one side path and
# then fail on it. Every run of three or more such buffers in series is
# taken out again. remove_buffers with no name strips every buffer, the
# clock tree too, so it runs only on a list that is not empty.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set chain [list $inst]
    set next $inst
    while {1} {
      set driver ""
      foreach iterm [[[$next findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match rebuffer* [$driver getName]]} break
      lappend chain $driver
      set next $driver
    }
    if {[llength $chain] >= 3} {
      foreach member $chain {
        dict set chained [$member getName] 1
      }
    }
  }
  set names [dict keys $chained]
  puts "repair: [llength $names] buffers in chains of rebuffer cells"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}
