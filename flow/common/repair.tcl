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

# A new clock buffer at x, y (microns) that takes the loads given. With the
# placement's estimates the database is edited directly, because
# insert_buffer then stops with EST-0104. Under the incremental global
# router it is the other way round, so there insert_buffer serves.
proc clock_insert {name master x y loads} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set name [regsub -all {[^A-Za-z0-9_]+} $name _]
  if {$::clock_estimate ne ""} {
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [[lindex $loads 0] getNet]
    set net [odb::dbNet_create $block $name]
    [$inst findITerm X] connect $net
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
  } else {
    set pins [lmap load $loads {sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]}]
    set inst [sta::sta_to_db_inst [insert_buffer -load_pins $pins -buffer_cell $master \
      -buffer_name $name -location [list $x $y]]]
    set net [[$inst findITerm X] getNet]
  }
  $net setSigType CLOCK
  return [$inst getName]
}

# The largest buffer still over the limit keeps its nearer loads, and a
# new one halfway to the centre of the farther half drives the rest.
proc split_clock_loads {name output round} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[[ord::get_db_block] findInst $name] getLocation] x0 y0
  set keyed {}
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] - x y
    lappend keyed [list [expr {abs($x - $x0) + abs($y - $y0)}] $load $x $y]
  }
  set far [lrange [lsort -integer -decreasing -index 0 $keyed] 0 [expr {([llength $keyed] - 1) / 2}]]
  set loads {}
  set sx 0
  set sy 0
  foreach item $far {
    lassign $item - load x y
    lappend loads $load
    incr sx $x
    incr sy $y
  }
  set buffer [clock_insert ${name}_split_$round sg13g2_buf_16 \
    [expr {($x0 + $sx / [llength $far]) / 2.0 / $dbu}] [expr {($y0 + $sy / [llength $far]) / 2.0 / $dbu}] $loads]
  puts "clock slew: $buffer takes [llength $far] of the [llength $keyed] loads of $name"
  return $buffer
}

# A clock gate, which comes in one size, or the clock port gets a buffer
# beside it that takes all of its loads.
proc buffer_clock_driver {name net x y master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  set buffer [clock_insert ${name}_clock_buffer $master [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $loads]
  puts "clock slew: $buffer drives the loads of $name"
}

proc repair_clock_slew {estimate} {
  set ::clock_estimate $estimate
  set block [ord::get_db_block]
  set limit [clock_path_limit]
  set families {
    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
  }
  # A driver gets one new buffer in a call at most: without an estimator
  # the old net keeps the extraction's wire until it is routed again.
  set buffered {}
  set rounds [expr {$estimate eq "" ? 6 : 3}]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$estimate ne ""} {
      estimate_parasitics $estimate
    }

    # drivers of clock pins over the limit, the clock ports among them
    set drivers {}
    foreach inst [$block getInsts] {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set pin [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]
        if {$pin ne "NULL" && [sta::is_clock $pin]} {
          lappend drivers [list [$inst getName] $output]
        }
      }
    }
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend drivers [list [get_full_name $source] port]
      }
    }
    set over {}
    set wired {}
    set worst 0.0
    set worst_pin ""
    foreach driver $drivers {
      lassign $driver name output
      set net [expr {$output eq "port" ? [[$block findBTerm $name] getNet] : [$output getNet]}]
      set net_worst 0.0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set slew [get_property [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [[$load getInst] getName]/[[$load getMTerm] getName]
        }
        if {$slew > $net_worst} {
          set net_worst $slew
        }
        if {$slew > $limit} {
          dict set over $name $output
        }
      }
      # A net whose far pin gains more than half the limit over the
      # driver's own output slew is limited by its wire, which a larger
      # driver does not shorten (run signoff-07: a clock gate pin 0.251 ns
      # behind an sg13g2_buf_8, 0.233 ns behind the sg13g2_buf_16 that
      # replaced it). Such a net gets a repeater halfway to its far loads.
      if {$output ne "port" && [dict exists $over $name]} {
        set own [get_property [sta::find_pin $name/[[$output getMTerm] getName]] slew_max]
        if {$net_worst - $own > 0.5 * $limit} {
          dict set wired $name 1
        }
      }
    }
    puts [format "clock slew: round %d, %d drivers over %.3f ns, worst pin %.3f ns (%s)" \
      $round [dict size $over] $limit $worst $worst_pin]

    set resized 0
    dict for {name output} $over {
      if {$estimate eq "" && [dict exists $buffered $name]} continue
      if {$output eq "port"} {
        dict set buffered $name 1
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        buffer_clock_driver $name [[$block findBTerm $name] getNet] [$box xMin] [$box yMin] sg13g2_buf_16
        incr resized
        continue
      }
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set index -1
      foreach family $families {
        set index [lsearch -exact $family $master]
        if {$index >= 0} break
      }
      if {[dict exists $wired $name]} {
        set single [expr {[llength [[$output getNet] getITerms]] < 3}]
        if {$single && [dict exists $buffered $name]} continue
        set buffer [split_clock_loads $name $output $round]
        dict set buffered $name 1
        dict set buffered $buffer 1
      } elseif {$index < 0} {
        lassign [$inst getLocation] x y
        buffer_clock_driver $name [$output getNet] $x $y sg13g2_buf_4
        dict set buffered $name 1
      } elseif {$index == [llength $family] - 1} {
        # A single load gets one repeater halfway, and the repeater none:
        # the placement's estimates of an edited net were seen to stay as
        # they were, and a chain of five repeaters grew to one flip-flop.
        set single [expr {[llength [[$output getNet] getITerms]] < 3}]
        if {$single && [dict exists $buffered $name]} continue
        set buffer [split_clock_loads $name $output $round]
        if {$single || $estimate eq ""} {
          dict set buffered $name 1
          dict set buffered $buffer 1
        }
      } else {
        replace_cell [get_cells $name] [lindex $family [expr {$index + 1}]]
      }
      incr resized
    }
    if {!$resized} break
  }
  global_connect
}

