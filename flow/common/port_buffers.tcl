# an input under case analysis
# buffer_ports skips an input under case analysis, so such a port gets its
# buffer here, and its fanout tree is built with the case lifted, since a
# constant net shows repair_design no slew or fanout to mend.
proc buffer_case_port {name value cell} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  insert_buffer -net $name -buffer_cell $cell -buffer_name ${name}_input \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  unset_case_analysis [get_ports $name]
  estimate_parasitics -placement
  repair_design
  set_case_analysis $value [get_ports $name]
}

# clock nets over the fanout limit
# The tree builder drives up to 16 branch buffers from one root, against
# the library's fanout limit of 8. Each such net is split into groups by x,
# each behind a new buffer of the driver's type, so that every sink of the
# net gains the same stage.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > $limit + 1} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads [list [[$iterm getBBox] xMin] $iterm]
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} continue
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    set master [[$driver getInst] getMaster]
    set group 0
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set members [lrange $loads $first [expr {$first + $size - 1}]]
      set x 0
      set y 0
      foreach load $members {
        set box [[lindex $load 1] getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
      }
      set name "[$net getName]_split_$group"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block $name]
      $branch setSigType CLOCK
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach load $members {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $branch
      }
      incr group
    }
    puts "clock fanout: [$net getName] split into $groups groups"
  }
  global_connect
}
