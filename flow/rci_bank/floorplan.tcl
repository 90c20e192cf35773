source $::env(RCI_FLOW)/common/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_west [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]

# the SRAMs are stacked from the pin side upward with their pin edges
# south. Each sits on a channel that holds its read registers, and all are
# aligned on the east side, where the side column joins the rows.
set rows {}
set widest 0
foreach name $::env(RCI_ROWS) {
  set inst [find_macro $name]
  lappend rows $inst
  set widest [expr {max($widest, [microns [[$inst getMaster] getWidth]])}]
}
set east [expr {$core_west + $widest}]

set y [expr {$core_south + $::env(RCI_STRIP)}]
foreach inst $rows {
  set master [$inst getMaster]
  set y [snap_up [expr {$y + $::env(RCI_CHANNEL)}] $core_south $row_height]
  set x [snap_down [expr {$east - [microns [$master getWidth]]}] $core_west $site_width]
  place_fixed $inst $x $y R0
  set y [expr {$y + [microns [$master getHeight]]}]
}

if {$y > $core_north + 1e-3} {
  error [format "SRAM rows end at %.2f um, above the core edge at %.2f um" $y $core_north]
}
puts [format "side column %.2f um wide, %.2f um left above the rows" \
  [expr {[microns [$core xMax]] - $east}] [expr {$core_north - $y}]]
