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

# The tree builder and the repairs stop at Liberty's slew limit, which
# lies far above the SDC's clock-path limit. Each driver of a clock pin
# over that limit takes the next larger buffer, round by round, until no
# pin is over or the largest buffer is in. A clock gate stays as it is.
proc clock_path_limit {} {
  set file [open $::env(RCI_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path} $text -> limit]} {
    error "repair: no clock-path slew limit in the SDC"
  }
  return $limit
}

# The largest buffer still over the limit keeps its nearer loads, and a
# new one halfway to the centre of the farther half drives the rest.
proc split_clock_loads {name round} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [$block findInst $name]
  lassign [$inst getLocation] x0 y0
  set keyed {}
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] - x y
    lappend keyed [list [expr {abs($x - $x0) + abs($y - $y0)}] $load $x $y]
  }
  set far [lrange [lsort -integer -decreasing -index 0 $keyed] 0 [expr {([llength $keyed] - 1) / 2}]]
  set pins {}
  set sx 0
  set sy 0
  foreach item $far {
    lassign $item - load x y
    lappend pins [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
    incr sx $x
    incr sy $y
  }
  set made [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_16 -buffer_name ${name}_split_$round \
    -location [list [expr {($x0 + $sx / [llength $far]) / 2.0 / $dbu}] \
      [expr {($y0 + $sy / [llength $far]) / 2.0 / $dbu}]]]
  set buffer [get_full_name $made]
  [[[$block findInst $buffer] findITerm X] getNet] setSigType CLOCK
  puts "clock slew: $buffer takes [llength $far] of the [llength $keyed] loads of $name"
  return 1
}

proc repair_clock_slew {estimate} {
  set limit [clock_path_limit]
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  for {set round 1} {$round <= 4} {incr round} {
    if {$estimate ne ""} {
      estimate_parasitics $estimate
    }
    set over {}
    set worst 0.0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set pin [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]
      if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set slew [get_property [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
          dict set over [$inst getName] $master
        }
      }
    }
    puts [format "clock slew: round %d, %d drivers over %.3f ns, worst pin %.3f ns" \
      $round [dict size $over] $limit $worst]
    set resized 0
    dict for {name master} $over {
      set index [lsearch -exact $sizes $master]
      if {$index == [llength $sizes] - 1} {
        incr resized [split_clock_loads $name $round]
      } elseif {$index < 0} {
        puts "clock slew: $name ($master) left as it is"
      } else {
        replace_cell [get_cells $name] [lindex $sizes [expr {$index + 1}]]
        incr resized
      }
    }
    if {!$resized} break
  }
}
