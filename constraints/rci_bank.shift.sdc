source /opt/signoff/sdc.tcl

# clk, scan shift from the tester
create_clock -name clk -period 40.0 [get_ports clk]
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

# the shift mode is defined by both test controls high: every flip-flop
# takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# the top's 16 ns of tester timing and its wiring on every port, and
# scan_in from the lockup latch that opens half a period after the edge
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 22.0 $inputs
set_input_delay {*}$outside -min -0.2 $inputs
set_output_delay {*}$outside -max 18.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
