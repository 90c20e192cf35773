proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# scan enables left open by scan_replace
proc connect_scan_enable {port} {
  set net [port_net $port]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] ne "NULL"} continue
    $enable connect $net
    incr count
  }
  puts "scan: $count flip-flops on $port"
}

proc unstitched_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set data [$inst findITerm SCD]
    if {$data ne "NULL" && [$data getNet] eq "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

set ::scan_nets 0

# the net on an output pin, made when the pin has none. Names skip those
# that an earlier session made.
proc output_net {inst pin} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    while {[$block findNet "scan_net_[incr ::scan_nets]"] ne "NULL"} {}
    set net [odb::dbNet_create $block "scan_net_$::scan_nets"]
    $iterm connect $net
  }
  return $net
}

proc place_near_pin {inst port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# port buffer, as every other port has
proc port_buffer {name port} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  place_near_pin $inst $port
  return $inst
}

# the RTL ties the scan outputs low until the chains exist. The tie and any
# port buffer behind it go.
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
      error "scan: [$net getName] is driven by $master, not by a constant"
    }
    set input [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$upstream ne "NULL" && [llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
      remove_driver $upstream
      odb::dbNet_destroy $upstream
    }
  }
}

# chains are stitched by location: the flip-flops are walked in bands of two
# rows from the south edge, alternately east to west and west to east, and
# the walk is cut into one chain per scan input, equal within one flip-flop.
proc stitch_chains {inputs outputs} {
  set block [ord::get_db_block]
  set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set south [[$block getCoreArea] yMin]
  set keyed {}
  foreach inst [unstitched_flops] {
    lassign [$inst getLocation] x y
    set row [expr {($y - $south) / $band}]
    set along [expr {$row % 2 ? $x : 100000000 - $x}]
    lappend keyed [list [expr {$row * 100000000 + $along}] $inst]
  }
  set walk {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend walk [lindex $item 1]
  }

  set chains [llength $inputs]
  set total [llength $walk]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set in_port [lindex $inputs $chain]
    set out_port [lindex $outputs $chain]

    set buffer [port_buffer "scan_in_buffer_$chain" $in_port]
    [$buffer findITerm A] connect [port_net $in_port]
    set previous [output_net $buffer X]
    foreach inst [lrange $walk $first $last] {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }

    set out_net [port_net $out_port]
    remove_driver $out_net
    set buffer [port_buffer "scan_out_buffer_$chain" $out_port]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    puts "scan: chain $chain from $in_port to $out_port, [expr {$last - $first + 1}] flip-flops"
  }
}
