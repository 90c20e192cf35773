set min_utilization 56.0
set max_aspect 1.2
set max_plain_channel 40.0

if {![info exists ::env(RCI_ODB)] || ![file readable $::env(RCI_ODB)]} {
  puts "floorplan_targets: FAIL cannot read [expr {[info exists ::env(RCI_ODB)] ? $::env(RCI_ODB) : {a database (RCI_ODB)}}]"
  exit 1
}
read_db $::env(RCI_ODB)
set block [ord::get_db_block]
set level [$block getName]
set failures {}
puts "floorplan_targets: $level from $::env(RCI_ODB)"

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  lappend failures "$unplaced instances not placed"
}

# partition utilization: placed cells other than fill over the core less the SRAMs
if {$level eq "rci_bank"} {
  set cell_area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set free [area $core]
  set sram_area 0.0
  foreach inst $macros {
    set sram_area [expr {$sram_area + [area [$inst getBBox]]}]
  }
  set free [expr {$free - $sram_area}]
  if {$free <= 0} {
    puts "floorplan_targets: FAIL the SRAMs fill the core of $level"
    exit 1
  }
  set utilization [expr {100.0 * $cell_area / $free}]
  puts [format "floorplan_targets: %d cells of %.0f um2 in a core of %.0f um2 less %d SRAMs of %.0f um2, utilization %.1f%%, at least %.0f%%" \
    [llength $cells] $cell_area [area $core] [llength $macros] $sram_area $utilization $min_utilization]
  if {$utilization < $min_utilization} {
    lappend failures [format "utilization %.1f%%" $utilization]
  }
  set figure [format "utilization %.1f%%" $utilization]
}

# top: aspect ratio of the die and plain channels between the banks
if {$level eq "rci_top"} {
  set die [$block getDieArea]
  set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
  puts [format "floorplan_targets: die %.2f x %.2f um, aspect ratio %.3f, at most %.1f" \
    [um [$die dx]] [um [$die dy]] $aspect $max_aspect]
  if {$aspect > $max_aspect} {
    lappend failures [format "aspect ratio %.3f" $aspect]
  }

  set banks [lsearch -all -inline -exact -index 0 [lmap inst $macros {list [[$inst getMaster] getName] $inst}] rci_bank]
  set banks [lmap entry $banks {lindex $entry 1}]
  if {[llength $banks] != 4} {
    puts "floorplan_targets: FAIL [llength $banks] instances of rci_bank, four expected"
    exit 1
  }

  # Two banks that face each other across a gap with no logic cell in it
  # are separated by a plain channel.
  set channels 0
  set widest 0.0
  foreach first $banks {
    foreach second $banks {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      set a [$first getBBox]
      set b [$second getBBox]
      set x0 [expr {max([$a xMin], [$b xMin])}]
      set x1 [expr {min([$a xMax], [$b xMax])}]
      set y0 [expr {max([$a yMin], [$b yMin])}]
      set y1 [expr {min([$a yMax], [$b yMax])}]
      if {$y1 > $y0 && $x0 >= $x1} {
        set direction "side by side"
        set width [expr {$x0 - $x1}]
        lassign [list $x1 $x0] x0 x1
      } elseif {$x1 > $x0 && $y0 >= $y1} {
        set direction "one above the other"
        set width [expr {$y0 - $y1}]
        lassign [list $y1 $y0] y0 y1
      } else {
        continue
      }

      set inside 0
      foreach cell $cells {
        set box [$cell getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          incr inside
        }
      }
      set name "[$first getName] and [$second getName]"
      if {$inside} {
        puts [format "floorplan_targets: %s, %s, %.2f um apart, %d cells between them, not a plain channel" \
          $name $direction [um $width] $inside]
        continue
      }
      incr channels
      set widest [expr {max($widest, [um $width])}]
      puts [format "floorplan_targets: %s, %s, plain channel of %.2f um, at most %.1f" \
        $name $direction [um $width] $max_plain_channel]
      if {[um $width] > $max_plain_channel} {
        lappend failures [format "plain channel of %.2f um between %s" [um $width] $name]
      }
    }
  }
  if {!$channels} {
    lappend failures "no plain channel between two banks"
  }
  set figure [format "aspect ratio %.3f, widest plain channel %.2f um" $aspect $widest]
}

if {![info exists figure]} {
  puts "floorplan_targets: FAIL $level is neither rci_bank nor rci_top"
  exit 1
}
if {[llength $failures]} {
  puts "floorplan_targets: FAIL $level [join $failures {, }] in [file tail $::env(RCI_ODB)]"
  exit 1
}
puts "floorplan_targets: PASS $level $figure in [file tail $::env(RCI_ODB)]"
