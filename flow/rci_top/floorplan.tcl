source $::env(RCI_FLOW)/common/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set west [microns [$core xMin]]
set south [microns [$core yMin]]
set east [microns [$core xMax]]
set north [microns [$core yMax]]

set bank [[find_macro u_bank0] getMaster]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set south_arm $::env(RCI_SOUTH_ARM)
set north_arm $::env(RCI_NORTH_ARM)
set band $::env(RCI_BAND)

# the outline is two banks and the south arm wide, two banks and the band
# high. Anything else means the configuration and the bank disagree.
set width [expr {2 * $bank_width + $south_arm}]
set height [expr {2 * $bank_height + $band}]
if {abs($width - ($east - $west)) > 1e-3 || abs($height - ($north - $south)) > 1e-3} {
  error [format "core is %.2f x %.2f um, the banks and arms need %.2f x %.2f um" \
    [expr {$east - $west}] [expr {$north - $south}] $width $height]
}

# banks sit in the quadrants with their pins and SRAM pin edges toward the
# centre. The north banks close up to the north arm around the same centre
# line as the south arm, which leaves a strip at each side of the die.
set centre [expr {$west + $bank_width + $south_arm / 2.0}]
set upper [expr {$south + $bank_height + $band}]
place_fixed [find_macro u_bank2] $west $south MX
place_fixed [find_macro u_bank3] [expr {$west + $bank_width + $south_arm}] $south R180
place_fixed [find_macro u_bank0] \
  [snap_up [expr {$centre - $north_arm / 2.0 - $bank_width}] $west $site_width] $upper R0
place_fixed [find_macro u_bank1] \
  [snap_down [expr {$centre + $north_arm / 2.0}] $west $site_width] $upper MY

# the north arm is a plain channel for wires, with no cells.
set arm_west [microns [[[find_macro u_bank0] getBBox] xMax]]
set arm_east [microns [[[find_macro u_bank1] getBBox] xMin]]
create_blockage -region [list $arm_west $upper $arm_east $north]
puts [format "north arm %.2f um, south arm %.2f um, band %.2f um, strips of %.2f um" \
  [expr {$arm_east - $arm_west}] $south_arm $band [expr {($south_arm - ($arm_east - $arm_west)) / 2}]]

# the count-min SRAMs end the two horizontal arms, against the north banks,
# with their pin edges down toward the logic of the band.
foreach {name x} [list u_cm0 $west u_cm1 $east] {
  set inst [find_macro $name]
  set master [$inst getMaster]
  set sram_width [microns [$master getWidth]]
  set y [snap_down [expr {$upper - [microns [$master getHeight]]}] $south $row_height]
  if {$x == $east} {
    set x [snap_down [expr {$east - $sram_width}] $west $site_width]
  }
  place_fixed $inst $x $y R0
}

# Every net between the south pins, the south arm and the hub passes the
# top of the south arm, and global routing overflowed there with the arm
# filled to the placement density. The arm is held to a lower density for
# global placement only. place.tcl removes the blockage again, because the
# detailed placer takes any blockage as a full one.
set arm_west [microns [[[find_macro u_bank2] getBBox] xMax]]
set arm_east [microns [[[find_macro u_bank3] getBBox] xMin]]
set arm_north [microns [[[find_macro u_bank2] getBBox] yMax]]
create_blockage -region [list $arm_west $south $arm_east $arm_north] -max_density $::env(RCI_SOUTH_ARM_DENSITY)
