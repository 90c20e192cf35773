# deliberate bad input for scripts/check_budgets.sh: the top's 4.3 ns on
# scan_en, as in rci_top, which the delay cell pushes past the tightened
# budget of u_bank2 in budgets_bank.toml
source /opt/signoff/sdc.tcl

create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_case_analysis 0 [get_ports scan_mode]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 1.0 [get_ports {host_valid rst_n}]
set_input_delay {*}$outside -min 0.1 [get_ports {host_valid rst_n}]
set_input_delay {*}$outside -max 4.3 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.5 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 1.0 [get_ports host_rsp*]
set_output_delay {*}$outside -min 0.0 [get_ports host_rsp*]
set_output_delay {*}$outside -max 4.3 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
