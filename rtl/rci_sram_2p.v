module rci_sram_2p (
    input  wire        clk,
    input  wire        scan_mode,
    input  wire        a_men,
    input  wire        a_wen,
    input  wire        a_ren,
    input  wire [8:0]  a_addr,
    input  wire [31:0] a_din,
    output wire [31:0] a_dout,
    input  wire        b_men,
    input  wire        b_wen,
    input  wire        b_ren,
    input  wire [8:0]  b_addr,
    input  wire [31:0] b_din,
    output wire [31:0] b_dout
);

    // scan_mode blocks every access, because scan shifts random data into the flops that drive these pins
    wire a_enable;
    wire b_enable;
    assign a_enable = a_men & ~scan_mode;
    assign b_enable = b_men & ~scan_mode;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_enable),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
