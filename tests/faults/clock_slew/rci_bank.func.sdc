# deliberate bad input for scripts/clock_slew.tcl: the bank's functional
# constraints with a clock-path transition limit of 0.1 ns, read from the
# project's root
source constraints/rci_bank.func.sdc
set_max_transition -clock_path 0.1 [get_clocks clk]
