create_clock -name clk -period 8.51 [get_ports clk]
set_max_transition 0.195 -clock_path [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
