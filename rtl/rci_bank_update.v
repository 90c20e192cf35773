module rci_bank_update (
    input  wire [7:0]   op,
    input  wire         refuse,
    input  wire         error,
    input  wire [30:0]  tag,
    input  wire [15:0]  mask,
    input  wire         covered,
    input  wire [3:0]   ways,
    input  wire [3:0]   write_ways,
    input  wire         matched,
    input  wire [15:0]  matched_stale,
    input  wire         matched_cancelled,
    input  wire         fill_full,
    input  wire         any_free,
    input  wire [127:0] tags,
    input  wire [63:0]  bitmaps,
    input  wire [31:0]  heats,

    output wire [3:0]   tag_load,
    output wire [3:0]   tag_clear,
    output wire [3:0]   bitmap_zero,
    output wire [3:0]   bitmap_fill,
    output wire [3:0]   bitmap_clear,
    output wire [3:0]   heat_load,
    output wire [3:0]   heat_increment,
    output wire         heat_halve,

    output wire         allocate_fill,
    output wire         allocate_write,
    output wire [3:0]   new_ways,
    output wire         cancel,

    output wire         respond,
    output reg  [3:0]   status,
    output wire [3:0]   way_select,
    output wire         free_fill,
    output wire         free_write,
    output wire         stray_end,
    output wire         stray_cpl
);

    localparam LOOKUP     = 0;
    localparam INSERT     = 1;
    localparam INVALIDATE = 2;
    localparam WRITE      = 3;
    localparam UNTRACKED  = 4;
    localparam WRITE_END  = 5;
    localparam COMPLETION = 6;
    localparam AGE        = 7;

    localparam HIT         = 4'd0;
    localparam MISS        = 4'd1;
    localparam BUSY        = 4'd2;
    localparam PRESENT     = 4'd3;
    localparam INSERTED    = 4'd4;
    localparam REFUSED     = 4'd5;
    localparam INVALIDATED = 4'd6;
    localparam ABSENT      = 4'd7;

    wire [3:0] valid;
    wire [3:0] tag_equal;
    wire [3:0] hit;
    wire [3:0] block_valid;
    wire [7:0] heat [0:3];
    wire [3:0] eligible;
    wire [3:0] empty;
    wire [3:0] first_empty;
    wire [3:0] coldest;
    wire [3:0] victim;
    wire       le01;
    wire       le02;
    wire       le03;
    wire       le12;
    wire       le13;
    wire       le23;
    wire       present;
    wire       block_hit;
    wire       inserted;
    wire       invalidated;
    wire       fill_done;
    wire       fill_good;
    wire       fill_bad;

    genvar w;

    // tag compare and sub-block check
    generate
        for (w = 0; w < 4; w = w + 1) begin : gen_way
            assign valid[w]       = tags[32*w+31];
            assign tag_equal[w]   = tags[32*w+30:32*w] == tag;
            assign hit[w]         = valid[w] & tag_equal[w];
            assign block_valid[w] = |(bitmaps[16*w+15:16*w] & mask);
            assign heat[w]        = heats[8*w+7:8*w];
        end
    endgenerate

    assign present   = |hit;
    assign block_hit = |(hit & block_valid);

    // victim choice
    assign eligible = ~ways & ~(write_ways & valid);
    assign empty    = eligible & ~valid;

    assign first_empty[0] = empty[0];
    assign first_empty[1] = empty[1] & ~empty[0];
    assign first_empty[2] = empty[2] & ~|empty[1:0];
    assign first_empty[3] = empty[3] & ~|empty[2:0];

    assign le01 = heat[0] <= heat[1];
    assign le02 = heat[0] <= heat[2];
    assign le03 = heat[0] <= heat[3];
    assign le12 = heat[1] <= heat[2];
    assign le13 = heat[1] <= heat[3];
    assign le23 = heat[2] <= heat[3];

    assign coldest[0] = eligible[0] & (~eligible[1] | le01) & (~eligible[2] | le02) & (~eligible[3] | le03);
    assign coldest[1] = eligible[1] & (~eligible[0] | ~le01) & (~eligible[2] | le12) & (~eligible[3] | le13);
    assign coldest[2] = eligible[2] & (~eligible[0] | ~le02) & (~eligible[1] | ~le12) & (~eligible[3] | le23);
    assign coldest[3] = eligible[3] & (~eligible[0] | ~le03) & (~eligible[1] | ~le13) & (~eligible[2] | ~le23);

    assign victim = (|empty) ? first_empty : coldest;

    // outcomes
    assign inserted    = op[INSERT] & ~present & ~covered & ~refuse & ~fill_full & any_free & (|eligible);
    assign invalidated = op[INVALIDATE] & present;
    assign fill_done   = op[COMPLETION] & matched;
    assign fill_good   = fill_done & ~error & ~matched_cancelled & ~(&matched_stale);
    assign fill_bad    = fill_done & ~fill_good;

    // row decisions
    assign tag_load       = {4{inserted}} & victim;
    assign tag_clear      = ({4{invalidated}} & hit) | ({4{fill_bad}} & ways);
    assign bitmap_zero    = tag_load | tag_clear;
    assign bitmap_fill    = {4{fill_good}} & ways;
    assign bitmap_clear   = {4{op[WRITE] | op[UNTRACKED]}} & hit;
    assign heat_load      = tag_load;
    assign heat_increment = {4{op[LOOKUP] & ~covered}} & hit & block_valid;
    assign heat_halve     = op[AGE];

    // table decisions
    // a host-write entry keeps the ways whose tag field matches its tag, and an insert clears its own victim there,
    // because it never writes a tag that has a write in flight
    assign allocate_fill  = inserted;
    assign allocate_write = op[WRITE] & any_free;
    assign new_ways       = op[INSERT] ? victim : tag_equal;
    assign cancel         = invalidated;

    // response
    assign respond    = op[LOOKUP] | op[INSERT] | op[INVALIDATE];
    assign way_select = ({4{respond}} & hit) | tag_load;

    always @(*) begin
        if (op[LOOKUP]) begin
            status = covered ? BUSY : (block_hit ? HIT : MISS);
        end else if (op[INSERT]) begin
            status = present ? PRESENT : (inserted ? INSERTED : REFUSED);
        end else begin
            status = present ? INVALIDATED : ABSENT;
        end
    end

    assign free_fill  = fill_done;
    assign free_write = op[WRITE_END] & matched;
    assign stray_end  = op[WRITE_END] & ~matched;
    assign stray_cpl  = op[COMPLETION] & ~matched;

endmodule
