source $::env(RCI_FLOW)/common/session.tcl

# one corner a session, because with several loaded every view takes the
# slow corner's clock to output
set corner $::env(CORNERS)
set views $::env(RCI_VIEWS)
set view $views/$::env(DESIGN_NAME)_$corner.lib
set input_slew $::env(RCI_VIEW_INPUT_SLEW)
file mkdir $views

# a routed level is timed with its tree and its extracted wires, a placed
# one with ideal clocks
open_level $::env(RCI_ODB)
set ::rci_timing_views 1
if {[info exists ::env(RCI_SPEF)]} {
  set ::clock_tree_built 1
}

proc read_constraints {} {
  read_sdc $::env(RCI_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
  if {[info exists ::env(RCI_SPEF)]} {
    read_spef $::env(RCI_SPEF)
  } else {
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
}

# write_timing_model leaves the level's derates out of its setup and hold
# arcs, and the parent does not derate a timing check. Each arc is
# therefore timed here with the derates, as the check from the pin to the
# worst register behind it, and written over the model's value. Setup
# arcs are timed at the input slew limit that the view gives every input,
# hold arcs at the driver of the SDC.
proc port_arrival {port transition side} {
  set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
  set found ""
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [[$paths next] arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc port_checks {side} {
  set period [sta::time_sta_ui [[sta::find_clock clk] period]]
  set checks {}
  foreach port [all_inputs -no_clocks] {
    foreach transition {rise fall} {
      set worst ""
      foreach path_end [find_timing_paths -${transition}_from $port -path_delay $side \
          -group_path_count 100 -endpoint_path_count 1] {
        if {![$path_end is_check]} continue
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} continue
      set arrival [port_arrival $port $transition $side]
      if {$side eq "max"} {
        set value [expr {$period - $worst - $arrival}]
      } else {
        set value [expr {$arrival - $worst}]
      }
      dict set checks [get_full_name $port] $transition [format %.5f $value]
    }
  }
  return $checks
}

set ::rci_view_input_slew $input_slew
read_constraints
set setup_checks [port_checks max]
unset ::rci_view_input_slew
read_constraints
set hold_checks [port_checks min]

# The view's arcs carry the level's own clock tree. Its mean arrival at the
# registers is written beside the view, so that the next level can clock
# the block that much ahead of its own registers.
if {[info exists ::env(RCI_SPEF)]} {
  set file [open $views/$::env(DESIGN_NAME)_$corner.latency w]
  puts $file [format %.3f [mean_clock_arrival clk]]
  close $file
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

# outputs that the level ties off get their value in the view. Without it
# they have no arc, and the next level's flip-flop behind them reads as
# unconstrained.
proc constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tielo"} { return 0 }
    if {$master eq "sg13g2_tiehi"} { return 1 }
    if {[string match sg13g2_buf_* $master]} {
      return [constant_driver [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

# views as written
set file [open $view]
set text [read $file]
close $file

# input pins get the kit's default slew limit, which the input buffers
# behind them have, so that the next level buffers long nets to them.
set file [open [lindex $::env([string toupper $corner]_LIB_FILES) 0]]
regexp {default_max_transition\s*:\s*([0-9.]+)} [read $file] -> limit
close $file
set header "library ($::env(DESIGN_NAME)_$corner) \{"
set text [string map [list $header "$header\n  default_max_transition : $limit;"] $text]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set value [constant_driver [$bterm getNet]]
  if {$value eq ""} continue
  set pin "pin(\"[$bterm getName]\") \{\n      direction : output;"
  if {[string first $pin $text] < 0} {
    error "abstract: no output [$bterm getName] in $view"
  }
  set text [string map [list $pin "$pin\n      function : \"$value\";"] $text]
  puts "abstract: [$bterm getName] is tied to $value"
}

# each input's slew limit and its derated checks
proc derated_group {group name} {
  set lines {}
  set type ""
  set edge ""
  foreach line [split $group "\n"] {
    regexp {timing_type : (\w+);} $line -> type
    if {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
      if {$template ne "scalar"} {
        error "abstract: $name has a constraint table ($template)"
      }
    } elseif {$edge ne "" && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
      if {[regexp {^(setup|recovery)_} $type]} {
        set checks $::setup_checks
      } elseif {[regexp {^(hold|removal)_} $type]} {
        set checks $::hold_checks
      } else {
        error "abstract: $name has a constraint of type $type"
      }
      if {[dict exists $checks $name $edge]} {
        set line "${indent}values(\"[dict get $checks $name $edge]\");"
      } else {
        puts "abstract: $name keeps the model's $type arc on its $edge, since no timing check\
          starts there"
      }
      set edge ""
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    error "abstract: no input $name in $view"
  }
  set depth 0
  for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
    set char [string index $text $end]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}" && [incr depth -1] == 0} {
      break
    }
  }
  set group [derated_group [string range $text $start $end] $name]
  if {![regsub {direction : input;} $group "direction : input;\n      max_transition : $input_slew;" group]} {
    error "abstract: $name is no input in $view"
  }
  set text [string replace $text $start $end $group]
}
puts "abstract: [dict size $setup_checks] inputs with setup checks, [dict size $hold_checks] with hold\
  checks, every input limited to $input_slew ns"

# views with the slew limit and the constants
set file [open $view w]
puts -nonewline $file $text
close $file
