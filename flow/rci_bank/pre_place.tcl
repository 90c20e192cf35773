source $::env(RCI_FLOW)/rci_bank/rows.tcl
block_channels

# an antenna cell under each input pin, fixed before the cells are placed
source $::env(RCI_FLOW)/common/repair.tcl
place_port_antennas {clk}
global_connect
