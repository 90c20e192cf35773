source [file dirname [info script]]/liberty.tcl

# netlist and parasitics estimated from placement or global routing, for
# flat timing before the routed views exist
read_kit_liberty slow
read_db $::env(RCI_ODB)
# the flow's wire RC of this level at the slow corner
set ::env(DESIGN_NAME) [[ord::get_db_block] getName]
set ::env(RCI_FLOW) [file dirname [file dirname [file normalize [info script]]]]/flow
unset -nocomplain ::env(CORNERS)
source $::env(RCI_FLOW)/common/parasitics.tcl
write_verilog $::env(RCI_OUT).v
estimate_parasitics -$::env(RCI_ESTIMATE) -spef_file $::env(RCI_OUT).spef
