module rci_bank #(
    parameter IFW_DEPTH = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,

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

    output wire        rsp_valid,
    output wire        rsp_admit,
    output wire [3:0]  rsp_status,
    output wire [7:0]  rsp_id,
    output wire [8:0]  rsp_bucket,
    output wire [1:0]  rsp_way,
    output wire [7:0]  rsp_heat,
    output wire [30:0] rsp_tag,
    output wire        rsp_fill,
    output wire [4:0]  rsp_fill_entry,
    output wire [1:0]  rsp_fill_gen,
    output wire        rsp_free_fill,
    output wire        rsp_free_write,
    output wire        rsp_stray_end,
    output wire        rsp_stray_cpl,
    output wire        rsp_ready
);

    wire [7:0]   e5_op;
    wire [8:0]   e5_bucket;
    wire [30:0]  e5_tag;
    wire [7:0]   e5_id;
    wire [4:0]   e5_entry;
    wire [1:0]   e5_gen;
    wire [8:0]   entry_bucket;
    wire [7:0]   e6_op;
    wire [7:0]   e7_op;
    wire         e7_admit;
    wire         e7_refuse;
    wire         e7_error;
    wire [8:0]   e7_bucket;
    wire [30:0]  e7_tag;
    wire [15:0]  e7_mask;
    wire [7:0]   e7_id;
    wire [7:0]   init_heat;

    wire         tag_men;
    wire         tag_wen;
    wire         tag_ren;
    wire [8:0]   tag_addr;
    wire         bitmap_men;
    wire         bitmap_wen;
    wire         bitmap_ren;
    wire [8:0]   bitmap_addr;
    wire         heat_ren;
    wire [8:0]   heat_read_addr;
    wire         heat_wen;
    wire [8:0]   heat_write_addr;
    wire         tag_read_done;
    wire         bitmap_read_done;
    wire         heat_read_done;
    wire         same_update;
    wire         same_history;

    wire [63:0]  tag0_dout;
    wire [63:0]  tag1_dout;
    wire [63:0]  bitmap_dout;
    wire [31:0]  heat_dout;
    wire [63:0]  tag0_din;
    wire [63:0]  tag1_din;
    wire [63:0]  bitmap_din;
    wire [31:0]  heat_din;
    wire [63:0]  tag0_current;
    wire [63:0]  tag1_current;
    wire [63:0]  bitmap_current;
    wire [31:0]  heat_current;

    wire         e7_covered;
    wire [3:0]   e7_ways;
    wire [3:0]   e7_write_ways;
    wire         matched;
    wire [15:0]  matched_stale;
    wire         matched_cancelled;
    wire         fill_full;
    wire         any_free;
    wire [4:0]   fill_entry;
    wire [1:0]   fill_gen;

    wire [3:0]   tag_load;
    wire [3:0]   tag_clear;
    wire [3:0]   bitmap_zero;
    wire [3:0]   bitmap_fill;
    wire [3:0]   bitmap_clear;
    wire [3:0]   heat_load;
    wire [3:0]   heat_increment;
    wire         heat_halve;
    wire         allocate_fill;
    wire         allocate_write;
    wire [3:0]   new_ways;
    wire         cancel;
    wire         respond;
    wire [3:0]   status;
    wire [3:0]   way_select;
    wire         free_fill;
    wire         free_write;
    wire         stray_end;
    wire         stray_cpl;

    // chains are stitched in the layout
    assign scan_out = 2'b00;

    rci_bank_request u_request (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_mode        (scan_mode),
        .req_valid        (req_valid),
        .req_op           (req_op),
        .req_admit        (req_admit),
        .req_refuse       (req_refuse),
        .req_bucket       (req_bucket),
        .req_tag          (req_tag),
        .req_mask         (req_mask),
        .req_id           (req_id),
        .req_entry        (req_entry),
        .req_gen          (req_gen),
        .req_error        (req_error),
        .req_init_heat    (req_init_heat),
        .e5_op            (e5_op),
        .e5_bucket        (e5_bucket),
        .e5_tag           (e5_tag),
        .e5_id            (e5_id),
        .e5_entry         (e5_entry),
        .e5_gen           (e5_gen),
        .entry_bucket     (entry_bucket),
        .e6_op            (e6_op),
        .e7_op            (e7_op),
        .e7_admit         (e7_admit),
        .e7_refuse        (e7_refuse),
        .e7_error         (e7_error),
        .e7_bucket        (e7_bucket),
        .e7_tag           (e7_tag),
        .e7_mask          (e7_mask),
        .e7_id            (e7_id),
        .init_heat        (init_heat),
        .tag_men          (tag_men),
        .tag_wen          (tag_wen),
        .tag_ren          (tag_ren),
        .tag_addr         (tag_addr),
        .bitmap_men       (bitmap_men),
        .bitmap_wen       (bitmap_wen),
        .bitmap_ren       (bitmap_ren),
        .bitmap_addr      (bitmap_addr),
        .heat_ren         (heat_ren),
        .heat_read_addr   (heat_read_addr),
        .heat_wen         (heat_wen),
        .heat_write_addr  (heat_write_addr),
        .tag_read_done    (tag_read_done),
        .bitmap_read_done (bitmap_read_done),
        .heat_read_done   (heat_read_done),
        .same_update      (same_update),
        .same_history     (same_history),
        .ready            (rsp_ready)
    );

    rci_bank_table #(
        .IFW_DEPTH (IFW_DEPTH)
    ) u_table (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_mode         (scan_mode),
        .e5_op             (e5_op),
        .e5_bucket         (e5_bucket),
        .e5_tag            (e5_tag),
        .e5_id             (e5_id),
        .e5_entry          (e5_entry),
        .e5_gen            (e5_gen),
        .entry_bucket      (entry_bucket),
        .e6_op             (e6_op),
        .e7_op             (e7_op),
        .e7_bucket         (e7_bucket),
        .e7_tag            (e7_tag),
        .e7_id             (e7_id),
        .e7_mask           (e7_mask),
        .e7_covered        (e7_covered),
        .e7_ways           (e7_ways),
        .e7_write_ways     (e7_write_ways),
        .matched           (matched),
        .matched_stale     (matched_stale),
        .matched_cancelled (matched_cancelled),
        .fill_full         (fill_full),
        .any_free          (any_free),
        .allocate_fill     (allocate_fill),
        .allocate_write    (allocate_write),
        .new_ways          (new_ways),
        .cancel            (cancel),
        .fill_entry        (fill_entry),
        .fill_gen          (fill_gen)
    );

    // tag rows, ways 0 and 1 in u_tag0, ways 2 and 3 in u_tag1
    rci_sram_1p u_tag0 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (tag_men),
        .wen       (tag_wen),
        .ren       (tag_ren),
        .addr      (tag_addr),
        .din       (tag0_din),
        .dout      (tag0_dout)
    );

    rci_bank_forward #(
        .WIDTH (64),
        .WAYS  (2),
        .DEPTH (1)
    ) u_tag0_forward (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .read_done    (tag_read_done),
        .write        (tag_wen),
        .same_update  (same_update),
        .same_history (same_history),
        .dout         (tag0_dout),
        .din          (tag0_din),
        .current      (tag0_current)
    );

    rci_bank_tag_merge u_tag0_merge (
        .current (tag0_current),
        .tag     (e7_tag),
        .load    (tag_load[1:0]),
        .clear   (tag_clear[1:0]),
        .din     (tag0_din)
    );

    rci_sram_1p u_tag1 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (tag_men),
        .wen       (tag_wen),
        .ren       (tag_ren),
        .addr      (tag_addr),
        .din       (tag1_din),
        .dout      (tag1_dout)
    );

    rci_bank_forward #(
        .WIDTH (64),
        .WAYS  (2),
        .DEPTH (1)
    ) u_tag1_forward (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .read_done    (tag_read_done),
        .write        (tag_wen),
        .same_update  (same_update),
        .same_history (same_history),
        .dout         (tag1_dout),
        .din          (tag1_din),
        .current      (tag1_current)
    );

    rci_bank_tag_merge u_tag1_merge (
        .current (tag1_current),
        .tag     (e7_tag),
        .load    (tag_load[3:2]),
        .clear   (tag_clear[3:2]),
        .din     (tag1_din)
    );

    // bitmap row
    rci_sram_1p u_bitmap (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (bitmap_men),
        .wen       (bitmap_wen),
        .ren       (bitmap_ren),
        .addr      (bitmap_addr),
        .din       (bitmap_din),
        .dout      (bitmap_dout)
    );

    rci_bank_forward #(
        .WIDTH (64),
        .WAYS  (4),
        .DEPTH (1)
    ) u_bitmap_forward (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .read_done    (bitmap_read_done),
        .write        (bitmap_wen),
        .same_update  (same_update),
        .same_history (same_history),
        .dout         (bitmap_dout),
        .din          (bitmap_din),
        .current      (bitmap_current)
    );

    rci_bank_bitmap_merge u_bitmap_merge (
        .current (bitmap_current),
        .mask    (e7_mask),
        .stale   (matched_stale),
        .zero    (bitmap_zero),
        .fill    (bitmap_fill),
        .clear   (bitmap_clear),
        .din     (bitmap_din)
    );

    // heat row, read on port A and written on port B
    rci_sram_2p u_heat (
        .clk       (clk),
        .scan_mode (scan_mode),
        .a_men     (heat_ren),
        .a_wen     (1'b0),
        .a_ren     (heat_ren),
        .a_addr    (heat_read_addr),
        .a_din     (32'd0),
        .a_dout    (heat_dout),
        .b_men     (heat_wen),
        .b_wen     (heat_wen),
        .b_ren     (1'b0),
        .b_addr    (heat_write_addr),
        .b_din     (heat_din),
        .b_dout    ()
    );

    rci_bank_forward #(
        .WIDTH (32),
        .WAYS  (4),
        .DEPTH (2)
    ) u_heat_forward (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .read_done    (heat_read_done),
        .write        (heat_wen),
        .same_update  (same_update),
        .same_history (same_history),
        .dout         (heat_dout),
        .din          (heat_din),
        .current      (heat_current)
    );

    rci_bank_heat_merge u_heat_merge (
        .current   (heat_current),
        .init_heat (init_heat),
        .load      (heat_load),
        .increment (heat_increment),
        .halve     (heat_halve),
        .din       (heat_din)
    );

    // bucket update
    rci_bank_update u_update (
        .op                (e7_op),
        .refuse            (e7_refuse),
        .error             (e7_error),
        .tag               (e7_tag),
        .mask              (e7_mask),
        .covered           (e7_covered),
        .ways              (e7_ways),
        .write_ways        (e7_write_ways),
        .matched           (matched),
        .matched_stale     (matched_stale),
        .matched_cancelled (matched_cancelled),
        .fill_full         (fill_full),
        .any_free          (any_free),
        .tags              ({tag1_current, tag0_current}),
        .bitmaps           (bitmap_current),
        .heats             (heat_current),
        .tag_load          (tag_load),
        .tag_clear         (tag_clear),
        .bitmap_zero       (bitmap_zero),
        .bitmap_fill       (bitmap_fill),
        .bitmap_clear      (bitmap_clear),
        .heat_load         (heat_load),
        .heat_increment    (heat_increment),
        .heat_halve        (heat_halve),
        .allocate_fill     (allocate_fill),
        .allocate_write    (allocate_write),
        .new_ways          (new_ways),
        .cancel            (cancel),
        .respond           (respond),
        .status            (status),
        .way_select        (way_select),
        .free_fill         (free_fill),
        .free_write        (free_write),
        .stray_end         (stray_end),
        .stray_cpl         (stray_cpl)
    );

    rci_bank_response u_response (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_mode      (scan_mode),
        .respond        (respond),
        .admit          (e7_admit),
        .status         (status),
        .id             (e7_id),
        .bucket         (e7_bucket),
        .tag            (e7_tag),
        .way_select     (way_select),
        .heats          (heat_din),
        .fill           (allocate_fill),
        .fill_entry     (fill_entry),
        .fill_gen       (fill_gen),
        .free_fill      (free_fill),
        .free_write     (free_write),
        .stray_end      (stray_end),
        .stray_cpl      (stray_cpl),
        .rsp_valid      (rsp_valid),
        .rsp_admit      (rsp_admit),
        .rsp_status     (rsp_status),
        .rsp_id         (rsp_id),
        .rsp_bucket     (rsp_bucket),
        .rsp_way        (rsp_way),
        .rsp_heat       (rsp_heat),
        .rsp_tag        (rsp_tag),
        .rsp_fill       (rsp_fill),
        .rsp_fill_entry (rsp_fill_entry),
        .rsp_fill_gen   (rsp_fill_gen),
        .rsp_free_fill  (rsp_free_fill),
        .rsp_free_write (rsp_free_write),
        .rsp_stray_end  (rsp_stray_end),
        .rsp_stray_cpl  (rsp_stray_cpl)
    );

endmodule
