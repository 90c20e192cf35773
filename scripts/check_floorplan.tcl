source $::env(RCI_FLOW)/common/macros.tcl

read_db $::env(RCI_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc item {name ok text} {
  puts [format "%-5s %-16s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

proc limit {key} {
  set file [open $::env(RCI_ROOT)/signoff/$::env(DESIGN_NAME).limits.toml]
  set text [read $file]
  close $file
  if {![regexp -line "^$key *= *\"?(\[^\"\n\]+)\"?" $text -> value]} {
    error "no $key in the limits"
  }
  return [string trim $value]
}

set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
set placed [expr {$unplaced == 0}]
puts "[llength $macros] macros and [llength $cells] cells, [expr {$placed ? "all placed" : "$unplaced unplaced"}]"

# macros are inside the core, on the row and site grid, fixed and apart
set site [[lindex [$block getRows] 0] getSite]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {([$box xMin] - [$core xMin]) % [$site getWidth] == 0 &&
    ([$box yMin] - [$core yMin]) % [$site getHeight] == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  item macro [expr {$inside && $on_grid && $fixed}] \
    "[$inst getName] [box_text $box] [$inst getPlacementStatus], inside $inside, on grid $on_grid"
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] ||
      [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    if {!$apart} {
      item overlap 0 "[$first getName] and [$second getName]"
    }
  }
}

# orientation and the planned position of each macro
foreach entry $::env(RCI_PLACEMENT) {
  lassign [split $entry :] name orient where
  set inst [find_macro $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0}]
  set side [expr {($y >= 0 ? "north" : "south")}][expr {($x >= 0 ? "east" : "west")}]
  set ok [expr {[$inst getOrient] eq $orient && ($where eq "any" || $where eq $side)}]
  set planned [expr {$where eq "any" ? $orient : "$orient in the $where"}]
  item orientation $ok "$name [$inst getOrient] in the $side, planned $planned"
}

# the SRAM rows of a bank follow the listed order from the pin side
if {[info exists ::env(RCI_ROWS)]} {
  set bottom -1
  set ordered 1
  foreach name $::env(RCI_ROWS) {
    set y [[[find_macro $name] getBBox] yMin]
    if {$y <= $bottom} {
      set ordered 0
    }
    set bottom $y
  }
  item "row order" $ordered "$::env(RCI_ROWS) from south to north"
}

# no cell within a macro's keep-out
lassign $::env(RCI_HALO) halo_x halo_y
set dx [ord::microns_to_dbu $halo_x]
set dy [ord::microns_to_dbu $halo_y]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $dx}]
  set y0 [expr {[$box yMin] - $dy}]
  set x1 [expr {[$box xMax] + $dx}]
  set y1 [expr {[$box yMax] + $dy}]
  foreach cell $cells {
    if {![$cell isPlaced]} continue
    set c [$cell getBBox]
    if {[$c xMax] > $x0 && [$c xMin] < $x1 && [$c yMax] > $y0 && [$c yMin] < $y1} {
      if {!$intruders} {
        puts "      [$cell getName] [box_text $c] is within the keep-out of [$inst getName]"
      }
      incr intruders
    }
  }
}
item keep-out [expr {$intruders == 0}] "$intruders cells within $halo_x um (x) and $halo_y um (y) of a macro"

# pin sides
proc edge_of {box} {
  set die $::die
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set planned ""
  foreach entry $::env(RCI_PIN_SIDES) {
    lassign [split $entry :] side pattern
    if {$planned eq "" && [string match $pattern $name]} {
      set planned $side
    }
  }
  set bpins [$bterm getBPins]
  set edge [expr {[llength $bpins] ? [edge_of [[lindex $bpins 0] getBBox]] : "unplaced"}]
  if {$edge ne $planned} {
    if {!$misplaced} {
      puts "      $name is on the $edge edge, planned $planned"
    }
    incr misplaced
  }
}
item "pin sides" [expr {$misplaced == 0}] "$misplaced of $signal_pins pins off their planned edge"

