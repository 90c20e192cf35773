module rci_bank_table #(
    parameter IFW_DEPTH = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,

    input  wire [7:0]  e5_op,
    input  wire [8:0]  e5_bucket,
    input  wire [30:0] e5_tag,
    input  wire [7:0]  e5_id,
    input  wire [4:0]  e5_entry,
    input  wire [1:0]  e5_gen,
    output wire [8:0]  entry_bucket,
    input  wire [7:0]  e6_op,

    input  wire [7:0]  e7_op,
    input  wire [8:0]  e7_bucket,
    input  wire [30:0] e7_tag,
    input  wire [7:0]  e7_id,
    input  wire [15:0] e7_mask,
    output reg         e7_covered,
    output reg  [3:0]  e7_ways,
    output reg  [3:0]  e7_write_ways,
    output wire        matched,
    output wire [15:0] matched_stale,
    output wire        matched_cancelled,
    output wire        fill_full,
    output wire        any_free,

    input  wire        allocate_fill,
    input  wire        allocate_write,
    input  wire [3:0]  new_ways,
    input  wire        cancel,
    output wire [4:0]  fill_entry,
    output wire [1:0]  fill_gen
);

    localparam LOOKUP     = 0;
    localparam INSERT     = 1;
    localparam WRITE      = 3;
    localparam UNTRACKED  = 4;
    localparam WRITE_END  = 5;
    localparam COMPLETION = 6;
    localparam FILL_LIMIT = IFW_DEPTH / 2;

    wire                 e6_clk;
    wire                 e7_clk;
    wire [IFW_DEPTH-1:0] holds_write;
    wire [IFW_DEPTH-1:0] holds_fill;
    wire [IFW_DEPTH-1:0] in_bucket;
    wire [IFW_DEPTH-1:0] covers;
    wire [IFW_DEPTH-1:0] id_match;
    wire [IFW_DEPTH-1:0] cancelled;
    wire [IFW_DEPTH-1:0] named;
    wire [IFW_DEPTH-1:0] free;
    wire [IFW_DEPTH-1:0] lowest_free;
    wire [IFW_DEPTH-1:0] act;
    wire [8:0]           bucket [0:IFW_DEPTH-1];
    wire [3:0]           ways [0:IFW_DEPTH-1];
    wire [15:0]          stale [0:IFW_DEPTH-1];
    wire [1:0]           generation [0:IFW_DEPTH-1];
    reg                  e6_covered;
    reg  [3:0]           e6_ways;
    reg  [3:0]           e6_write_ways;
    reg  [IFW_DEPTH-1:0] e6_act;
    reg  [IFW_DEPTH-1:0] e7_act;
    reg  [4:0]           fill_count;
    reg  [8:0]           named_bucket;
    reg  [3:0]           named_ways;
    reg  [3:0]           fill_ways;
    reg  [3:0]           write_ways;
    reg  [15:0]          act_stale;
    reg  [4:0]           lowest_index;
    reg  [1:0]           lowest_gen;
    reg  [IFW_DEPTH-1:0] taken;

    genvar i;

    generate
        for (i = 0; i < IFW_DEPTH; i = i + 1) begin : gen_entry
            rci_bank_entry u_entry (
                .clk            (clk),
                .rst_n          (rst_n),
                .scan_mode      (scan_mode),
                .compare_bucket (e5_bucket),
                .compare_tag    (e5_tag),
                .compare_id     (e5_id),
                .in_bucket      (in_bucket[i]),
                .covers         (covers[i]),
                .id_match       (id_match[i]),
                .allocate       (lowest_free[i] & (allocate_fill | allocate_write)),
                .allocate_fill  (allocate_fill),
                .new_bucket     (e7_bucket),
                .new_tag        (e7_tag),
                .new_id         (e7_id),
                .new_ways       (new_ways),
                .retag          (e7_act[i] & allocate_fill),
                .retag_ways     (new_ways),
                .add_stale      (e7_act[i] & (e7_op[WRITE] | e7_op[UNTRACKED])),
                .stale_bits     (e7_mask),
                .cancel         (e7_act[i] & cancel),
                .deallocate     (e7_act[i] & (e7_op[WRITE_END] | e7_op[COMPLETION])),
                .holds_write    (holds_write[i]),
                .holds_fill     (holds_fill[i]),
                .bucket         (bucket[i]),
                .ways           (ways[i]),
                .stale          (stale[i]),
                .cancelled      (cancelled[i]),
                .generation     (generation[i])
            );

            // act is the write that a write end frees, the fill that a completion names, the writes in the
            // bucket of an insert, or else the fills on the extent
            assign free[i]  = ~holds_write[i] & ~holds_fill[i];
            assign named[i] = (e5_entry == i) & holds_fill[i] & (generation[i] == e5_gen);
            assign act[i]   = e5_op[WRITE_END]  ? covers[i] & holds_write[i] & id_match[i] :
                              e5_op[COMPLETION] ? named[i] :
                              e5_op[INSERT]     ? in_bucket[i] & holds_write[i] :
                                                  covers[i] & holds_fill[i];
        end
    endgenerate

    // entry named by a completion, and ways in use in the bucket
    always @(*) begin : gather
        integer e;

        named_bucket = 9'd0;
        named_ways   = 4'd0;
        fill_ways    = 4'd0;
        write_ways   = 4'd0;
        for (e = 0; e < IFW_DEPTH; e = e + 1) begin
            named_bucket = named_bucket | (bucket[e] & {9{e5_entry == e[4:0]}});
            named_ways   = named_ways | (ways[e] & {4{e5_entry == e[4:0]}});
            fill_ways    = fill_ways | (ways[e] & {4{in_bucket[e] & holds_fill[e]}});
            write_ways   = write_ways | (ways[e] & {4{in_bucket[e] & holds_write[e]}});
        end
    end

    assign entry_bucket = named_bucket;

    // compare registered at E6, carried to the update at E7
    rci_clock_gate u_e6_gate (
        .clk       (clk),
        .enable    (|e5_op),
        .scan_mode (scan_mode),
        .gated_clk (e6_clk)
    );

    rci_clock_gate u_e7_gate (
        .clk       (clk),
        .enable    (|e6_op),
        .scan_mode (scan_mode),
        .gated_clk (e7_clk)
    );

    always @(posedge e6_clk or negedge rst_n) begin
        if (!rst_n) begin
            e6_covered    <= 1'b0;
            e6_ways       <= 4'd0;
            e6_write_ways <= 4'd0;
            e6_act        <= {IFW_DEPTH{1'b0}};
        end else begin
            e6_covered    <= e5_op[LOOKUP] ? |covers : |(covers & holds_write);
            e6_ways       <= e5_op[COMPLETION] ? named_ways : fill_ways;
            e6_write_ways <= write_ways;
            e6_act        <= act;
        end
    end

    always @(posedge e7_clk or negedge rst_n) begin
        if (!rst_n) begin
            e7_covered    <= 1'b0;
            e7_ways       <= 4'd0;
            e7_write_ways <= 4'd0;
            e7_act        <= {IFW_DEPTH{1'b0}};
        end else begin
            e7_covered    <= e6_covered;
            e7_ways       <= e6_ways;
            e7_write_ways <= e6_write_ways;
            e7_act        <= e6_act;
        end
    end

    // a completion reads the stale mask and cancel bit of its entry here, in the update cycle, so that a
    // write start or invalidate one or two slots ahead is counted
    always @(*) begin : matched_mask
        integer e;

        act_stale = 16'd0;
        for (e = 0; e < IFW_DEPTH; e = e + 1) begin
            act_stale = act_stale | (stale[e] & {16{e7_act[e]}});
        end
    end

    assign matched           = |e7_act;
    assign matched_stale     = act_stale;
    assign matched_cancelled = |(e7_act & cancelled);

    // lowest free entry of the live table
    always @(*) begin : lowest
        integer e;

        taken        = {IFW_DEPTH{1'b0}};
        lowest_index = 5'd0;
        lowest_gen   = 2'd0;
        for (e = 1; e < IFW_DEPTH; e = e + 1) begin
            taken[e] = taken[e-1] | free[e-1];
        end
        for (e = 0; e < IFW_DEPTH; e = e + 1) begin
            if (free[e] & ~taken[e]) begin
                lowest_index = e[4:0];
                lowest_gen   = generation[e];
            end
        end
    end

    assign lowest_free = free & ~taken;
    assign any_free    = |free;
    assign fill_entry  = lowest_index;
    assign fill_gen    = lowest_gen + 2'd1;

    // fills may hold half of the table
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count <= 5'd0;
        end else if (allocate_fill) begin
            fill_count <= fill_count + 5'd1;
        end else if (e7_op[COMPLETION] & matched) begin
            fill_count <= fill_count - 5'd1;
        end
    end

    assign fill_full = fill_count >= FILL_LIMIT;

endmodule
