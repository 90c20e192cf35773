proc row_height {} {
  return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
}

# a placed clock buffer on the net given, driving a new clock net of its own
# name
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# clock pins of a macro that pre_cts.tcl took off the clock net
proc open_clock_pins {macro} {
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" && [string match *_CLK [[$iterm getMTerm] getName]]
      && ![string match *BIST* [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} {
    error "sram clock: [$macro getName] has no open clock pin"
  }
  return $pins
}

# clock arrival at an SRAM clock pin, midway between its early and late
# arrival as the checks on its address pin see them
proc sram_clock_arrival {macro pin corner} {
  set address [get_pins "[$macro getName]/[string map {CLK {ADDR[0]}} $pin]"]
  set times {}
  foreach side {max min} {
    set ends [find_timing_paths -to $address -path_delay $side -corner $corner]
    if {![llength $ends]} {
      error "sram clock: no $side path to [get_full_name $address] at $corner"
    }
    lappend times [sta::PathEnd_target_clk_delay [lindex $ends 0]]
  }
  return [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

# how far each SRAM clock pin runs ahead of the flip-flops' mean arrival
proc report_sram_skew {} {
  foreach corner $::env(CORNERS) {
    set flops [mean_clock_arrival clk $corner]
    foreach macro [[ord::get_db_block] getInsts] {
      if {![[$macro getMaster] isBlock]} continue
      foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![string match *_CLK $pin] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set sram [sram_clock_arrival $macro $pin $corner]
        puts [format "sram clock: %-6s %-18s %-6s %.3f ns, flip-flops %.3f ns, ahead by %.3f ns" \
          $corner [$macro getName] $pin $sram $flops [expr {$flops - $sram}]]
      }
    }
  }
}

# mean lead of the SRAM clock pins over the flip-flops at one corner
proc sram_lead {corner} {
  set flops [mean_clock_arrival clk $corner]
  set leads {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      lappend leads [expr {$flops - [sram_clock_arrival $macro [[$iterm getMTerm] getName] $corner]}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
}

# The net of the buffered tree whose late arrival lies nearest the time
# given, the root taken as 0. Clock gates and the branch named end the
# search, and a full net is passed over, because the tap adds a load.
proc clock_tap {root time branch} {
  set best $root
  set best_error [expr {abs($time)}]
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $branch || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      if {[llength [$output getITerms]] > 8} continue
      set error [expr {abs([get_property [get_pins "[$inst getName]/X"] arrival_max_rise] - $time)}]
      if {$error < $best_error} {
        set best $output
        set best_error $error
      }
    }
  }
  return $best
}
