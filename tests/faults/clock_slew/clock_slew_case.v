// deliberate bad input for scripts/clock_slew.tcl: one sg13g2_buf_1 drives
// the clock pins of eight flip-flops, far over the limit in clock_slew_case.func.sdc
module clock_slew_case (clk, d, q);

    input        clk;
    input  [7:0] d;
    output [7:0] q;

    wire clk_leaf;

    sg13g2_buf_1 clock_buffer (.A(clk), .X(clk_leaf));
    sg13g2_dfrbpq_1 flop_0 (.CLK(clk_leaf), .D(d[0]), .RESET_B(1'b1), .Q(q[0]));
    sg13g2_dfrbpq_1 flop_1 (.CLK(clk_leaf), .D(d[1]), .RESET_B(1'b1), .Q(q[1]));
    sg13g2_dfrbpq_1 flop_2 (.CLK(clk_leaf), .D(d[2]), .RESET_B(1'b1), .Q(q[2]));
    sg13g2_dfrbpq_1 flop_3 (.CLK(clk_leaf), .D(d[3]), .RESET_B(1'b1), .Q(q[3]));
    sg13g2_dfrbpq_1 flop_4 (.CLK(clk_leaf), .D(d[4]), .RESET_B(1'b1), .Q(q[4]));
    sg13g2_dfrbpq_1 flop_5 (.CLK(clk_leaf), .D(d[5]), .RESET_B(1'b1), .Q(q[5]));
    sg13g2_dfrbpq_1 flop_6 (.CLK(clk_leaf), .D(d[6]), .RESET_B(1'b1), .Q(q[6]));
    sg13g2_dfrbpq_1 flop_7 (.CLK(clk_leaf), .D(d[7]), .RESET_B(1'b1), .Q(q[7]));

endmodule
