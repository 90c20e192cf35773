source $::env(RCI_FLOW)/rci_bank/rows.tcl
buffer_crossing_nets
