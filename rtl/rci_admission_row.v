module rci_admission_row (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  issue_op,
    input  wire [8:0]  issue_word,
    input  wire [2:0]  issue_counter,
    output wire        read_enable,
    input  wire [31:0] read_data,
    output wire        write_enable,
    output wire [8:0]  write_word,
    output wire [31:0] write_data,
    input  wire [3:0]  threshold,
    output wire        count_reached,
    output wire        count_equal
);

    localparam [1:0] OP_NONE      = 2'd0;
    localparam [1:0] OP_INCREMENT = 2'd1;
    localparam [1:0] OP_HALVE     = 2'd2;
    localparam [1:0] OP_CLEAR     = 2'd3;

    reg  [1:0]  read_op;
    reg  [8:0]  read_word;
    reg  [2:0]  read_counter;

    reg  [1:0]  update_op;
    reg  [8:0]  update_word;
    reg  [2:0]  update_counter;
    reg  [31:0] read_q;

    reg         last_valid;
    reg  [8:0]  last_word;
    reg  [31:0] last_data;
    reg  [31:0] older_data;
    reg         forward_last;
    reg         forward_older;

    assign read_enable = (issue_op == OP_INCREMENT) | (issue_op == OP_HALVE);

    // read cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_op <= OP_NONE;
            read_word <= 9'd0;
            read_counter <= 3'd0;
        end else begin
            read_op <= issue_op;
            read_word <= issue_word;
            read_counter <= issue_counter;
        end
    end

    // read register and update cycle
    // match the two writes ahead of an operation in its read cycle and take the
    // written word, because both are missing from its SRAM read (the older one
    // lands on the same edge as the read)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_op <= OP_NONE;
            update_word <= 9'd0;
            update_counter <= 3'd0;
            read_q <= 32'd0;
            forward_last <= 1'b0;
            forward_older <= 1'b0;
        end else begin
            update_op <= read_op;
            update_word <= read_word;
            update_counter <= read_counter;
            read_q <= read_data;
            forward_last <= write_enable & (update_word == read_word);
            forward_older <= last_valid & (last_word == read_word);
        end
    end

    wire [31:0] current = forward_last ? last_data : (forward_older ? older_data : read_q);

    // counter update
    wire [3:0] selected = current[4*update_counter +: 4];
    wire [3:0] incremented = (selected == 4'd15) ? 4'd15 : selected + 4'd1;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_counter
            wire [3:0] old_value = current[4*i+3:4*i];
            wire       chosen = (update_op == OP_INCREMENT) & (update_counter == i);

            assign write_data[4*i+3:4*i] = (update_op == OP_CLEAR) ? 4'd0
                                         : (update_op == OP_HALVE) ? {1'b0, old_value[3:1]}
                                         : chosen ? incremented
                                         : old_value;
        end
    endgenerate

    assign write_enable = update_op != OP_NONE;
    assign write_word = update_word;
    assign count_reached = incremented >= threshold;
    assign count_equal = incremented == threshold;

    // write history
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_valid <= 1'b0;
            last_word <= 9'd0;
            last_data <= 32'd0;
            older_data <= 32'd0;
        end else begin
            last_valid <= write_enable;
            last_word <= update_word;
            last_data <= write_data;
            older_data <= last_data;
        end
    end

endmodule
