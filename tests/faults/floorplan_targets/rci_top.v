// deliberate bad input for scripts/floorplan_targets.tcl: four banks and three
// cells, placed by floorplan_targets.tcl
module rci_top (clk);

    input clk;

    wire unused;

    rci_bank u_bank0 ();
    rci_bank u_bank1 ();
    rci_bank u_bank2 ();
    rci_bank u_bank3 ();
    sg13g2_buf_1 u_hub (.A(clk), .X(unused));
    sg13g2_buf_1 u_west (.A(clk), .X(unused));
    sg13g2_buf_1 u_east (.A(clk), .X(unused));

endmodule
