module rci_host_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        enable,
    input  wire        host_cmd_valid,
    output reg         host_cmd_ready,
    input  wire [63:0] host_cmd_data,
    input  wire        response_sent,
    input  wire        write_stall,
    input  wire [3:0]  queue_full,
    output wire [3:0]  queue_push,
    output wire [53:0] queue_data,
    output reg         error_valid,
    output reg  [7:0]  error_tag,
    input  wire        error_taken,
    output wire        accepted,
    output wire        bad_opcode
);

    // command as held in E1: {bad, op, tag, key, sub-block}
    localparam E1_BITS = 57;

    reg                main_valid;
    reg [E1_BITS-1:0]  main_data;
    reg                skid_valid;
    reg [E1_BITS-1:0]  skid_data;
    reg [5:0]          outstanding;

    reg                stage_valid;
    reg [1:0]          stage_op;
    reg [7:0]          stage_tag;
    reg [41:0]         stage_state;
    reg [3:0]          stage_sub;

    reg                spill_valid;
    reg [1:0]          spill_bank;
    reg [53:0]         spill_data;

    // opcode check at the port
    wire [2:0] opcode = host_cmd_data[60:58];
    wire       reserved = opcode[2] | (opcode[1] & opcode[0]);
    wire [E1_BITS-1:0] incoming = {reserved, opcode[1:0], host_cmd_data[57:50], host_cmd_data[49:40], host_cmd_data[39:8], host_cmd_data[7:4]};

    assign accepted = host_cmd_valid & host_cmd_ready;

    // the pipeline stops whenever the write path stops, so a command never
    // passes an event accepted in the same cycle or earlier.
    wire move = ~spill_valid & ~write_stall;

    wire main_bad = main_data[56];
    wire main_leave = main_valid & (main_bad ? ~error_valid : move);
    wire main_free = ~main_valid | main_leave;

    wire skid_valid_next = ~main_free & (skid_valid | accepted);
    wire main_valid_next = main_free ? (skid_valid | accepted) : main_valid;

    assign bad_opcode = main_leave & main_bad;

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

    // outstanding commands, at most 32
    wire [5:0] outstanding_next = outstanding + {5'd0, accepted} - {5'd0, response_sent};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            outstanding <= 6'd0;
            host_cmd_ready <= 1'b0;
        end else begin
            main_valid <= main_valid_next;
            skid_valid <= skid_valid_next;
            outstanding <= outstanding_next;
            host_cmd_ready <= enable & ~skid_valid_next & ~outstanding_next[5];
        end
    end

    // reserved opcode, answered without a bank
    wire error_clk;

    rci_clock_gate u_gate_error (
        .clk       (clk),
        .enable    (bad_opcode),
        .scan_mode (scan_mode),
        .gated_clk (error_clk)
    );

    always @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_tag <= 8'd0;
        end else begin
            error_tag <= main_data[53:46];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
        end else begin
            error_valid <= bad_opcode | (error_valid & ~error_taken);
        end
    end

    // E2, mix rounds 0 and 1
    wire [41:0] after_round0;
    wire [41:0] after_round1;

    rci_mix_round #(.ROUND(0)) u_round0 (
        .state_in  (main_data[45:4]),
        .state_out (after_round0)
    );

    rci_mix_round #(.ROUND(1)) u_round1 (
        .state_in  (after_round0),
        .state_out (after_round1)
    );

    wire stage_load = move & main_valid & ~main_bad;
    wire stage_clk;

    rci_clock_gate u_gate_stage (
        .clk       (clk),
        .enable    (stage_load),
        .scan_mode (scan_mode),
        .gated_clk (stage_clk)
    );

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_op <= 2'd0;
            stage_tag <= 8'd0;
            stage_state <= 42'd0;
            stage_sub <= 4'd0;
        end else begin
            stage_op <= main_data[55:54];
            stage_tag <= main_data[53:46];
            stage_state <= after_round1;
            stage_sub <= main_data[3:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else if (move) begin
            stage_valid <= stage_load;
        end
    end

    // E3, mix rounds 2 and 3, then the bank queue write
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

    wire [1:0]  stage_bank = hash[1:0];
    wire [53:0] stage_entry = {stage_op, stage_tag, hash[41:11], hash[10:2], stage_sub};

    // a command whose queue is full waits in the spill register, and the
    // pipeline behind it stops until the spill register has drained.
    wire stage_arrives = move & stage_valid;
    wire stage_blocked = queue_full[stage_bank];
    wire spill_leave = spill_valid & ~queue_full[spill_bank];
    wire spill_load = stage_arrives & stage_blocked;

    wire [3:0] stage_select = {stage_bank == 2'd3, stage_bank == 2'd2, stage_bank == 2'd1, stage_bank == 2'd0};
    wire [3:0] spill_select = {spill_bank == 2'd3, spill_bank == 2'd2, spill_bank == 2'd1, spill_bank == 2'd0};

    assign queue_push = ({4{stage_arrives & ~stage_blocked}} & stage_select) | ({4{spill_leave}} & spill_select);
    assign queue_data = spill_valid ? spill_data : stage_entry;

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
            spill_data <= 54'd0;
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

endmodule
