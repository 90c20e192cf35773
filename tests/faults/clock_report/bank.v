module rci_bank (clk, d, q);

    input  clk;
    input  d;
    output q;

    wire clk_flops;
    wire clk_srams;
    wire stage;

    sg13g2_buf_8 clock_flops (.A(clk), .X(clk_flops));
    sg13g2_buf_4 clock_srams (.A(clk), .X(clk_srams));
    sg13g2_dfrbpq_1 flop_0 (.CLK(clk_flops), .D(d), .RESET_B(1'b1), .Q(stage));
    sg13g2_dfrbpq_1 flop_1 (.CLK(clk_flops), .D(stage), .RESET_B(1'b1), .Q(q));

    RM_IHPSG13_1P_512x64_c2_bm_bist \u_tag0.u_macro  (.A_CLK(clk_srams));
    RM_IHPSG13_1P_512x64_c2_bm_bist \u_tag1.u_macro  (.A_CLK(clk_srams));
    RM_IHPSG13_1P_512x64_c2_bm_bist \u_bitmap.u_macro  (.A_CLK(clk_srams));
    RM_IHPSG13_2P_512x32_c2_bm_bist \u_heat.u_macro  (.A_CLK(clk_srams), .B_CLK(clk_srams));

endmodule
