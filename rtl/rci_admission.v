module rci_admission (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         admit_en,
    input  wire [3:0]   admit_thresh,
    input  wire [15:0]  halve_interval,
    input  wire [3:0]   miss_valid,
    input  wire [167:0] miss_hash,
    output wire         adm_valid,
    output wire [41:0]  adm_hash,
    input  wire         adm_ready,
    output reg  [2:0]   drop_count,
    output reg          ready
);

    localparam [1:0] OP_NONE      = 2'd0;
    localparam [1:0] OP_INCREMENT = 2'd1;
    localparam [1:0] OP_HALVE     = 2'd2;
    localparam [1:0] OP_CLEAR     = 2'd3;

    reg  [2:0]  miss_write_ptr;
    reg  [2:0]  miss_read_ptr;
    reg  [3:0]  miss_count;
    wire [41:0] miss_stored [0:7];

    reg         halving;
    reg  [8:0]  sweep_word;
    reg  [15:0] candidates;

    reg         read_candidate;
    reg  [41:0] read_hash;
    reg         update_candidate;
    reg  [41:0] update_hash;

    reg  [1:0]  admit_write_ptr;
    reg  [1:0]  admit_read_ptr;
    reg  [2:0]  admit_count;
    wire [41:0] admit_stored [0:3];

    // issue
    wire sweeping = ~ready | halving;
    wire take = ~sweeping & (miss_count != 4'd0);
    wire [41:0] head = miss_stored[miss_read_ptr];
    wire [11:0] row1_index = head[41:30] ^ head[23:12];

    wire [1:0] issue_op = sweeping ? (ready ? OP_HALVE : OP_CLEAR) : (take ? OP_INCREMENT : OP_NONE);
    wire [8:0] issue_word0 = sweeping ? sweep_word : head[11:3];
    wire [8:0] issue_word1 = sweeping ? sweep_word : row1_index[11:3];

    // miss queue, lanes in bank order
    wire [3:0] offered = miss_valid & {4{admit_en}};
    wire [3:0] room = 4'd8 - miss_count + {3'd0, take};

    wire [1:0] rank [0:3];
    wire [2:0] slot [0:3];
    wire [3:0] accepted;

    assign rank[0] = 2'd0;
    assign rank[1] = {1'b0, offered[0]};
    assign rank[2] = {1'b0, offered[0]} + {1'b0, offered[1]};
    assign rank[3] = {1'b0, offered[0]} + {1'b0, offered[1]} + {1'b0, offered[2]};

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_lane
            assign slot[n] = miss_write_ptr + {1'b0, rank[n]};
            assign accepted[n] = offered[n] & ({2'd0, rank[n]} < room);
        end
    endgenerate

    wire [2:0] offer_total = {2'd0, offered[0]} + {2'd0, offered[1]} + {2'd0, offered[2]} + {2'd0, offered[3]};
    wire [2:0] accept_total = {2'd0, accepted[0]} + {2'd0, accepted[1]} + {2'd0, accepted[2]} + {2'd0, accepted[3]};

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_miss
            wire [3:0]  select;
            wire        entry_clk;
            reg  [41:0] data;

            assign select[0] = accepted[0] & (slot[0] == j);
            assign select[1] = accepted[1] & (slot[1] == j);
            assign select[2] = accepted[2] & (slot[2] == j);
            assign select[3] = accepted[3] & (slot[3] == j);

            wire [41:0] incoming = ({42{select[0]}} & miss_hash[41:0])
                                 | ({42{select[1]}} & miss_hash[83:42])
                                 | ({42{select[2]}} & miss_hash[125:84])
                                 | ({42{select[3]}} & miss_hash[167:126]);

            rci_clock_gate u_gate (
                .clk       (clk),
                .enable    (|select),
                .scan_mode (scan_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    data <= 42'd0;
                end else begin
                    data <= incoming;
                end
            end

            assign miss_stored[j] = data;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            miss_write_ptr <= 3'd0;
            miss_read_ptr <= 3'd0;
            miss_count <= 4'd0;
        end else begin
            miss_write_ptr <= miss_write_ptr + accept_total;
            miss_read_ptr <= miss_read_ptr + {2'd0, take};
            miss_count <= miss_count + {1'b0, accept_total} - {3'd0, take};
        end
    end

    // clear sweep after reset, then halving passes
    wire sweep_clk;
    wire last_word = sweep_word == 9'd511;

    rci_clock_gate u_gate_sweep (
        .clk       (clk),
        .enable    (sweeping),
        .scan_mode (scan_mode),
        .gated_clk (sweep_clk)
    );

    always @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_word <= 9'd0;
        end else begin
            sweep_word <= sweep_word + 9'd1;
        end
    end

    wire [16:0] candidates_next = {1'b0, candidates} + 17'd1;
    wire halving_due = (halve_interval != 16'd0) & (candidates_next >= {1'b0, halve_interval});
    wire candidates_clk;

    rci_clock_gate u_gate_candidates (
        .clk       (clk),
        .enable    (take),
        .scan_mode (scan_mode),
        .gated_clk (candidates_clk)
    );

    always @(posedge candidates_clk or negedge rst_n) begin
        if (!rst_n) begin
            candidates <= 16'd0;
        end else if (halving_due | (halve_interval == 16'd0)) begin
            candidates <= 16'd0;
        end else begin
            candidates <= candidates_next[15:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
            halving <= 1'b0;
        end else begin
            if (sweeping & last_word) begin
                ready <= 1'b1;
            end
            if (take & halving_due) begin
                halving <= 1'b1;
            end else if (halving & last_word) begin
                halving <= 1'b0;
            end
        end
    end

    // count-min rows
    wire        row0_read;
    wire [31:0] row0_read_data;
    wire        row0_write;
    wire [8:0]  row0_write_word;
    wire [31:0] row0_write_data;
    wire        row0_reached;
    wire        row0_equal;

    wire        row1_read;
    wire [31:0] row1_read_data;
    wire        row1_write;
    wire [8:0]  row1_write_word;
    wire [31:0] row1_write_data;
    wire        row1_reached;
    wire        row1_equal;

    rci_admission_row u_row0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .issue_op      (issue_op),
        .issue_word    (issue_word0),
        .issue_counter (head[2:0]),
        .read_enable   (row0_read),
        .read_data     (row0_read_data),
        .write_enable  (row0_write),
        .write_word    (row0_write_word),
        .write_data    (row0_write_data),
        .threshold     (admit_thresh),
        .count_reached (row0_reached),
        .count_equal   (row0_equal)
    );

    rci_admission_row u_row1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .issue_op      (issue_op),
        .issue_word    (issue_word1),
        .issue_counter (row1_index[2:0]),
        .read_enable   (row1_read),
        .read_data     (row1_read_data),
        .write_enable  (row1_write),
        .write_word    (row1_write_word),
        .write_data    (row1_write_data),
        .threshold     (admit_thresh),
        .count_reached (row1_reached),
        .count_equal   (row1_equal)
    );

    rci_sram_2p u_cm0 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .a_men     (row0_read),
        .a_wen     (1'b0),
        .a_ren     (row0_read),
        .a_addr    (issue_word0),
        .a_din     (32'd0),
        .a_dout    (row0_read_data),
        .b_men     (row0_write),
        .b_wen     (row0_write),
        .b_ren     (1'b0),
        .b_addr    (row0_write_word),
        .b_din     (row0_write_data),
        .b_dout    ()
    );

    rci_sram_2p u_cm1 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .a_men     (row1_read),
        .a_wen     (1'b0),
        .a_ren     (row1_read),
        .a_addr    (issue_word1),
        .a_din     (32'd0),
        .a_dout    (row1_read_data),
        .b_men     (row1_write),
        .b_wen     (row1_write),
        .b_ren     (1'b0),
        .b_addr    (row1_write_word),
        .b_din     (row1_write_data),
        .b_dout    ()
    );

    // candidate key alongside the rows
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_candidate <= 1'b0;
            read_hash <= 42'd0;
            update_candidate <= 1'b0;
            update_hash <= 42'd0;
        end else begin
            read_candidate <= take;
            read_hash <= head;
            update_candidate <= read_candidate;
            update_hash <= read_hash;
        end
    end

    // admission decision
    // each row compares its own count with the threshold so that two bits
    // cross between the rows. the smaller count equals the threshold when both
    // reach it and one of them equals it
    wire admit = update_candidate & row0_reached & row1_reached & (row0_equal | row1_equal);

    // admitted queue
    wire admit_pop = adm_valid & adm_ready;
    wire admit_push = admit & ((admit_count != 3'd4) | admit_pop);

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_admitted
            wire        entry_clk;
            reg  [41:0] data;

            rci_clock_gate u_gate (
                .clk       (clk),
                .enable    (admit_push & (admit_write_ptr == k)),
                .scan_mode (scan_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    data <= 42'd0;
                end else begin
                    data <= update_hash;
                end
            end

            assign admit_stored[k] = data;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            admit_write_ptr <= 2'd0;
            admit_read_ptr <= 2'd0;
            admit_count <= 3'd0;
        end else begin
            admit_write_ptr <= admit_write_ptr + {1'b0, admit_push};
            admit_read_ptr <= admit_read_ptr + {1'b0, admit_pop};
            admit_count <= admit_count + {2'd0, admit_push} - {2'd0, admit_pop};
        end
    end

    assign adm_valid = admit_count != 3'd0;
    assign adm_hash = admit_stored[admit_read_ptr];

    // dropped candidates
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= 3'd0;
        end else begin
            drop_count <= (offer_total - accept_total) + {2'd0, admit & ~admit_push};
        end
    end

endmodule
