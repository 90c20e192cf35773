source $::env(RCI_FLOW)/common/macros.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

# every pin is on the south edge at the east end, the inner corner once the
# bank is placed, with the clock nearest the corner. Neighbouring pins
# alternate between Metal2 and Metal4 one track apart, so each layer has a
# free track between its pins.
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend names [$bterm getName]
}
set order {clk rst_n}
foreach group {scan_* req_* rsp_*} {
  lappend order {*}[lsort -dictionary [lsearch -all -inline -glob $names $group]]
}
if {[llength $order] != [llength $names]} {
  error "pins.tcl places [llength $order] of the [llength $names] bank ports"
}

set pitch 0.48
set x [expr {[microns [$die xMax]] - 20 * $pitch}]
set y [microns [$die yMin]]
set index 0
foreach name $order {
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  set x [expr {$x - $pitch}]
  incr index
}
puts [format "bank pins from x = %.2f to %.2f um on the south edge" [expr {$x + $pitch}] \
  [expr {[microns [$die xMax]] - 20 * $pitch}]]
