source /opt/signoff/sdc.tcl

# clk, the fabric clock, which is also HCLK
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Clock pins must stay within 150 ps at typical. The flow repairs at the
# slow corner, where the tree buffers' output slew is 1.53 to 1.64 times
# the typical one, so this limit is 150 ps times 1.53 less 15%.
set_max_transition 0.195 -clock_path [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_mode is held low whenever the fabric clock runs, so the reset bypass,
# the clock gate test enables and the SRAM disable are left out of the
# functional mode.
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
# the top's timing views leave out the clock driver, because
# write_timing_model would add its delay to every arc of the view. Their
# setup arcs are timed at the largest input slew that the views allow.
if {[info exists ::rci_view_input_slew]} {
  set_input_transition $::rci_view_input_slew [all_inputs -no_clocks]
} elseif {[info exists ::rci_timing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [get_ports {host_cmd_ready host_rsp_*}]
set_load 0.020 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp wr_evt_ready prom_cmd_valid prom_cmd_data* scan_out*}]

set outside [at_mean_arrival clk]

# host port, abutting command processor
set host_inputs [get_ports {host_cmd_valid host_cmd_data*}]
set host_outputs [get_ports {host_cmd_ready host_rsp_*}]
set_input_delay {*}$outside -max 3.4 $host_inputs
set_input_delay {*}$outside -min 0.1 $host_inputs
set_output_delay {*}$outside -max 3.4 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# promotion commands and completions, data mover
set prom_inputs [get_ports {prom_cmd_ready prom_cpl_*}]
set prom_outputs [get_ports {prom_cmd_valid prom_cmd_data*}]
set_input_delay {*}$outside -max 3.8 $prom_inputs
set_input_delay {*}$outside -min 0.1 $prom_inputs
set_output_delay {*}$outside -max 3.8 $prom_outputs
set_output_delay {*}$outside -min 0.0 $prom_outputs

# AHB-Lite register slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$outside -max 4.3 $ahb_inputs
set_input_delay {*}$outside -min 0.1 $ahb_inputs
set_output_delay {*}$outside -max 4.3 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# write-path events, across the die
set_input_delay {*}$outside -max 4.6 [get_ports {wr_evt_valid wr_evt_data*}]
set_input_delay {*}$outside -min 0.1 [get_ports {wr_evt_valid wr_evt_data*}]
set_output_delay {*}$outside -max 4.6 [get_ports wr_evt_ready]
set_output_delay {*}$outside -min 0.0 [get_ports wr_evt_ready]

# scan ports while the fabric clock runs
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max 4.3 $scan_inputs
set_input_delay {*}$outside -min 0.1 $scan_inputs
set_output_delay {*}$outside -max 4.3 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# rst_n is asserted asynchronously and reaches only the two stages of the
# reset synchronizer here. The bound keeps its arrival within one period of
# the pin, and hold does not apply to an asynchronous assertion.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.51
set_false_path -hold -from [get_ports rst_n]
