module rci_response_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,

    input  wire [3:0]   ret_valid,
    input  wire [3:0]   ret_admit,
    input  wire [15:0]  ret_status,
    input  wire [31:0]  ret_id,
    input  wire [35:0]  ret_bucket,
    input  wire [7:0]   ret_way,
    input  wire [31:0]  ret_heat,
    input  wire [123:0] ret_tag,

    input  wire         error_valid,
    input  wire [7:0]   error_tag,
    output wire         error_taken,

    output reg          host_rsp_valid,
    output reg  [31:0]  host_rsp_data,

    output wire [3:0]   miss_valid,
    output wire [167:0] miss_hash,
    output reg  [2:0]   admit_inserted
);

    localparam [3:0] STATUS_MISS     = 4'd1;
    localparam [3:0] STATUS_INSERTED = 4'd4;
    localparam [3:0] STATUS_ERROR    = 4'd8;

    reg [4:0] write_ptr;
    reg [4:0] read_ptr;
    reg [5:0] count;

    wire [31:0] stored [0:31];

    // candidates: banks 0 to 3, then a reserved-opcode answer
    wire [3:0]  host_valid = ret_valid & ~ret_admit;
    wire [31:0] candidate [0:4];

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_bank
            wire [1:0] bank = n;

            assign candidate[n] = {ret_heat[8*n+7 -: 7], ret_way[2*n +: 2], ret_bucket[9*n +: 9], bank, ret_status[4*n +: 4], ret_id[8*n +: 8]};
            assign miss_valid[n] = ret_valid[n] & ~ret_admit[n] & (ret_status[4*n +: 4] == STATUS_MISS);
            assign miss_hash[42*n +: 42] = {ret_tag[31*n +: 31], ret_bucket[9*n +: 9], bank};
        end
    endgenerate

    assign candidate[4] = {20'd0, STATUS_ERROR, error_tag};

    wire [3:0] inserted = ret_valid & ret_admit & {ret_status[15:12] == STATUS_INSERTED, ret_status[11:8] == STATUS_INSERTED, ret_status[7:4] == STATUS_INSERTED, ret_status[3:0] == STATUS_INSERTED};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            admit_inserted <= 3'd0;
        end else begin
            admit_inserted <= {2'd0, inserted[0]} + {2'd0, inserted[1]} + {2'd0, inserted[2]} + {2'd0, inserted[3]};
        end
    end

    // the reserved-opcode answer waits for a cycle in which fewer than four
    // banks answer.
    assign error_taken = error_valid & ~(&host_valid);

    wire [4:0] offered = {error_taken, host_valid};

    wire [2:0] position [0:4];

    assign position[0] = 3'd0;
    assign position[1] = {2'd0, offered[0]};
    assign position[2] = position[1] + {2'd0, offered[1]};
    assign position[3] = position[2] + {2'd0, offered[2]};
    assign position[4] = position[3] + {2'd0, offered[3]};

    wire [2:0] offered_count = position[4] + {2'd0, offered[4]};

    // bypass: with the queue empty the first candidate goes straight out
    wire empty = count == 6'd0;
    wire sending = ~empty | (|offered);

    wire [31:0] first = offered[0] ? candidate[0] :
                        offered[1] ? candidate[1] :
                        offered[2] ? candidate[2] :
                        offered[3] ? candidate[3] :
                                     candidate[4];

    wire [4:0] queued;
    wire [1:0] lane [0:4];

    generate
        for (n = 0; n < 5; n = n + 1) begin : g_candidate
            wire [2:0] slot = position[n] - {2'd0, empty};

            assign queued[n] = offered[n] & ~(empty & position[n] == 3'd0);
            assign lane[n] = write_ptr[1:0] + slot[1:0];
        end
    endgenerate

    wire [2:0] queued_count = offered_count - {2'd0, empty & (|offered)};

    // four write lanes, lane l holds entries l, l+4, l+8 and so on
    genvar l;
    genvar r;
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_lane
            wire [4:0] hit;

            assign hit[0] = queued[0] & (lane[0] == l);
            assign hit[1] = queued[1] & (lane[1] == l);
            assign hit[2] = queued[2] & (lane[2] == l);
            assign hit[3] = queued[3] & (lane[3] == l);
            assign hit[4] = queued[4] & (lane[4] == l);

            wire [31:0] data = ({32{hit[0]}} & candidate[0])
                             | ({32{hit[1]}} & candidate[1])
                             | ({32{hit[2]}} & candidate[2])
                             | ({32{hit[3]}} & candidate[3])
                             | ({32{hit[4]}} & candidate[4]);

            wire [2:0] row = write_ptr[4:2] + {2'd0, l < write_ptr[1:0]};

            for (r = 0; r < 8; r = r + 1) begin : g_row
                wire        entry_clk;
                reg  [31:0] entry;

                rci_clock_gate u_gate (
                    .clk       (clk),
                    .enable    ((|hit) & (row == r)),
                    .scan_mode (scan_mode),
                    .gated_clk (entry_clk)
                );

                always @(posedge entry_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        entry <= 32'd0;
                    end else begin
                        entry <= data;
                    end
                end

                assign stored[4*r + l] = entry;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 5'd0;
            read_ptr <= 5'd0;
            count <= 6'd0;
        end else begin
            write_ptr <= write_ptr + {2'd0, queued_count};
            read_ptr <= read_ptr + {4'd0, ~empty};
            count <= count + {3'd0, queued_count} - {5'd0, ~empty};
        end
    end

    // host response register
    wire response_clk;

    rci_clock_gate u_gate_response (
        .clk       (clk),
        .enable    (sending),
        .scan_mode (scan_mode),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_rsp_data <= 32'd0;
        end else begin
            host_rsp_data <= empty ? first : stored[read_ptr];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_rsp_valid <= 1'b0;
        end else begin
            host_rsp_valid <= sending;
        end
    end

endmodule
