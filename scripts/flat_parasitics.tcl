source [file dirname [info script]]/liberty.tcl

# netlist and parasitics estimated from placement or global routing, for
# flat timing before the routed views exist
read_kit_liberty slow
read_db $::env(RCI_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
write_verilog $::env(RCI_OUT).v
estimate_parasitics -$::env(RCI_ESTIMATE) -spef_file $::env(RCI_OUT).spef
