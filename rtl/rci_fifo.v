module rci_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4,
    parameter POINTER_BITS = 2,
    parameter COUNT_BITS = 3
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_mode,
    input  wire                     push,
    input  wire [WIDTH-1:0]         push_data,
    input  wire                     pop,
    output reg  [WIDTH-1:0]         head,
    output reg  [COUNT_BITS-1:0]    count,
    output wire [DEPTH*WIDTH-1:0]   entries,
    output wire [DEPTH-1:0]         occupied
);

    // the head is a register of its own with the other DEPTH-1 entries
    // behind it, so a reader sees the head straight from a flip-flop.
    localparam BODY = DEPTH - 1;
    localparam [POINTER_BITS-1:0] LAST = BODY - 1;

    reg  [POINTER_BITS-1:0] write_ptr;
    reg  [POINTER_BITS-1:0] read_ptr;
    wire [WIDTH-1:0]        stored [0:BODY-1];

    wire head_valid = count != {COUNT_BITS{1'b0}};
    wire body_valid = count > 1;

    wire head_load = pop | ~head_valid;
    wire push_head = push & head_load & ~body_valid;
    wire push_body = push & ~push_head;
    wire pop_body = head_load & body_valid;

    wire [POINTER_BITS-1:0] write_next = (write_ptr == LAST) ? {POINTER_BITS{1'b0}} : write_ptr + 1'b1;
    wire [POINTER_BITS-1:0] read_next = (read_ptr == LAST) ? {POINTER_BITS{1'b0}} : read_ptr + 1'b1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= {POINTER_BITS{1'b0}};
            read_ptr <= {POINTER_BITS{1'b0}};
            count <= {COUNT_BITS{1'b0}};
        end else begin
            if (push_body) begin
                write_ptr <= write_next;
            end
            if (pop_body) begin
                read_ptr <= read_next;
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

    // head register
    wire head_clk;

    rci_clock_gate u_gate_head (
        .clk       (clk),
        .enable    (push_head | pop_body),
        .scan_mode (scan_mode),
        .gated_clk (head_clk)
    );

    always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= {WIDTH{1'b0}};
        end else begin
            head <= body_valid ? stored[read_ptr] : push_data;
        end
    end

    // body, one gated register per entry
    genvar i;
    generate
        for (i = 0; i < BODY; i = i + 1) begin : g_entry
            wire             entry_clk;
            reg  [WIDTH-1:0] data;

            rci_clock_gate u_gate (
                .clk       (clk),
                .enable    (push_body && write_ptr == i),
                .scan_mode (scan_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    data <= {WIDTH{1'b0}};
                end else begin
                    data <= push_data;
                end
            end

            wire [POINTER_BITS:0] distance = (i >= read_ptr) ? i - read_ptr : i + BODY - read_ptr;

            assign stored[i] = data;
            assign entries[i*WIDTH +: WIDTH] = data;
            assign occupied[i] = distance < count - 1'b1 && body_valid;
        end
    endgenerate

    assign entries[BODY*WIDTH +: WIDTH] = head;
    assign occupied[BODY] = head_valid;

endmodule