# OpenROAD's antenna check counts the metal that the router draws, but not
# the metal behind a macro's pin, which the SRAMs' LEF gives per input pin
# as ANTENNAMAXAREACAR: up to 70.2 on RM_IHPSG13_1P_512x64_c2_bm_bist and
# 82.4 on RM_IHPSG13_2P_512x32_c2_bm_bist, against the cumulative limit of
# 200. The stricter antenna deck read 259.3 on the bank's net into
# u_tag1's A_ADDR[5], where OpenROAD read 188.7 (runs signoff-07). Diodes
# are therefore placed after global routing with a margin of 42% on the
# router's estimate. That margin does not bound a routed net: on the routed
# database of run bank-route-11 repair_antennas with it placed nothing
# while the deck read 222.6 on an SRAM input. The ECO step therefore adds
# the SRAM pin's own share to OpenROAD's ratio and places a diode beside
# each SRAM input above 90% of the limit (eco_macro_pin_antennas in
# flow/common/eco.tcl).
proc antenna_margin {} {
  return 42
}

proc antenna_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

# Each input port gets an antenna cell under its pin, so that the parent's
# wire, which reaches the gates only through the pin, meets a diode below
# or at the pin's layer. The cells were first put beside each port's gates.
# In the crowded corner under the pins the legalizer moved all 91 of them
# 30 to 170 um away, and the router joined them through Metal5: the
# stricter antenna deck read 369.2 on Metal4 on req_bucket[5] of u_bank3 in
# the top's GDS (runs signoff-09), whose gate saw the parent's Metal4 with
# no diode below Metal5. Fixing the cells before global placement moved
# the whole placement, and global routing then read -0.494 ns of setup
# against +0.053 ns. So the cells are placed before global routing, one per
# input port, each at the site within eight rows and 29 um of its pin
# where distance plus three times the width of placed cells that it covers
# is least, and fixed there, so that the legalizer moves the covered cells
# instead.
proc port_antenna_name {port} {
  return "port_antenna_[string map {[ _ ] {}} $port]"
}

# inputs that get a cell: signal ports but the clock
proc antenna_ports {clocks} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clocks} continue
    lappend ports $bterm
  }
  return $ports
}

