source $::env(RCI_FLOW)/common/session.tcl
source $::env(RCI_FLOW)/common/clock.tcl
source /opt/signoff/sdc.tcl

# SRAM clock lead of the routed bank, with the flow's extraction
open_level $::env(RCI_ROOT)/build/rci_bank/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(RCI_ROOT)/constraints/rci_bank.func.sdc
read_spef $::env(RCI_ROOT)/build/rci_bank/6_final.spef
report_sram_skew
