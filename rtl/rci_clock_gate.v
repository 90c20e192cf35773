module rci_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_mode,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_mode),
        .GCLK (gated_clk)
    );

endmodule
