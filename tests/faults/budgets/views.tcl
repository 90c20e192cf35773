# timing views of budgets_bank, one corner a session, written as the flow
# writes the bank's: no driver on the clock, a buf_4 on every other input
set root [file normalize [file join [file dirname [info script]] ../../..]]
set corner $::env(RCI_CORNER)
source $root/scripts/liberty.tcl
read_kit_liberty $corner
read_verilog $root/tests/faults/budgets/budgets_bank.v
link_design budgets_bank

create_clock -name clk -period 8.51 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

file mkdir $::env(RCI_VIEWS)
write_timing_model -library_name budgets_bank_$corner -cell_name budgets_bank \
  $::env(RCI_VIEWS)/budgets_bank_$corner.lib
