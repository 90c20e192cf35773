# deliberate bad input for scripts/clock_slew.tcl: a clock-path limit of
# 20 ps, which the unbuffered leaf net of clock_slew_case.v cannot meet
create_clock -name clk -period 40.0 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_load 0.010 [get_ports q*]
set_max_transition -clock_path 0.02 [get_clocks clk]