if {[info exists ::env(RCI_CLOCK_CORNER)]} {
  set corner_x [expr {$::env(RCI_CLOCK_CORNER) in {southeast northeast} ? [$die xMax] : [$die xMin]}]
  set corner_y [expr {$::env(RCI_CLOCK_CORNER) in {northeast northwest} ? [$die yMax] : [$die yMin]}]
  set nearest ""
  set best 1e30
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $corner_x) +
      abs(([$box yMin] + [$box yMax]) / 2 - $corner_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [$bterm getName]
    }
  }
  item "clock pin" [expr {$nearest eq "clk"}] \
    [format "%s is nearest the %s corner, %.2f um away" $nearest $::env(RCI_CLOCK_CORNER) [microns $best]]
}

# routing layers against the specification's limits
set top_layer [limit top_layer]
set supply_layer [limit top_supply_layer]
item "signal layers" [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "the flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
set top_level [[[ord::get_db] getTech] findLayer $top_layer]
set above 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
        incr above
      }
    }
  }
}
item "pin layers" [expr {$above == 0}] "$above signal pin shapes above $top_layer"
set supply_pins {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
item "supply pins" [expr {$supply_pins eq $supply_layer}] "VDD and VSS pins on {$supply_pins}, planned $supply_layer"

# the scan loads of a net, followed through buffers, delay cells and lockup
# latches: scan inputs of flip-flops, scan outputs of the level and scan
# inputs of hardened blocks.
proc chain_links {net} {
  set found {}
  set queue [list $net]
  set visited {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getName] in $visited} continue
    lappend visited [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port {} [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $pin]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        set out [[$inst findITerm Q] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $inst $pin]
      }
    }
  }
  return $found
}

# utilization by the plan's definition and the scan chains, once placed
if {$placed} {
  if {[info exists ::env(RCI_MIN_UTIL)]} {
    set cell_area 0
    foreach cell $cells {
      set master [$cell getMaster]
      if {[$master isFiller]} continue
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set free [expr {[microns [$core dx]] * [microns [$core dy]]}]
    foreach inst $macros {
      set master [$inst getMaster]
      set free [expr {$free - [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $cell_area / $free}]

    # The rule holds for the routed bank. The clock tree and the repairs
    # after placement add about 5% of cell area, so a placed database only
    # reports the figure.
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {$routed} {
      item utilization [expr {$utilization >= $::env(RCI_MIN_UTIL)}] \
        [format "%.1f%% of the core less the SRAMs, at least %s%%" $utilization $::env(RCI_MIN_UTIL)]
    } else {
      puts [format "note  utilization      %.1f%% of the core less the SRAMs before the tree, judged on the routed bank" $utilization]
    }
  }

  set lengths {}
  set broken 0
  for {set chain 0} {$chain < $::env(RCI_SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
      set links [chain_links $net]
      if {[llength $links] != 1} {
        incr broken
        puts "      chain $chain: [llength $links] scan loads on net [$net getName] after $length flip-flops"
        break
      }
      lassign [lindex $links 0] kind inst pin
      if {$kind eq "port"} {
        if {$pin ne "scan_out\[$chain\]"} {
          incr broken
          puts "      chain $chain ends at $pin"
        }
        break
      }
      if {$kind eq "flop"} {
        incr length
        set net [[$inst findITerm Q] getNet]
      } else {
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
      if {$net eq "NULL" || $length > [llength $cells]} {
        incr broken
        puts "      chain $chain is open or loops after $length flip-flops"
        break
      }
    }
    lappend lengths $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  item "scan chains" [expr {!$broken && $longest <= 1.1 * $shortest}] \
    "$::env(RCI_SCAN_CHAINS) chains from scan_in to scan_out of $lengths flip-flops, planned within 10%"
} else {
  puts "not placed: utilization and scan chains are checked on the placed database"
}

if {$failures} {
  error "check_floorplan: $failures items fail on [file tail $::env(RCI_ODB)]"
}
puts "check_floorplan: every item passes on [file tail $::env(RCI_ODB)]"
