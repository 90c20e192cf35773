module rci_promotion (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire [3:0]   fill_valid,
    input  wire [35:0]  fill_bucket,
    input  wire [7:0]   fill_way,
    input  wire [123:0] fill_tag,
    input  wire [19:0]  fill_entry,
    input  wire [7:0]   fill_gen,
    output reg          prom_cmd_valid,
    input  wire         prom_cmd_ready,
    output reg  [63:0]  prom_cmd_data,
    output reg          credit_return
);

    // queue entry: {entry, gen, way, tag, bucket, bank}, entry 0 at the head
    localparam WIDTH = 51;

    wire [WIDTH-1:0] stored [0:7];
    reg  [3:0]       count;

    reg              stage_valid;
    reg  [41:0]      stage_state;
    reg  [10:0]      stage_location;
    reg  [1:0]       stage_way;
    reg  [6:0]       stage_fill_id;

    // handshake along queue, middle stage and output register
    wire output_free = ~prom_cmd_valid | prom_cmd_ready;
    wire stage_free = ~stage_valid | output_free;
    wire pop = (count != 4'd0) & stage_free;
    wire load_output = stage_valid & output_free;

    // incoming fills in bank order, placed behind the queued entries
    wire [WIDTH-1:0] lane [0:3];
    wire [3:0]       slot [0:3];

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_lane
            wire [1:0] bank = n;
            assign lane[n] = {fill_entry[5*n+4:5*n], fill_gen[2*n+1:2*n], fill_way[2*n+1:2*n], fill_tag[31*n+30:31*n], fill_bucket[9*n+8:9*n], bank};
        end
    endgenerate

    assign slot[0] = count;
    assign slot[1] = count + {3'd0, fill_valid[0]};
    assign slot[2] = count + {3'd0, fill_valid[0]} + {3'd0, fill_valid[1]};
    assign slot[3] = count + {3'd0, fill_valid[0]} + {3'd0, fill_valid[1]} + {3'd0, fill_valid[2]};

    wire [2:0] arrivals = {2'd0, fill_valid[0]} + {2'd0, fill_valid[1]} + {2'd0, fill_valid[2]} + {2'd0, fill_valid[3]};

    // queue storage
    // keep the head in entry 0 so that the inverse mix starts at a flip-flop,
    // and decode each slot for both values of pop because pop arrives late from
    // prom_cmd_ready. there is no full check, because the crossbar holds a
    // promotion credit for every command in this unit
    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_entry
            wire [3:0]       stay;
            wire [3:0]       move;
            wire [3:0]       select;
            wire             shift;
            wire [WIDTH-1:0] behind;
            wire             entry_clk;
            reg  [WIDTH-1:0] data;

            if (j < 7) begin : g_behind
                assign behind = stored[j+1];
                assign shift = pop & (count > j + 1);
            end else begin : g_last
                assign behind = {WIDTH{1'b0}};
                assign shift = 1'b0;
            end

            assign stay[0] = fill_valid[0] & (slot[0] == j);
            assign stay[1] = fill_valid[1] & (slot[1] == j);
            assign stay[2] = fill_valid[2] & (slot[2] == j);
            assign stay[3] = fill_valid[3] & (slot[3] == j);

            assign move[0] = fill_valid[0] & (slot[0] == j + 1);
            assign move[1] = fill_valid[1] & (slot[1] == j + 1);
            assign move[2] = fill_valid[2] & (slot[2] == j + 1);
            assign move[3] = fill_valid[3] & (slot[3] == j + 1);

            assign select = pop ? move : stay;

            wire [WIDTH-1:0] incoming = ({WIDTH{select[0]}} & lane[0])
                                      | ({WIDTH{select[1]}} & lane[1])
                                      | ({WIDTH{select[2]}} & lane[2])
                                      | ({WIDTH{select[3]}} & lane[3])
                                      | ({WIDTH{~|select}} & behind);

            rci_clock_gate u_gate (
                .clk       (clk),
                .enable    ((|select) | shift),
                .scan_mode (scan_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    data <= {WIDTH{1'b0}};
                end else begin
                    data <= incoming;
                end
            end

            assign stored[j] = data;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 4'd0;
        end else begin
            count <= count + {1'b0, arrivals} - {3'd0, pop};
        end
    end

    // inverse mix rounds 3 and 2
    wire [WIDTH-1:0] head = stored[0];
    wire [41:0]      after_round3;
    wire [41:0]      after_round2;

    rci_unmix_round #(.ROUND(3)) u_unmix3 (
        .state_in  (head[41:0]),
        .state_out (after_round3)
    );

    rci_unmix_round #(.ROUND(2)) u_unmix2 (
        .state_in  (after_round3),
        .state_out (after_round2)
    );

    wire stage_clk;

    rci_clock_gate u_gate_stage (
        .clk       (clk),
        .enable    (pop),
        .scan_mode (scan_mode),
        .gated_clk (stage_clk)
    );

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_state <= 42'd0;
            stage_location <= 11'd0;
            stage_way <= 2'd0;
            stage_fill_id <= 7'd0;
        end else begin
            stage_state <= after_round2;
            stage_location <= head[10:0];
            stage_way <= head[43:42];
            stage_fill_id <= head[50:44];
        end
    end

    // inverse mix rounds 1 and 0
    wire [41:0] after_round1;
    wire [41:0] key;

    rci_unmix_round #(.ROUND(1)) u_unmix1 (
        .state_in  (stage_state),
        .state_out (after_round1)
    );

    rci_unmix_round #(.ROUND(0)) u_unmix0 (
        .state_in  (after_round1),
        .state_out (key)
    );

    // command register
    wire output_clk;

    rci_clock_gate u_gate_output (
        .clk       (clk),
        .enable    (load_output),
        .scan_mode (scan_mode),
        .gated_clk (output_clk)
    );

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            prom_cmd_data <= 64'd0;
        end else begin
            prom_cmd_data <= {2'b00, stage_fill_id, stage_location[1:0], stage_location[10:2], stage_way, key};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            prom_cmd_valid <= 1'b0;
            credit_return <= 1'b0;
        end else begin
            stage_valid <= pop | (stage_valid & ~output_free);
            prom_cmd_valid <= load_output | (prom_cmd_valid & ~prom_cmd_ready);
            credit_return <= prom_cmd_valid & prom_cmd_ready;
        end
    end

endmodule
