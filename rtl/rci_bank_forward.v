module rci_bank_forward #(
    parameter WIDTH = 64,
    parameter WAYS  = 2,
    parameter DEPTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_mode,
    input  wire             read_done,
    input  wire             write,
    input  wire             same_update,
    input  wire             same_history,
    input  wire [WIDTH-1:0] dout,
    input  wire [WIDTH-1:0] din,
    output wire [WIDTH-1:0] current
);

    localparam SLICE = WIDTH / WAYS;

    wire             read_clk;
    wire             first_clk;
    reg  [WIDTH-1:0] read_data;
    reg  [WIDTH-1:0] first;
    reg  [WAYS-1:0]  take_first;

    // read register, nothing else behind DOUT
    // keep the reset value at zero, because the clear sweep writes the idle merge of these registers to every bucket
    rci_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_done),
        .scan_mode (scan_mode),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= {WIDTH{1'b0}};
        end else begin
            read_data <= dout;
        end
    end

    // last bucket write
    rci_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (write),
        .scan_mode (scan_mode),
        .gated_clk (first_clk)
    );

    always @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            first <= {WIDTH{1'b0}};
        end else begin
            first <= din;
        end
    end

    genvar w;

    // one select register per way, kept apart so that synthesis does not merge them into one net of WIDTH loads
    generate
        for (w = 0; w < WAYS; w = w + 1) begin : gen_take_first
            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    take_first[w] <= 1'b0;
                end else begin
                    take_first[w] <= write & same_update;
                end
            end
        end
    endgenerate

    // single-port rows need no second register, because the slot rule keeps reads off them two slots after a write
    generate
        if (DEPTH == 2) begin : gen_second
            wire             second_clk;
            reg  [WIDTH-1:0] second;
            reg              written;
            reg  [WAYS-1:0]  take_second;

            // a read in the same edge as this write returned the old word
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    written <= 1'b0;
                end else begin
                    written <= write;
                end
            end

            for (w = 0; w < WAYS; w = w + 1) begin : gen_take_second
                (* keep *)
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        take_second[w] <= 1'b0;
                    end else begin
                        take_second[w] <= written & same_history;
                    end
                end
            end

            rci_clock_gate u_second_gate (
                .clk       (clk),
                .enable    (written),
                .scan_mode (scan_mode),
                .gated_clk (second_clk)
            );

            always @(posedge second_clk or negedge rst_n) begin
                if (!rst_n) begin
                    second <= {WIDTH{1'b0}};
                end else begin
                    second <= first;
                end
            end

            for (w = 0; w < WAYS; w = w + 1) begin : gen_select
                assign current[SLICE*w+SLICE-1:SLICE*w] = take_first[w]  ? first[SLICE*w+SLICE-1:SLICE*w] :
                                                          take_second[w] ? second[SLICE*w+SLICE-1:SLICE*w] :
                                                                           read_data[SLICE*w+SLICE-1:SLICE*w];
            end
        end else begin : gen_single
            for (w = 0; w < WAYS; w = w + 1) begin : gen_select
                assign current[SLICE*w+SLICE-1:SLICE*w] = take_first[w] ? first[SLICE*w+SLICE-1:SLICE*w] : read_data[SLICE*w+SLICE-1:SLICE*w];
            end
        end
    endgenerate

endmodule
