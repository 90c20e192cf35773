# The SRAM rows block Metal1 to Metal4 across their width, and Metal5 runs
# along them, so a wire can pass from the band below one row to the band
# below another only through the side column. The placer and the buffering
# take the straight line across the row instead, which the global router
# cannot detour within its search window, and which hides the real wire
# from timing. A cell or net that reaches more than one band is therefore
# moved or split at the side column.

source $::env(RCI_FLOW)/common/macros.tcl

# rows as {xMin xMax yMin yMax}, and the side column's west edge
set ::rows {}
set ::side_west 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  set ::side_west [expr {max($::side_west, [$box xMax])}]
}
lassign $::env(RCI_HALO) halo_x halo_y
set ::side_west [expr {$::side_west + int([ord::microns_to_dbu $halo_x])}]

# the number of rows below a point that cover its x, or side
proc band {x y} {
  if {$x >= $::side_west} {
    return side
  }
  set below 0
  foreach row $::rows {
    lassign $row x0 x1 y0 y1
    if {$x >= $x0 && $x <= $x1 && $y1 <= $y} {
      incr below
    }
  }
  return $below
}

proc pin_band {iterm} {
  set box [$iterm getBBox]
  return [band [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# middle of the band's open height at the side column's edge
proc band_middle {band} {
  set floor [[[ord::get_db_block] getCoreArea] yMin]
  set ceiling [[[ord::get_db_block] getCoreArea] yMax]
  foreach row $::rows {
    lassign $row x0 x1 y0 y1
    if {[band [expr {$::side_west - 1}] $y1] <= $band} {
      set floor [expr {max($floor, $y1)}]
    } else {
      set ceiling [expr {min($ceiling, $y0)}]
    }
  }
  return [expr {($floor + $ceiling) / 2}]
}

# bands other than side that the signal nets of a cell reach, nets of more
# pins than a buffer tree's level left out
proc cell_bands {inst} {
  set bands {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 9} continue
    foreach other [$net getITerms] {
      set band [pin_band $other]
      if {$band ne "side"} {
        dict set bands $band 1
      }
    }
  }
  return [dict keys $bands]
}

# The row that a register, tie or macro belongs to by its name, or side.
proc named_row {inst} {
  foreach row $::env(RCI_ROWS) {
    if {[string match "${row}\[._\]*" [$inst getName]]} {
      return $row
    }
  }
  return side
}

proc is_anchor {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [$inst isFixed]}]
}

# Each cell gets the row whose registers and SRAM pins alone its fan-out
# cone ends on, and every other cell, the cones of several rows or of the
# side's registers and ports included, belongs to the side column. The cones
# are walked backward from each row's and the side's sinks.
proc row_classes {} {
  set block [ord::get_db_block]
  set starts {}
  foreach inst [$block getInsts] {
    if {![is_anchor $inst]} continue
    set row [named_row $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict lappend starts $row $net
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      dict lappend starts side [$bterm getNet]
    }
  }

  set reached {}
  dict for {row nets} $starts {
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_anchor $inst] || [dict exists $seen $inst]} continue
        dict set seen $inst 1
        dict lappend reached $inst $row
        foreach input [$inst getITerms] {
          set next [$input getNet]
          if {[$input isInputSignal] && $next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
            lappend nets $next
          }
        }
      }
    }
  }

  set classes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[is_anchor $inst]} {
      set row [named_row $inst]
    } elseif {[dict exists $reached $inst] && [llength [dict get $reached $inst]] == 1} {
      set row [dict get $reached $inst]
    } else {
      set row side
    }
    dict lappend classes $row $inst
  }
  return $classes
}

# Global placement runs twice. The first run sees the channels and the
# pocket blocked, so that it places every cell in the side column and the
# main strip. The second run holds the side's cells where the first left
# them and places the rows' own cells, now free to enter the channels.
proc block_channels {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set floor [expr {[$core yMin] + int([ord::microns_to_dbu $::env(RCI_STRIP)])}]
  set ::channel_blockages {}
  foreach name $::env(RCI_ROWS) {
    set box [[find_macro $name] getBBox]
    lappend ::channel_blockages [odb::dbBlockage_create $block [$core xMin] $floor $::side_west [$box yMin]]
    if {[$box xMin] > [$core xMin]} {
      lappend ::channel_blockages [odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
    }
    set floor [$box yMax]
  }
}

proc place_rows {} {
  foreach blockage $::channel_blockages {
    odb::dbBlockage_destroy $blockage
  }
  set held {}
  dict for {row cells} [row_classes] {
    puts "rows: [llength $cells] cells of $row"
    if {$row ne "side"} continue
    foreach inst $cells {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  global_placement -incremental -density $::env(PLACE_DENSITY)
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # tie cells go back under the SRAM pin that they hold
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach pin [[$output getNet] getITerms] {
        if {[[[$pin getInst] getMaster] isBlock]} {
          set box [$pin getBBox]
          $inst setLocation [$box xMin] [expr {[[[$pin getInst] getBBox] yMin] - 2 * $row_height}]
        }
      }
    }
  }
}

# After global placement every cell west of the side column that joins two
# bands moves to the side column's edge at its own height.
proc move_crossing_cells {} {
  set moved 0
  set x [expr {$::side_west + int([ord::microns_to_dbu 5.0])}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] cell_x cell_y
    if {$cell_x >= $::side_west || [llength [cell_bands $inst]] < 2} continue
    $inst setLocation $x $cell_y
    incr moved
  }
  puts "rows: $moved cells that join two bands moved to the side column"
}

