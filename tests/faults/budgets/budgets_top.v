// deliberate bad input for scripts/check_budgets.sh: four placements of
// budgets_bank, where scan_en reaches u_bank2 through a delay cell and the
// other banks straight from the port buffer
module budgets_top (clk, rst_n, scan_en, scan_mode, scan_in, scan_out,
    host_valid, host_rsp);

    input        clk;
    input        rst_n;
    input        scan_en;
    input        scan_mode;
    input  [3:0] scan_in;
    output [3:0] scan_out;
    input        host_valid;
    output [3:0] host_rsp;

    wire scan_en_in, scan_en_bank2, rst_n_in;
    wire request, request_delayed, request_held;
    wire [3:0] response;

    sg13g2_buf_4 input_scan_en (.A(scan_en), .X(scan_en_in));
    sg13g2_dlygate4sd3_1 scan_en_delay (.A(scan_en_in), .X(scan_en_bank2));
    sg13g2_buf_4 input_rst_n (.A(rst_n), .X(rst_n_in));
    sg13g2_dfrbpq_1 request_flop (.CLK(clk), .D(host_valid), .RESET_B(rst_n_in), .Q(request));
    sg13g2_dlygate4sd3_1 request_hold_0 (.A(request), .X(request_delayed));
    sg13g2_dlygate4sd3_1 request_hold_1 (.A(request_delayed), .X(request_held));

    budgets_bank u_bank0 (.clk(clk), .rst_n(rst_n_in), .scan_en(scan_en_in), .scan_mode(scan_mode),
        .scan_in(scan_in[0]), .scan_out(scan_out[0]), .req_valid(request_held),
        .req_init_heat(request_held), .rsp_valid(response[0]));
    budgets_bank u_bank1 (.clk(clk), .rst_n(rst_n_in), .scan_en(scan_en_in), .scan_mode(scan_mode),
        .scan_in(scan_in[1]), .scan_out(scan_out[1]), .req_valid(request_held),
        .req_init_heat(request_held), .rsp_valid(response[1]));
    budgets_bank u_bank2 (.clk(clk), .rst_n(rst_n_in), .scan_en(scan_en_bank2), .scan_mode(scan_mode),
        .scan_in(scan_in[2]), .scan_out(scan_out[2]), .req_valid(request_held),
        .req_init_heat(request_held), .rsp_valid(response[2]));
    budgets_bank u_bank3 (.clk(clk), .rst_n(rst_n_in), .scan_en(scan_en_in), .scan_mode(scan_mode),
        .scan_in(scan_in[3]), .scan_out(scan_out[3]), .req_valid(request_held),
        .req_init_heat(request_held), .rsp_valid(response[3]));

    sg13g2_dfrbpq_1 response_flop_0 (.CLK(clk), .D(response[0]), .RESET_B(rst_n_in), .Q(host_rsp[0]));
    sg13g2_dfrbpq_1 response_flop_1 (.CLK(clk), .D(response[1]), .RESET_B(rst_n_in), .Q(host_rsp[1]));
    sg13g2_dfrbpq_1 response_flop_2 (.CLK(clk), .D(response[2]), .RESET_B(rst_n_in), .Q(host_rsp[2]));
    sg13g2_dfrbpq_1 response_flop_3 (.CLK(clk), .D(response[3]), .RESET_B(rst_n_in), .Q(host_rsp[3]));

endmodule
