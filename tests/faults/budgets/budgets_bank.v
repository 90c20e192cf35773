// deliberate bad input for scripts/check_budgets.sh: a small stand-in for
// the bank, with one pin of each budget group behind an input buffer
module budgets_bank (clk, rst_n, scan_en, scan_mode, scan_in, scan_out,
    req_valid, req_init_heat, rsp_valid);

    input        clk;
    input        rst_n;
    input        scan_en;
    input        scan_mode;
    input  [0:0] scan_in;
    output [0:0] scan_out;
    input        req_valid;
    input  [0:0] req_init_heat;
    output       rsp_valid;

    wire clk_leaf, rst_n_in, scan_en_in, scan_mode_in, scan_in_in;
    wire req_valid_in, heat_in, heat_data, valid_q, heat_q;

    sg13g2_buf_4 clock_buffer (.A(clk), .X(clk_leaf));
    sg13g2_buf_1 input_rst_n (.A(rst_n), .X(rst_n_in));
    sg13g2_buf_1 input_scan_en (.A(scan_en), .X(scan_en_in));
    sg13g2_buf_1 input_scan_mode (.A(scan_mode), .X(scan_mode_in));
    sg13g2_buf_1 input_scan_in (.A(scan_in[0]), .X(scan_in_in));
    sg13g2_buf_1 input_req_valid (.A(req_valid), .X(req_valid_in));
    sg13g2_buf_1 input_heat (.A(req_init_heat[0]), .X(heat_in));
    sg13g2_nor2_1 heat_gate (.A(heat_in), .B(scan_mode_in), .Y(heat_data));
    sg13g2_sdfrbpq_1 valid_flop (.CLK(clk_leaf), .D(req_valid_in), .SCD(scan_in_in), .SCE(scan_en_in),
        .RESET_B(rst_n_in), .Q(valid_q));
    sg13g2_sdfrbpq_1 heat_flop (.CLK(clk_leaf), .D(heat_data), .SCD(valid_q), .SCE(scan_en_in),
        .RESET_B(rst_n_in), .Q(heat_q));
    sg13g2_buf_1 output_rsp_valid (.A(valid_q), .X(rsp_valid));
    sg13g2_buf_1 output_scan_out (.A(heat_q), .X(scan_out[0]));

endmodule
