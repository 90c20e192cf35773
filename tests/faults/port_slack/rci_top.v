// deliberate bad input for scripts/port_slack.tcl: a netlist without the
// extraction that should come with it
module rci_top (clk);
  input clk;
endmodule
