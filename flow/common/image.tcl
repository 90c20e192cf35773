read_db $::env(RCI_ODB)

# cells are drawn only while a row is at least a pixel high, which sets
# the coarsest scale. The nets are left out to keep the picture small.
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set scale [expr {min($height / 450.0, 3.5)}]
save_image -resolution $scale -display_option {Nets/* false} $::env(RCI_IMAGE)
