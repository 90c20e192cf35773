module rci_bank_request (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,

    input  wire        req_valid,
    input  wire [2:0]  req_op,
    input  wire        req_admit,
    input  wire        req_refuse,
    input  wire [8:0]  req_bucket,
    input  wire [30:0] req_tag,
    input  wire [15:0] req_mask,
    input  wire [7:0]  req_id,
    input  wire [4:0]  req_entry,
    input  wire [1:0]  req_gen,
    input  wire        req_error,
    input  wire [7:0]  req_init_heat,

    output wire [7:0]  e5_op,
    output reg  [8:0]  e5_bucket,
    output reg  [30:0] e5_tag,
    output reg  [7:0]  e5_id,
    output reg  [4:0]  e5_entry,
    output reg  [1:0]  e5_gen,
    input  wire [8:0]  entry_bucket,

    output reg  [7:0]  e6_op,
    output reg  [7:0]  e7_op,
    output reg         e7_admit,
    output reg         e7_refuse,
    output reg         e7_error,
    output reg  [8:0]  e7_bucket,
    output reg  [30:0] e7_tag,
    output reg  [15:0] e7_mask,
    output reg  [7:0]  e7_id,
    output reg  [7:0]  init_heat,

    output wire        tag_men,
    output wire        tag_wen,
    output wire        tag_ren,
    output wire [8:0]  tag_addr,
    output wire        bitmap_men,
    output wire        bitmap_wen,
    output wire        bitmap_ren,
    output wire [8:0]  bitmap_addr,
    output wire        heat_ren,
    output wire [8:0]  heat_read_addr,
    output wire        heat_wen,
    output wire [8:0]  heat_write_addr,
    output reg         tag_read_done,
    output reg         bitmap_read_done,
    output reg         heat_read_done,
    output wire        same_update,
    output wire        same_history,

    output reg         ready
);

    localparam LOOKUP     = 0;
    localparam INSERT     = 1;
    localparam INVALIDATE = 2;
    localparam WRITE      = 3;
    localparam UNTRACKED  = 4;
    localparam COMPLETION = 6;
    localparam AGE        = 7;

    wire        e5_clk;
    wire        e6_clk;
    wire        e7_clk;
    wire        sweep_clk;
    reg         e5_valid;
    reg  [2:0]  e5_code;
    reg         e5_admit;
    reg         e5_refuse;
    reg         e5_error;
    reg  [15:0] e5_mask;
    reg         e6_admit;
    reg         e6_refuse;
    reg         e6_error;
    reg  [8:0]  e6_bucket;
    reg  [30:0] e6_tag;
    reg  [15:0] e6_mask;
    reg  [7:0]  e6_id;
    reg  [8:0]  sweep_bucket;
    reg  [8:0]  history_bucket;
    wire        e6_valid;
    wire        single_read;
    wire        heat_read;
    wire [8:0]  read_bucket;
    wire [8:0]  write_bucket;

    // request register at the pins
    rci_clock_gate u_e5_gate (
        .clk       (clk),
        .enable    (req_valid),
        .scan_mode (scan_mode),
        .gated_clk (e5_clk)
    );

    // requests are ignored until the sweep has cleared the SRAMs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e5_valid <= 1'b0;
        end else begin
            e5_valid <= req_valid & ready;
        end
    end

    always @(posedge e5_clk or negedge rst_n) begin
        if (!rst_n) begin
            e5_code   <= 3'd0;
            e5_admit  <= 1'b0;
            e5_refuse <= 1'b0;
            e5_error  <= 1'b0;
            e5_bucket <= 9'd0;
            e5_tag    <= 31'd0;
            e5_mask   <= 16'd0;
            e5_id     <= 8'd0;
            e5_entry  <= 5'd0;
            e5_gen    <= 2'd0;
        end else begin
            e5_code   <= req_op;
            e5_admit  <= req_admit;
            e5_refuse <= req_refuse;
            e5_error  <= req_error;
            e5_bucket <= req_bucket;
            e5_tag    <= req_tag;
            e5_mask   <= req_mask;
            e5_id     <= req_id;
            e5_entry  <= req_entry;
            e5_gen    <= req_gen;
        end
    end

    // static from the register slave
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_heat <= 8'd0;
        end else begin
            init_heat <= req_init_heat;
        end
    end

    assign e5_op = e5_valid ? (8'd1 << e5_code) : 8'd0;

    // E6 and E7 pipeline
    assign e6_valid = |e6_op;

    rci_clock_gate u_e6_gate (
        .clk       (clk),
        .enable    (e5_valid),
        .scan_mode (scan_mode),
        .gated_clk (e6_clk)
    );

    rci_clock_gate u_e7_gate (
        .clk       (clk),
        .enable    (e6_valid),
        .scan_mode (scan_mode),
        .gated_clk (e7_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e6_op <= 8'd0;
            e7_op <= 8'd0;
        end else begin
            e6_op <= e5_op;
            e7_op <= e6_op;
        end
    end

    // a completion addresses the bucket of its table entry
    always @(posedge e6_clk or negedge rst_n) begin
        if (!rst_n) begin
            e6_admit  <= 1'b0;
            e6_refuse <= 1'b0;
            e6_error  <= 1'b0;
            e6_bucket <= 9'd0;
            e6_tag    <= 31'd0;
            e6_mask   <= 16'd0;
            e6_id     <= 8'd0;
        end else begin
            e6_admit  <= e5_admit;
            e6_refuse <= e5_refuse;
            e6_error  <= e5_error;
            e6_bucket <= read_bucket;
            e6_tag    <= e5_tag;
            e6_mask   <= e5_mask;
            e6_id     <= e5_id;
        end
    end

    always @(posedge e7_clk or negedge rst_n) begin
        if (!rst_n) begin
            e7_admit  <= 1'b0;
            e7_refuse <= 1'b0;
            e7_error  <= 1'b0;
            e7_bucket <= 9'd0;
            e7_tag    <= 31'd0;
            e7_mask   <= 16'd0;
            e7_id     <= 8'd0;
        end else begin
            e7_admit  <= e6_admit;
            e7_refuse <= e6_refuse;
            e7_error  <= e6_error;
            e7_bucket <= e6_bucket;
            e7_tag    <= e6_tag;
            e7_mask   <= e6_mask;
            e7_id     <= e6_id;
        end
    end

    // clear sweep after reset
    rci_clock_gate u_sweep_gate (
        .clk       (clk),
        .enable    (~ready),
        .scan_mode (scan_mode),
        .gated_clk (sweep_clk)
    );

    always @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_bucket <= 9'd0;
        end else begin
            sweep_bucket <= sweep_bucket + 9'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else if (&sweep_bucket) begin
            ready <= 1'b1;
        end
    end

    // SRAM enables and addresses
    assign single_read = e5_op[LOOKUP] | e5_op[INSERT] | e5_op[INVALIDATE] | e5_op[WRITE] | e5_op[UNTRACKED] | e5_op[COMPLETION];
    assign heat_read   = e5_op[LOOKUP] | e5_op[INSERT] | e5_op[INVALIDATE] | e5_op[AGE];

    assign tag_wen    = e7_op[INSERT] | e7_op[INVALIDATE] | e7_op[COMPLETION] | ~ready;
    assign bitmap_wen = e7_op[INSERT] | e7_op[INVALIDATE] | e7_op[WRITE] | e7_op[UNTRACKED] | e7_op[COMPLETION] | ~ready;
    assign heat_wen   = e7_op[LOOKUP] | e7_op[INSERT] | e7_op[AGE] | ~ready;

    assign tag_ren    = single_read & ~tag_wen;
    assign bitmap_ren = single_read & ~bitmap_wen;
    assign heat_ren   = heat_read;
    assign tag_men    = tag_wen | tag_ren;
    assign bitmap_men = bitmap_wen | bitmap_ren;

    assign read_bucket  = e5_op[COMPLETION] ? entry_bucket : e5_bucket;
    assign write_bucket = ready ? e7_bucket : sweep_bucket;

    assign tag_addr        = tag_wen ? write_bucket : read_bucket;
    assign bitmap_addr     = bitmap_wen ? write_bucket : read_bucket;
    assign heat_read_addr  = e5_bucket;
    assign heat_write_addr = write_bucket;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_read_done    <= 1'b0;
            bitmap_read_done <= 1'b0;
            heat_read_done   <= 1'b0;
        end else begin
            tag_read_done    <= tag_ren;
            bitmap_read_done <= bitmap_ren;
            heat_read_done   <= heat_ren;
        end
    end

    // same-bucket forwarding
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_bucket <= 9'd0;
        end else begin
            history_bucket <= write_bucket;
        end
    end

    assign same_update  = e6_bucket == write_bucket;
    assign same_history = e6_bucket == history_bucket;

endmodule
