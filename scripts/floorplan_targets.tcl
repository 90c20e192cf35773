set max_aspect 1.2
set max_plain_channel 40.0

if {![file readable $::env(RCI_ODB)]} {
  puts "floorplan_targets: FAIL cannot read $::env(RCI_ODB)"
  exit 1
}
read_db $::env(RCI_ODB)
set block [ord::get_db_block]
set failures {}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# aspect ratio of the die
set die [$block getDieArea]
set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
puts [format "floorplan_targets: die %.2f x %.2f um, aspect ratio %.3f, at most %.1f" \
  [um [$die dx]] [um [$die dy]] $aspect $max_aspect]
if {$aspect > $max_aspect} {
  lappend failures "aspect ratio [format %.3f $aspect]"
}

set banks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "rci_bank"} {
    lappend banks $inst
  } elseif {![$master isBlock] && ![$master isFiller] &&
      [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend cells $inst
  }
}
if {[llength $banks] != 4} {
  puts "floorplan_targets: FAIL [llength $banks] instances of rci_bank, four expected"
  exit 1
}

# the channel between two banks that face each other across a gap is
# plain when no logic cell lies in it
set channels 0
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
    incr channels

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
    puts [format "floorplan_targets: %s, %s, plain channel of %.2f um, at most %.1f" \
      $name $direction [um $width] $max_plain_channel]
    if {[um $width] > $max_plain_channel} {
      lappend failures [format "plain channel of %.2f um between %s" [um $width] $name]
    }
  }
}
if {!$channels} {
  lappend failures "no two banks face each other"
}

if {[llength $failures]} {
  puts "floorplan_targets: FAIL [join $failures {, }] in [file tail $::env(RCI_ODB)]"
  exit 1
}
puts "floorplan_targets: PASS in [file tail $::env(RCI_ODB)]"
