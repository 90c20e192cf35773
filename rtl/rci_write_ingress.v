module rci_write_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         enable,
    input  wire         wr_evt_valid,
    output reg          wr_evt_ready,
    input  wire [63:0]  wr_evt_data,
    output wire         stall,
    input  wire [3:0]   event_pop,
    output wire [3:0]   event_valid,
    output wire [227:0] event_head,
    output wire [143:0] event_buckets,
    output wire [15:0]  event_occupied,
    output reg          spill_valid,
    output reg  [1:0]   spill_bank,
    output wire [8:0]   spill_bucket
);

    // event as held in E1: {end, id, key, first sub-block, count minus 1}
    localparam E1_BITS = 59;

    reg                main_valid;
    reg [E1_BITS-1:0]  main_data;
    reg                skid_valid;
    reg [E1_BITS-1:0]  skid_data;

    reg                stage_valid;
    reg [8:0]          stage_id;
    reg [41:0]         stage_state;
    reg [7:0]          stage_range;

    reg [56:0]         spill_data;

    wire [E1_BITS-1:0] incoming = {wr_evt_data[58], wr_evt_data[57:50], wr_evt_data[49:40], wr_evt_data[39:8], wr_evt_data[7:4], wr_evt_data[62:59]};
    wire accepted = wr_evt_valid & wr_evt_ready;

    wire move = ~spill_valid;
    assign stall = spill_valid;

    wire main_leave = main_valid & move;
    wire main_free = ~main_valid | main_leave;

    wire skid_valid_next = ~main_free & (skid_valid | accepted);
    wire main_valid_next = main_free ? (skid_valid | accepted) : main_valid;

    // skid register and E1
    wire main_clk;
    wire skid_clk;

    rci_clock_gate u_gate_main (
        .clk       (clk),
        .enable    (main_free & (skid_valid | accepted)),
        .scan_mode (scan_mode),
        .gated_clk (main_clk)
    );

    rci_clock_gate u_gate_skid (
        .clk       (clk),
        .enable    (~main_free & accepted),
        .scan_mode (scan_mode),
        .gated_clk (skid_clk)
    );

    always @(posedge main_clk or negedge rst_n) begin
        if (!rst_n) begin
            main_data <= {E1_BITS{1'b0}};
        end else begin
            main_data <= skid_valid ? skid_data : incoming;
        end
    end

    always @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_data <= {E1_BITS{1'b0}};
        end else begin
            skid_data <= incoming;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            wr_evt_ready <= 1'b0;
        end else begin
            main_valid <= main_valid_next;
            skid_valid <= skid_valid_next;
            wr_evt_ready <= enable & ~skid_valid_next;
        end
    end

    // E2, mix rounds 0 and 1
    wire [41:0] after_round0;
    wire [41:0] after_round1;

    rci_mix_round #(.ROUND(0)) u_round0 (
        .state_in  (main_data[49:8]),
        .state_out (after_round0)
    );

    rci_mix_round #(.ROUND(1)) u_round1 (
        .state_in  (after_round0),
        .state_out (after_round1)
    );

    wire stage_load = main_leave;
    wire stage_clk;

    rci_clock_gate u_gate_stage (
        .clk       (clk),
        .enable    (stage_load),
        .scan_mode (scan_mode),
        .gated_clk (stage_clk)
    );

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_id <= 9'd0;
            stage_state <= 42'd0;
            stage_range <= 8'd0;
        end else begin
            stage_id <= main_data[58:50];
            stage_state <= after_round1;
            stage_range <= main_data[7:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else if (move) begin
            stage_valid <= stage_load;
        end
    end

    // E3, mix rounds 2 and 3, then the event queue write
    wire [41:0] after_round2;
    wire [41:0] hash;

    rci_mix_round #(.ROUND(2)) u_round2 (
        .state_in  (stage_state),
        .state_out (after_round2)
    );

    rci_mix_round #(.ROUND(3)) u_round3 (
        .state_in  (after_round2),
        .state_out (hash)
    );

    // queue entry: {end, id, tag, bucket, first sub-block, count minus 1}
    wire [1:0]  stage_bank = hash[1:0];
    wire [56:0] stage_entry = {stage_id, hash[41:11], hash[10:2], stage_range};

    wire [3:0] queue_full;
    wire [3:0] queue_push;

    // an event whose queue is full waits in the spill register, and the
    // pipeline behind it stops until the spill register has drained.
    wire stage_arrives = move & stage_valid;
    wire stage_blocked = queue_full[stage_bank];
    wire spill_leave = spill_valid & ~queue_full[spill_bank];
    wire spill_load = stage_arrives & stage_blocked;

    wire [3:0] stage_select = {stage_bank == 2'd3, stage_bank == 2'd2, stage_bank == 2'd1, stage_bank == 2'd0};
    wire [3:0] spill_select = {spill_bank == 2'd3, spill_bank == 2'd2, spill_bank == 2'd1, spill_bank == 2'd0};

    assign queue_push = ({4{stage_arrives & ~stage_blocked}} & stage_select) | ({4{spill_leave}} & spill_select);

    wire [56:0] queue_data = spill_valid ? spill_data : stage_entry;

    assign spill_bucket = spill_data[16:8];

    wire spill_clk;

    rci_clock_gate u_gate_spill (
        .clk       (clk),
        .enable    (spill_load),
        .scan_mode (scan_mode),
        .gated_clk (spill_clk)
    );

    always @(posedge spill_clk or negedge rst_n) begin
        if (!rst_n) begin
            spill_bank <= 2'd0;
            spill_data <= 57'd0;
        end else begin
            spill_bank <= stage_bank;
            spill_data <= stage_entry;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spill_valid <= 1'b0;
        end else begin
            spill_valid <= spill_load | (spill_valid & ~spill_leave);
        end
    end

    // event queues, one per bank
    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_queue
            wire [2:0]   count;
            wire [227:0] entries;

            rci_fifo #(
                .WIDTH        (57),
                .DEPTH        (4),
                .POINTER_BITS (2),
                .COUNT_BITS   (3)
            ) u_queue (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_mode (scan_mode),
                .push      (queue_push[n]),
                .push_data (queue_data),
                .pop       (event_pop[n]),
                .head      (event_head[57*n +: 57]),
                .count     (count),
                .entries   (entries),
                .occupied  (event_occupied[4*n +: 4])
            );

            assign queue_full[n] = count[2];
            assign event_valid[n] = count != 3'd0;
            assign event_buckets[36*n +: 9] = entries[16:8];
            assign event_buckets[36*n + 9 +: 9] = entries[57 + 16:57 + 8];
            assign event_buckets[36*n + 18 +: 9] = entries[114 + 16:114 + 8];
            assign event_buckets[36*n + 27 +: 9] = entries[171 + 16:171 + 8];
        end
    endgenerate

endmodule