proc place_port_antennas {clocks} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set reach [ord::microns_to_dbu 29.0]
  set ports [antenna_ports $clocks]

  # rows near the pins, and the cells on them: fixed ones are never
  # covered, placed ones are covered at a cost
  set pins {}
  foreach bterm $ports {
    set box [$bterm getBBox]
    lappend pins [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set near 0
    foreach pin $pins {
      lassign $pin - px py
      if {abs([$box yMin] + [$box dy] / 2 - $py) <= 8 * [$box dy] && [$box xMin] <= $px + $reach \
        && [$box xMax] >= $px - $reach} {
        set near 1
        break
      }
    }
    if {$near} {
      lappend rows $row
    }
  }
  set fixed {}
  set placed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set span [list [$box xMin] [$box xMax]]
    if {[$inst isFixed]} {
      dict lappend fixed [$box yMin] $span
    } elseif {[$inst isPlaced]} {
      dict lappend placed [$box yMin] $span
    }
  }

  set count 0
  set far 0
  set covered 0
  foreach pin $pins {
    lassign $pin bterm px py
    set name [port_antenna_name [$bterm getName]]
    if {[$block findInst $name] ne "NULL"} {
      error "antenna: two input ports map to the cell $name"
    }
    set best {}
    foreach row $rows {
      set box [$row getBBox]
      if {abs([$box yMin] + [$box dy] / 2 - $py) > 8 * [$box dy]} continue
      set site [[$row getSite] getWidth]
      set x0 [$box xMin]
      set y [$box yMin]
      set hard {}
      if {[dict exists $fixed $y]} {
        foreach span [dict get $fixed $y] {
          if {[lindex $span 1] > $px - $reach - $width && [lindex $span 0] < $px + $reach + $width} {
            lappend hard $span
          }
        }
      }
      set soft {}
      if {[dict exists $placed $y]} {
        foreach span [dict get $placed $y] {
          if {[lindex $span 1] > $px - $reach - $width && [lindex $span 0] < $px + $reach + $width} {
            lappend soft $span
          }
        }
      }
      set start [expr {$x0 + (($px - $width / 2 - $x0) / $site) * $site}]
      set steps [expr {$reach / $site}]
      for {set x [expr {$start - $steps * $site}]} {$x <= $start + $steps * $site} {incr x $site} {
        if {$x < $x0 || $x + $width > [$box xMax]} continue
        set free 1
        foreach span $hard {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set overlap 0
        foreach span $soft {
          set lo [expr {max($x, [lindex $span 0])}]
          set hi [expr {min($x + $width, [lindex $span 1])}]
          if {$hi > $lo} {
            incr overlap [expr {$hi - $lo}]
          }
        }
        set distance [expr {abs($x + $width / 2 - $px) + abs($y + [$box dy] / 2 - $py)}]
        set cost [expr {$distance + 3 * $overlap}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y [$row getOrient] $distance $overlap]
        }
      }
    }
    if {$best eq ""} {
      error "antenna: no free site within reach of the pin of [$bterm getName]"
    }
    lassign $best cost x y orient distance overlap
    set diode [odb::dbInst_create $block $master $name]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus FIRM
    dict lappend fixed $y [list $x [expr {$x + $width}]]
    set far [expr {max($far, $distance)}]
    incr covered $overlap
    incr count
  }
  puts [format "antenna: %d cells under the input pins, the farthest %.2f um from its pin,\
    covering %.2f um of placed cells" $count [ord::dbu_to_microns $far] [ord::dbu_to_microns $covered]]
  return $count
}

# joins each input port's cell to the port's net, which the port buffers
# and repairs have changed since placement
proc protect_input_ports {clocks} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [antenna_ports $clocks] {
    set net [$bterm getNet]
    set diode [$block findInst [port_antenna_name [$bterm getName]]]
    if {$net eq "NULL" || $diode eq "NULL"} {
      error "antenna: input port [$bterm getName] has no net or no antenna cell"
    }
    [$diode findITerm A] connect $net
    incr count
  }
  foreach inst [$block getInsts] {
    if {[string match port_antenna_* [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
      error "antenna: [$inst getName] is joined to no port"
    }
  }
  puts "antenna: $count input ports joined to the cells under their pins"
  return $count
}
