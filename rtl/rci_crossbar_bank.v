module rci_crossbar_bank #(
    parameter IFW_DEPTH = 32,
    parameter TABLE_BITS = 6,
    parameter HOST_DEPTH = 6,
    parameter HOST_POINTER_BITS = 3,
    parameter HOST_COUNT_BITS = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         fill_en,

    input  wire         host_push,
    input  wire [53:0]  host_data,
    output wire         host_full,

    input  wire         event_valid,
    input  wire [56:0]  event_head,
    input  wire [35:0]  event_buckets,
    input  wire [3:0]   event_occupied,
    input  wire         spill_here,
    input  wire [8:0]   spill_bucket,
    output wire         event_pop,

    input  wire         completion_valid,
    input  wire [7:0]   completion_head,
    output wire         completion_pop,

    input  wire         admit_valid,
    input  wire [39:0]  admit_key,
    input  wire         admit_credit,
    output wire         admit_grant,
    output wire         admit_reserve,

    input  wire         age_valid,
    input  wire [8:0]   age_bucket,
    output wire         age_grant,

    output wire         host_credit_request,
    input  wire         host_credit,
    input  wire         credit_claimed,
    input  wire [5:0]   credit_in_flight,
    output wire         credit_return,
    output wire [5:0]   credit_history,
    output reg          untracked_any,

    output reg          req_valid,
    output reg  [2:0]   req_op,
    output reg          req_admit,
    output reg          req_refuse,
    output reg  [8:0]   req_bucket,
    output reg  [30:0]  req_tag,
    output reg  [15:0]  req_mask,
    output reg  [7:0]   req_id,
    output reg  [4:0]   req_entry,
    output reg  [1:0]   req_gen,
    output reg          req_error,

    input  wire         rsp_valid,
    input  wire         rsp_admit,
    input  wire [3:0]   rsp_status,
    input  wire [7:0]   rsp_id,
    input  wire [8:0]   rsp_bucket,
    input  wire [1:0]   rsp_way,
    input  wire [7:0]   rsp_heat,
    input  wire [30:0]  rsp_tag,
    input  wire         rsp_fill,
    input  wire [4:0]   rsp_fill_entry,
    input  wire [1:0]   rsp_fill_gen,
    input  wire         rsp_free_fill,
    input  wire         rsp_free_write,
    input  wire         rsp_stray_end,
    input  wire         rsp_stray_cpl,

    output reg          ret_valid,
    output reg          ret_admit,
    output reg  [3:0]   ret_status,
    output reg  [7:0]   ret_id,
    output reg  [8:0]   ret_bucket,
    output reg  [1:0]   ret_way,
    output reg  [7:0]   ret_heat,
    output reg  [30:0]  ret_tag,
    output reg          ret_fill,
    output reg  [4:0]   ret_fill_entry,
    output reg  [1:0]   ret_fill_gen,
    output reg          ret_stray_end,
    output reg          ret_stray_cpl
);

    localparam [2:0] OP_LOOKUP     = 3'd0;
    localparam [2:0] OP_INSERT     = 3'd1;
    localparam [2:0] OP_START      = 3'd3;
    localparam [2:0] OP_UNTRACKED  = 3'd4;
    localparam [2:0] OP_END        = 3'd5;
    localparam [2:0] OP_COMPLETION = 3'd6;
    localparam [2:0] OP_AGE        = 3'd7;

    reg [1:0]            sram_write_history;
    reg [1:0]            completion_history;
    reg [1:0]            table_history;
    reg [8:0]            table_bucket0;
    reg [8:0]            table_bucket1;
    reg [5:0]            reserved_history;
    reg [5:0]            take_history;
    reg [5:0]            free_history;
    reg [TABLE_BITS-1:0] table_used;
    reg                  table_taken;
    reg [255:0]          untracked;
    reg                  ret_free_fill;
    reg                  ret_free_write;

    // host queue
    wire [53:0]                host_head;
    wire [HOST_COUNT_BITS-1:0] host_count;
    wire                       host_pop;

    rci_fifo #(
        .WIDTH        (54),
        .DEPTH        (HOST_DEPTH),
        .POINTER_BITS (HOST_POINTER_BITS),
        .COUNT_BITS   (HOST_COUNT_BITS)
    ) u_host_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .push      (host_push),
        .push_data (host_data),
        .pop       (host_pop),
        .head      (host_head),
        .count     (host_count),
        .entries   (),
        .occupied  ()
    );

    assign host_full = host_count == HOST_DEPTH;

    wire        host_valid = host_count != {HOST_COUNT_BITS{1'b0}};
    wire [2:0]  host_op = {1'b0, host_head[53:52]};
    wire [7:0]  host_tag = host_head[51:44];
    wire [30:0] host_key_tag = host_head[43:13];
    wire [8:0]  host_bucket = host_head[12:4];
    wire [3:0]  host_sub = host_head[3:0];
    wire        host_insert = host_op == OP_INSERT;
    wire        host_writes = host_op != OP_LOOKUP;

    wire        event_end = event_head[56];
    wire [7:0]  event_id = event_head[55:48];
    wire [30:0] event_tag = event_head[47:17];
    wire [8:0]  event_bucket = event_head[16:8];
    wire [3:0]  event_first = event_head[7:4];
    wire [3:0]  event_count = event_head[3:0];

    wire [30:0] admit_tag = admit_key[39:9];
    wire [8:0]  admit_bucket = admit_key[8:0];

    // holds
    wire slot_blocked = sram_write_history[1];
    wire bank_held = completion_history[0] | completion_history[1];

    wire event_recent = (table_history[0] & (table_bucket0 == event_bucket)) | (table_history[1] & (table_bucket1 == event_bucket));
    wire host_recent = (table_history[0] & (table_bucket0 == host_bucket)) | (table_history[1] & (table_bucket1 == host_bucket));
    wire admit_recent = (table_history[0] & (table_bucket0 == admit_bucket)) | (table_history[1] & (table_bucket1 == admit_bucket));
    wire age_recent = (table_history[0] & (table_bucket0 == age_bucket)) | (table_history[1] & (table_bucket1 == age_bucket));

    // host and admission wait behind a queued write event on their bucket
    wire [3:0] host_event_match;
    wire [3:0] admit_event_match;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_event_match
            assign host_event_match[i] = event_occupied[i] & (event_buckets[9*i +: 9] == host_bucket);
            assign admit_event_match[i] = event_occupied[i] & (event_buckets[9*i +: 9] == admit_bucket);
        end
    endgenerate

    wire host_behind = (|host_event_match) | (spill_here & (spill_bucket == host_bucket));
    wire admit_behind = (|admit_event_match) | (spill_here & (spill_bucket == admit_bucket));

    // table_held counts every entry taken, an insert's from its grant until
    // its response, and every entry not yet given back.
    wire [TABLE_BITS-1:0] table_held = table_used + {{(TABLE_BITS-1){1'b0}}, table_taken};
    wire tracked = table_held < IFW_DEPTH;
    wire table_pending = (|take_history) | (|free_history);

    // arbiter: completions, write events, host, admission, aging
    wire completion_eligible = completion_valid & ~bank_held & ~slot_blocked;
    wire event_eligible = event_valid & ~bank_held & ~event_recent & (event_end | ~slot_blocked);
    wire host_eligible = host_valid & ~bank_held & ~slot_blocked & ~host_recent & ~host_behind;
    wire admit_eligible = admit_valid & admit_credit & ~bank_held & ~slot_blocked & ~admit_recent & ~admit_behind;
    wire age_eligible = age_valid & ~bank_held & ~age_recent;

    // a write start that finds the table full while an operation of this
    // bank that can give an entry back is in flight, and a host insert that
    // finds no credit while an insert's credit is in flight (host_wait), wait
    // for those outcomes, which serial execution would see. The sources below
    // a waiting one are held meanwhile, and completions with a waiting write
    // start, so that no grant after the wait began can extend it.
    reg  event_waiting;
    wire host_wait;

    wire event_wait = ~event_end & ~tracked & table_pending;

    wire grant_completion = completion_eligible & ~event_waiting;
    wire event_turn = event_eligible & ~grant_completion;
    wire grant_event = event_turn & ~event_wait;
    wire host_turn = host_eligible & ~event_eligible & ~grant_completion;
    wire grant_host = host_turn & ~host_wait;
    wire grant_admit = admit_eligible & ~host_eligible & ~event_eligible & ~grant_completion;
    wire grant_age = age_eligible & ~admit_eligible & ~host_eligible & ~event_eligible & ~grant_completion;
    wire grant_any = grant_completion | grant_event | grant_host | grant_admit | grant_age;

    // the request register's clock also runs in a cycle that waits; it then
    // loads a request that req_valid does not carry.
    wire request_load = completion_eligible | event_eligible | host_eligible | admit_eligible | age_eligible;

    assign completion_pop = grant_completion;
    assign event_pop = grant_event;
    assign host_pop = grant_host;
    assign admit_grant = grant_admit;
    assign age_grant = grant_age;

    // untracked writes
    // a set or clear lands one cycle after its grant to keep the grant off the
    // 256 write enables, and the pending change is forwarded to the lookup.
    reg       change_valid;
    reg       change_set;
    reg [7:0] change_id;

    wire untracked_hit = (change_valid && change_id == event_id) ? change_set : untracked[event_id];
    wire set_untracked = grant_event & ~event_end & ~tracked;
    wire clear_untracked = grant_event & event_end & untracked_hit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            change_valid <= 1'b0;
            change_set <= 1'b0;
            change_id <= 8'd0;
            untracked_any <= 1'b0;
        end else begin
            change_valid <= set_untracked | clear_untracked;
            change_set <= set_untracked;
            change_id <= event_id;
            untracked_any <= (|untracked) | (change_valid & change_set) | set_untracked;
        end
    end

    genvar w;
    generate
        for (w = 0; w < 256; w = w + 1) begin : g_untracked
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    untracked[w] <= 1'b0;
                end else if (change_valid && change_id == w) begin
                    untracked[w] <= change_set;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_waiting <= 1'b0;
        end else begin
            event_waiting <= event_turn & event_wait;
        end
    end

    // promotion credits
    wire refuse_common = ~fill_en | untracked_any;

    assign host_credit_request = host_turn & host_insert & ~refuse_common;
    assign admit_reserve = grant_admit & ~refuse_common;

    // a host insert left without a credit waits for the outcomes of the
    // credits held when it first found none: one claimed ahead of it in that
    // cycle is known 7 cycles later, one reserved k + 1 cycles before it
    // (credit_in_flight[k]) 6 - k cycles later. Claims made after that
    // cycle do not extend the wait.
    reg       credit_waiting;
    reg [2:0] credit_wait_left;

    wire credit_short = host_credit_request & ~host_credit;
    wire credit_wait_start = credit_short & ~credit_waiting & (credit_claimed | (|credit_in_flight));

    wire [2:0] credit_wait_first = credit_claimed ? 3'd6
                                 : credit_in_flight[0] ? 3'd5
                                 : credit_in_flight[1] ? 3'd4
                                 : credit_in_flight[2] ? 3'd3
                                 : credit_in_flight[3] ? 3'd2
                                 : credit_in_flight[4] ? 3'd1
                                 : 3'd0;

    assign host_wait = credit_short & (credit_waiting ? (credit_wait_left != 3'd0) : credit_wait_start);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_waiting <= 1'b0;
            credit_wait_left <= 3'd0;
        end else if (grant_host) begin
            credit_waiting <= 1'b0;
            credit_wait_left <= 3'd0;
        end else if (credit_wait_start) begin
            credit_waiting <= 1'b1;
            credit_wait_left <= credit_wait_first;
        end else if (credit_wait_left != 3'd0) begin
            credit_wait_left <= credit_wait_left - 3'd1;
        end
    end

    wire host_refuse = refuse_common | ~host_credit;
    wire reserve = (host_credit_request & host_credit) | admit_reserve;

    // request fields
    wire [2:0] event_op = event_end ? OP_END : (tracked ? OP_START : OP_UNTRACKED);
    wire [4:0] event_last = {1'b0, event_first} + {1'b0, event_count};

    wire [15:0] event_mask;
    wire [15:0] host_mask;

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : g_mask
            assign event_mask[b] = (event_first <= b) & (b <= event_last);
            assign host_mask[b] = host_sub == b;
        end
    endgenerate

    wire [2:0] next_op = ({3{grant_completion}} & OP_COMPLETION)
                       | ({3{grant_event}} & event_op)
                       | ({3{grant_host}} & host_op)
                       | ({3{grant_admit}} & OP_INSERT)
                       | ({3{grant_age}} & OP_AGE);

    wire [8:0] next_bucket = ({9{grant_event}} & event_bucket)
                           | ({9{grant_host}} & host_bucket)
                           | ({9{grant_admit}} & admit_bucket)
                           | ({9{grant_age}} & age_bucket);

    wire [30:0] next_tag = ({31{grant_event}} & event_tag)
                         | ({31{grant_host}} & host_key_tag)
                         | ({31{grant_admit}} & admit_tag);

    wire [15:0] next_mask = ({16{grant_event}} & event_mask)
                          | ({16{grant_host}} & host_mask);

    wire [7:0] next_id = ({8{grant_event}} & event_id)
                       | ({8{grant_host}} & host_tag);

    wire next_refuse = (grant_host & host_insert & host_refuse) | (grant_admit & refuse_common);

    // crossbar output register, drives the bank pins
    wire request_clk;

    rci_clock_gate u_gate_request (
        .clk       (clk),
        .enable    (request_load),
        .scan_mode (scan_mode),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            req_op <= 3'd0;
            req_admit <= 1'b0;
            req_refuse <= 1'b0;
            req_bucket <= 9'd0;
            req_tag <= 31'd0;
            req_mask <= 16'd0;
            req_id <= 8'd0;
            req_entry <= 5'd0;
            req_gen <= 2'd0;
            req_error <= 1'b0;
        end else begin
            req_op <= next_op;
            req_admit <= grant_admit;
            req_refuse <= next_refuse;
            req_bucket <= next_bucket;
            req_tag <= next_tag;
            req_mask <= next_mask;
            req_id <= next_id;
            req_entry <= completion_head[4:0];
            req_gen <= completion_head[6:5];
            req_error <= completion_head[7];
        end
    end

    // a write end found in the untracked set takes its arbiter slot but is
    // not sent to the bank.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
        end else begin
            req_valid <= grant_any & ~clear_untracked;
        end
    end

    // issue history for the slot rule and the same-bucket hold
    wire sram_write = grant_completion | (grant_event & ~event_end) | (grant_host & host_writes) | grant_admit;
    wire table_write = grant_event | (grant_host & host_writes) | grant_admit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_write_history <= 2'b00;
            completion_history <= 2'b00;
            table_history <= 2'b00;
            table_bucket0 <= 9'd0;
            table_bucket1 <= 9'd0;
        end else begin
            sram_write_history <= {sram_write_history[0], sram_write};
            completion_history <= {completion_history[0], grant_completion};
            table_history <= {table_history[0], table_write};
            table_bucket0 <= next_bucket;
            table_bucket1 <= table_bucket0;
        end
    end

    // response return register
    wire return_clk;

    rci_clock_gate u_gate_return (
        .clk       (clk),
        .enable    (rsp_valid),
        .scan_mode (scan_mode),
        .gated_clk (return_clk)
    );

    always @(posedge return_clk or negedge rst_n) begin
        if (!rst_n) begin
            ret_admit <= 1'b0;
            ret_status <= 4'd0;
            ret_id <= 8'd0;
            ret_bucket <= 9'd0;
            ret_way <= 2'd0;
            ret_heat <= 8'd0;
            ret_tag <= 31'd0;
            ret_fill_entry <= 5'd0;
            ret_fill_gen <= 2'd0;
        end else begin
            ret_admit <= rsp_admit;
            ret_status <= rsp_status;
            ret_id <= rsp_id;
            ret_bucket <= rsp_bucket;
            ret_way <= rsp_way;
            ret_heat <= rsp_heat;
            ret_tag <= rsp_tag;
            ret_fill_entry <= rsp_fill_entry;
            ret_fill_gen <= rsp_fill_gen;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ret_valid <= 1'b0;
            ret_fill <= 1'b0;
            ret_free_fill <= 1'b0;
            ret_free_write <= 1'b0;
            ret_stray_end <= 1'b0;
            ret_stray_cpl <= 1'b0;
        end else begin
            ret_valid <= rsp_valid;
            ret_fill <= rsp_valid & rsp_fill;
            ret_free_fill <= rsp_free_fill;
            ret_free_write <= rsp_free_write;
            ret_stray_end <= rsp_stray_end;
            ret_stray_cpl <= rsp_stray_cpl;
        end
    end

    // the bank answers exactly four cycles after its request register, so a
    // reserved credit is matched to its response by position.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved_history <= 6'd0;
        end else begin
            reserved_history <= {reserved_history[4:0], reserve};
        end
    end

    assign credit_return = reserved_history[5] & ~ret_fill;
    assign credit_history = reserved_history;

    // table credits, an entry taken in one cycle is added in the next. An
    // insert sent to the bank takes an entry until its response, which keeps
    // it only with a fill; one refused here takes none. A write end sent to
    // the bank and a completion may give one back with their responses.
    wire insert_take = (grant_host & host_insert & ~host_refuse) | (grant_admit & ~refuse_common);
    wire table_take = (grant_event & ~event_end & tracked) | insert_take;
    wire table_free = (grant_event & event_end & ~clear_untracked) | grant_completion;
    wire [1:0] table_give = {1'b0, take_history[5] & ~ret_fill} + {1'b0, ret_free_fill} + {1'b0, ret_free_write};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_history <= 6'd0;
            free_history <= 6'd0;
        end else begin
            take_history <= {take_history[4:0], insert_take};
            free_history <= {free_history[4:0], table_free};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_used <= {TABLE_BITS{1'b0}};
            table_taken <= 1'b0;
        end else begin
            table_used <= table_held - {{(TABLE_BITS-2){1'b0}}, table_give};
            table_taken <= table_take;
        end
    end

endmodule
