source /opt/signoff/sdc.tcl

# clk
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

# scan_mode is held low whenever the fabric clock runs, so the clock gate
# test enables and the SRAM disable are left out of the functional mode.
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
# the bank's timing views leave out the clock driver, because
# write_timing_model would add its delay to every arc of the view. Their
# setup arcs are timed at the largest input slew that the views allow.
if {[info exists ::rci_view_input_slew]} {
  set_input_transition $::rci_view_input_slew [all_inputs -no_clocks]
} elseif {[info exists ::rci_timing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

set outside [at_mean_arrival clk]

# crossbar hop, from the crossbar output register at the hub to the request
# register at the bank pins, and from the response registers back. The
# bank's registers are clocked after the hub's, so a request can arrive
# before the bank's mean clock: 0.025 ns before it at the fast corner on
# the top of signoff-04.
set requests [get_ports {req_valid req_op* req_admit req_refuse req_bucket* req_tag* req_mask*
  req_id* req_entry* req_gen* req_error}]
set_input_delay {*}$outside -max 2.0 $requests
set_input_delay {*}$outside -min -0.2 $requests
set_output_delay {*}$outside -max 3.0 [get_ports rsp_*]
set_output_delay {*}$outside -min 0.0 [get_ports rsp_*]

# INIT_HEAT from the register slave in the south arm, across half the die.
# The slave's registers are clocked before the bank's, so at the fast
# corner the value can reach the bank close to the bank's mean clock: 0.076
# ns after it at u_bank3 on the top of signoff-07. The minimum is that of
# the requests.
set_input_delay {*}$outside -max 3.5 [get_ports req_init_heat*]
set_input_delay {*}$outside -min -0.2 [get_ports req_init_heat*]

# reset from the synchronizer at the top
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]

# scan controls come from the top's south edge with the top's own 4.3 ns
# budget, and scan_in from a lockup latch at the bank corner that opens
# half a period after the clock edge. scan_out runs to the top's south
# edge, again with 4.3 ns outside.
set_input_delay {*}$outside -max 5.6 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max 5.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.1 [get_ports scan_in*]
set_output_delay {*}$outside -max 6.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
