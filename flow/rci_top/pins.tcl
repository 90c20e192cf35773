source $::env(RCI_FLOW)/common/macros.tcl

set block [ord::get_db_block]
set ::die [$block getDieArea]
set core [$block getCoreArea]

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend names [$bterm getName]
  }
  set found {}
  foreach pattern $patterns {
    lappend found {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  }
  return $found
}

# a row of pins centred on a point of one edge, one track apart, alternating
# between two layers so that each layer has a free track between its pins.
proc pin_row {names layers pitch edge middle} {
  set first [expr {$middle - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    set layer [lindex $layers [expr {$index % 2}]]
    switch $edge {
      south { set location [list $along [microns [$::die yMin]]] }
      east { set location [list [microns [$::die xMax]] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return [list $first [expr {$first + ($index - 1) * $pitch}]]
}

# south edge: AHB-Lite, clock, reset and scan, then the host port, centred on
# the south arm, which carries them to the hub.
set bank_width [microns [[[ord::get_db] findMaster rci_bank] getWidth]]
set arm_centre [expr {[microns [$core xMin]] + $bank_width + $::env(RCI_SOUTH_ARM) / 2.0}]
set south [ports {ahb_* clk rst_n scan_* host_*}]
lassign [pin_row $south {Metal2 Metal4} 0.48 south $arm_centre] from to
puts [format "%d south pins from x = %.2f to %.2f um" [llength $south] $from $to]

# east edge: write path and promotion, centred on the lower half of the band
# below u_cm1.
set bank_height [microns [[[ord::get_db] findMaster rci_bank] getHeight]]
set band_middle [expr {[microns [$core yMin]] + $bank_height + $::env(RCI_BAND) / 4.0}]
set east [ports {wr_* prom_*}]
lassign [pin_row $east {Metal3 Metal5} 0.42 east $band_middle] from to
puts [format "%d east pins from y = %.2f to %.2f um" [llength $east] $from $to]

set placed [expr {[llength $south] + [llength $east]}]
set total [llength [ports *]]
if {$placed != $total} {
  error "pins.tcl places $placed of the $total top ports"
}
