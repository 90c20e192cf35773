module rci_top (clk, d, q);

    input  clk;
    input  d;
    output q;

    wire clk_flops;
    wire clk_banks;
    wire clk_srams;
    wire stage;

    sg13g2_buf_8 clock_flops (.A(clk), .X(clk_flops));
    sg13g2_buf_8 clock_banks (.A(clk), .X(clk_banks));
    sg13g2_buf_4 clock_srams (.A(clk), .X(clk_srams));
    sg13g2_dfrbpq_1 flop_0 (.CLK(clk_flops), .D(d), .RESET_B(1'b1), .Q(stage));
    sg13g2_dfrbpq_1 flop_1 (.CLK(clk_flops), .D(stage), .RESET_B(1'b1), .Q(q));

    RM_IHPSG13_2P_512x32_c2_bm_bist \u_admission.u_cm0.u_macro  (.A_CLK(clk_srams), .B_CLK(clk_srams));
    RM_IHPSG13_2P_512x32_c2_bm_bist \u_admission.u_cm1.u_macro  (.A_CLK(clk_srams), .B_CLK(clk_srams));

    rci_bank u_bank0 (.clk(clk_banks), .d(stage), .q());
    rci_bank u_bank1 (.clk(clk_banks), .d(stage), .q());
    rci_bank u_bank2 (.clk(clk_banks), .d(stage), .q());
    // the bad input: u_bank3's clock pin is tied low, so no clock reaches its registers
    rci_bank u_bank3 (.clk(1'b0), .d(stage), .q());

endmodule
