module rci_completion_ingress #(
    parameter DEPTH = 32,
    parameter POINTER_BITS = 5,
    parameter COUNT_BITS = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        enable,
    input  wire        prom_cpl_valid,
    input  wire [15:0] prom_cpl_data,
    input  wire [3:0]  completion_pop,
    output wire [3:0]  completion_valid,
    output wire [31:0] completion_head,
    output reg         overflow
);

    reg       input_valid;
    reg [9:0] input_data;

    // input register, completions are ignored in reset and during the sweep
    wire input_clk;

    rci_clock_gate u_gate_input (
        .clk       (clk),
        .enable    (prom_cpl_valid & enable),
        .scan_mode (scan_mode),
        .gated_clk (input_clk)
    );

    always @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_data <= 10'd0;
        end else begin
            input_data <= prom_cpl_data[9:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= prom_cpl_valid & enable;
        end
    end

    // queue entry: {error, generation, table entry}
    wire [1:0] bank = input_data[1:0];
    wire [7:0] entry = {input_data[9], input_data[3:2], input_data[8:4]};
    wire [3:0] full;
    wire [3:0] push;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_queue
            wire [COUNT_BITS-1:0] count;

            assign push[n] = input_valid & (bank == n) & ~full[n];

            rci_fifo #(
                .WIDTH        (8),
                .DEPTH        (DEPTH),
                .POINTER_BITS (POINTER_BITS),
                .COUNT_BITS   (COUNT_BITS)
            ) u_queue (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_mode (scan_mode),
                .push      (push[n]),
                .push_data (entry),
                .pop       (completion_pop[n]),
                .head      (completion_head[8*n +: 8]),
                .count     (count),
                .entries   (),
                .occupied  ()
            );

            assign full[n] = count == DEPTH;
            assign completion_valid[n] = count != {COUNT_BITS{1'b0}};
        end
    endgenerate

    // a completion that finds its queue full is dropped and flagged
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow <= 1'b0;
        end else begin
            overflow <= input_valid & full[bank];
        end
    end

endmodule
