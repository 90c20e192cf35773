source $::env(RCI_FLOW)/rci_bank/rows.tcl
block_channels
