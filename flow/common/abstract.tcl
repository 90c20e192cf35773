source $::env(RCI_FLOW)/common/session.tcl

# one corner a session, because with several loaded every view takes the
# slow corner's clock to output
set corner $::env(CORNERS)
set views $::env(RCI_VIEWS)
set view $views/$::env(DESIGN_NAME)_$corner.lib
file mkdir $views

# a routed level is timed with its tree and its extracted wires, a placed
# one with ideal clocks
open_level $::env(RCI_ODB)
set ::rci_timing_views 1
if {[info exists ::env(RCI_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(RCI_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
if {[info exists ::env(RCI_SPEF)]} {
  read_spef $::env(RCI_SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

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
# views with the slew limit and the constants
set file [open $view w]
puts -nonewline $file $text
close $file
