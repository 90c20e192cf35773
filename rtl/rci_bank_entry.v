module rci_bank_entry (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,

    input  wire [8:0]  compare_bucket,
    input  wire [30:0] compare_tag,
    input  wire [7:0]  compare_id,
    output wire        in_bucket,
    output wire        covers,
    output wire        id_match,

    input  wire        allocate,
    input  wire        allocate_fill,
    input  wire [8:0]  new_bucket,
    input  wire [30:0] new_tag,
    input  wire [7:0]  new_id,
    input  wire [3:0]  new_ways,
    input  wire        retag,
    input  wire [3:0]  retag_ways,
    input  wire        add_stale,
    input  wire [15:0] stale_bits,
    input  wire        cancel,
    input  wire        deallocate,

    output reg         holds_write,
    output reg         holds_fill,
    output reg  [8:0]  bucket,
    output reg  [3:0]  ways,
    output reg  [15:0] stale,
    output reg         cancelled,
    output reg  [1:0]  generation
);

    wire        key_clk;
    wire        stale_clk;
    reg  [30:0] tag;
    reg  [7:0]  id;

    // kind, generation and cancel
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holds_write <= 1'b0;
            holds_fill  <= 1'b0;
        end else if (allocate) begin
            holds_write <= ~allocate_fill;
            holds_fill  <= allocate_fill;
        end else if (deallocate) begin
            holds_write <= 1'b0;
            holds_fill  <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            generation <= 2'd0;
        end else if (allocate & allocate_fill) begin
            generation <= generation + 2'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cancelled <= 1'b0;
        end else if (allocate) begin
            cancelled <= 1'b0;
        end else if (cancel) begin
            cancelled <= 1'b1;
        end
    end

    // ways of a fill or of a host write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ways <= 4'd0;
        end else if (allocate) begin
            ways <= new_ways;
        end else if (retag) begin
            ways <= ways & ~retag_ways;
        end
    end

    // key, loaded at allocation
    rci_clock_gate u_key_gate (
        .clk       (clk),
        .enable    (allocate),
        .scan_mode (scan_mode),
        .gated_clk (key_clk)
    );

    always @(posedge key_clk or negedge rst_n) begin
        if (!rst_n) begin
            bucket <= 9'd0;
            tag    <= 31'd0;
            id     <= 8'd0;
        end else begin
            bucket <= new_bucket;
            tag    <= new_tag;
            id     <= new_id;
        end
    end

    // stale mask of a fill
    rci_clock_gate u_stale_gate (
        .clk       (clk),
        .enable    ((allocate & allocate_fill) | add_stale),
        .scan_mode (scan_mode),
        .gated_clk (stale_clk)
    );

    always @(posedge stale_clk or negedge rst_n) begin
        if (!rst_n) begin
            stale <= 16'd0;
        end else if (allocate) begin
            stale <= 16'd0;
        end else begin
            stale <= stale | stale_bits;
        end
    end

    // compare against the request at E6
    assign in_bucket = (holds_write | holds_fill) & (bucket == compare_bucket);
    assign covers    = in_bucket & (tag == compare_tag);
    assign id_match  = id == compare_id;

endmodule
