`timescale 1ns / 1ps

module scan_shift_tb;

`include "scan_chains.vh"

    localparam CYCLES = LONGEST + 200;

    reg                clk;
    reg  [CHAINS-1:0]  scan_in;
    wire [CHAINS-1:0]  scan_out;

    `SCAN_TOP dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .scan_en   (1'b1),
        .scan_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // 40 ns, the shift mode's period
    initial clk = 1'b0;
    always #20 clk = ~clk;

    // one random bit a chain a cycle, kept for the comparison
    reg [CHAINS-1:0] pattern [0:CYCLES-1];
    integer cycle;
    integer chain;
    integer length;
    integer compared;
    integer mismatches;
    integer shortest;
    reg     expected;
    initial begin
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                pattern[cycle][chain] = $random;
        compared = 0;
        mismatches = 0;
        scan_in = pattern[0];

        // scan_out is read just before the falling edge that drives the next bit
        for (cycle = 1; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = LENGTHS[32*chain +: 32];
                if (cycle >= length) begin
                    expected = pattern[cycle - length][chain] ^ INVERTED[chain];
                    compared = compared + 1;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches < 10)
                            $display("scan_shift: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                        mismatches = mismatches + 1;
                    end
                end
            end
            scan_in = pattern[cycle];
        end

        shortest = LONGEST;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (LENGTHS[32*chain +: 32] < shortest)
                shortest = LENGTHS[32*chain +: 32];

        if (mismatches)
            $display("scan_shift: FAIL %0d of %0d scan_out bits differ", mismatches, compared);
        else
            $display("scan_shift: PASS %0d chains of %0d to %0d flip-flops, %0d bits compared after each chain's length",
                     CHAINS, shortest, LONGEST, compared);
        $finish;
    end

endmodule
