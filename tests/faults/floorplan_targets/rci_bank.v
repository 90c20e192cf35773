// deliberate bad input for scripts/floorplan_targets.tcl: one SRAM and one
// cell in a bank core, far below the utilization target
module rci_bank (clk);

    input clk;

    wire unused;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_tag0 ();
    sg13g2_buf_1 u_request (.A(clk), .X(unused));

endmodule
