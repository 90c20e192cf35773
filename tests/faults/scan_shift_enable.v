// deliberate bad input for scripts/scan_shift.sh: a bank of two scan chains
// of three flip-flops each, in which chain 1 loses the scan enable of its
// middle flip-flop
module rci_bank (clk, rst_n, scan_en, scan_mode, scan_in, scan_out);

    input        clk;
    input        rst_n;
    input        scan_en;
    input        scan_mode;
    input  [1:0] scan_in;
    output [1:0] scan_out;

    wire chain0_first;
    wire chain0_second;
    wire chain1_first;
    wire chain1_second;

    sg13g2_sdfrbpq_1 chain0_flop0 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_first));
    sg13g2_sdfrbpq_1 chain0_flop1 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain0_first), .SCE(scan_en), .Q(chain0_second));
    sg13g2_sdfrbpq_1 chain0_flop2 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain0_second), .SCE(scan_en), .Q(scan_out[0]));

    sg13g2_sdfrbpq_1 chain1_flop0 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_first));
    sg13g2_sdfrbpq_1 chain1_flop1 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain1_first), .SCE(1'b0), .Q(chain1_second));
    sg13g2_sdfrbpq_1 chain1_flop2 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain1_second), .SCE(scan_en), .Q(scan_out[1]));

endmodule