# A net with pins in more than one band keeps the driver's band, or else
# the band with the most sinks, and each other band gets a buffer at the
# side column's edge that drives that band's sinks. The buffers are kept
# from repair, which would otherwise take them out again.
proc buffer_crossing_nets {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(RCI_ROW_BUFFER_CELL)]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set inserted 0
  set nets 0
  set buffers {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue

    # the ports lie on the south edge under the side column
    set driver [expr {[llength [$net getBTerms]] ? "port" : ""}]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        dict lappend sinks [pin_band $iterm] $iterm
      }
    }
    if {$driver eq ""} continue
    if {$driver ne "port" && [[[$driver getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      continue
    }

    # the driver's band stays, or else the band with the most sinks
    set home [expr {$driver eq "port" ? "side" : [pin_band $driver]}]
    if {$home eq "side"} {
      set counts {}
      dict for {band iterms} $sinks {
        if {$band ne "side"} {
          lappend counts [list $band [llength $iterms]]
        }
      }
      set home [lindex [lsort -integer -decreasing -index 1 $counts] 0 0]
    }

    set split 0
    dict for {band iterms} $sinks {
      if {$band eq "side" || $band eq $home} continue
      while {[$block findInst "row_buffer_[incr ::row_buffers]"] ne "NULL"} {}
      set name "row_buffer_$::row_buffers"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$::side_west + 2 * $row_height}] \
        [expr {[band_middle $band] - $row_height / 2}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block $name]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm X] connect $output
      [$buffer findITerm A] connect $net
      lappend buffers $buffer
      incr inserted
      set split 1
    }
    incr nets $split
  }
  # supplies first, because global_connect passes over a kept cell
  global_connect
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  puts "rows: $inserted buffers on $nets nets that cross an SRAM row"
}
set ::row_buffers 0

# The scan enable reaches every flip-flop of the bank. Left to repair it
# became a chain of seven buffers ending on an sg13g2_buf_1 with a 0.39 ns
# slew (1.88 ns from the pin in run signoff-04). It gets a tree of its own
# instead, built within each band: the band's enables are split at the
# median of their longer extent until each group holds at most the fanout
# limit, each group gets a buffer at its centre, and the buffers are
# grouped again, level by level. Each band's root sits at the side
# column's edge, so that no tree net crosses an SRAM row. The leaves are
# kept from repair, which bounds the slew at the flip-flops, and repair
# buffers and sizes the levels above them as timing needs.
proc fanout_groups {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [fanout_groups [lrange $sorted $half end] $size]]
}

proc tree_buffer {name master x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  [$inst findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  if {$master eq "sg13g2_buf_4"} {
    lappend ::tree_leaves $inst
  }
  return [$inst findITerm A]
}

proc build_enable_tree {port pin} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set source [[$block findBTerm $port] getNet]
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
      set source [[$inst findITerm X] getNet]
      break
    }
  }

  # the enables, and the buffers that timing-driven placement put on them
  set bands {}
  set old {}
  set nets [list $source]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $pin} {
        dict lappend bands [pin_band $iterm] $iterm
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend old $inst
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }

  set ::tree_leaves {}
  set count 0
  dict for {band sinks} $bands {
    set level 0
    while {[llength $sinks] > 8} {
      incr level
      set master [expr {$level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
      set inputs {}
      foreach group [fanout_groups $sinks 8] {
        set sx 0
        set sy 0
        foreach iterm $group {
          lassign [$iterm getAvgXY] - x y
          incr sx $x
          incr sy $y
        }
        set n [llength $group]
        lappend inputs [tree_buffer "${port}_tree_$band\_${level}_[incr count]" $master \
          [expr {$sx / $n}] [expr {$sy / $n}] $group]
      }
      set sinks $inputs
    }
    if {$band ne "side"} {
      set sinks [list [tree_buffer "${port}_tree_$band\_root" sg13g2_buf_16 \
        [expr {$::side_west + 2 * $row_height}] [expr {[band_middle $band] - $row_height / 2}] $sinks]]
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $source
    }
    puts "scan: $port tree in band $band, $level levels"
  }

  # the placement's buffers are left without loads
  foreach inst $old {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  global_connect
  foreach inst $::tree_leaves {
    $inst setDoNotTouch 1
  }
  puts "scan: $port reaches [dict size $bands] bands through $count buffers,\
    [llength $::tree_leaves] of them leaves, [llength $old] buffers of placement removed"
}
