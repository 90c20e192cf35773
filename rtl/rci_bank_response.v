module rci_bank_response (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,

    input  wire        respond,
    input  wire        admit,
    input  wire [3:0]  status,
    input  wire [7:0]  id,
    input  wire [8:0]  bucket,
    input  wire [30:0] tag,
    input  wire [3:0]  way_select,
    input  wire [31:0] heats,
    input  wire        fill,
    input  wire [4:0]  fill_entry,
    input  wire [1:0]  fill_gen,
    input  wire        free_fill,
    input  wire        free_write,
    input  wire        stray_end,
    input  wire        stray_cpl,

    output reg         rsp_valid,
    output reg         rsp_admit,
    output reg  [3:0]  rsp_status,
    output reg  [7:0]  rsp_id,
    output reg  [8:0]  rsp_bucket,
    output reg  [1:0]  rsp_way,
    output reg  [7:0]  rsp_heat,
    output reg  [30:0] rsp_tag,
    output reg         rsp_fill,
    output reg  [4:0]  rsp_fill_entry,
    output reg  [1:0]  rsp_fill_gen,
    output reg         rsp_free_fill,
    output reg         rsp_free_write,
    output reg         rsp_stray_end,
    output reg         rsp_stray_cpl
);

    wire       response_clk;
    wire [1:0] way;
    wire [7:0] heat;

    assign way  = {way_select[3] | way_select[2], way_select[3] | way_select[1]};
    assign heat = ({8{way_select[0]}} & heats[7:0])
                | ({8{way_select[1]}} & heats[15:8])
                | ({8{way_select[2]}} & heats[23:16])
                | ({8{way_select[3]}} & heats[31:24]);

    // flags, one cycle each
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid      <= 1'b0;
            rsp_admit      <= 1'b0;
            rsp_fill       <= 1'b0;
            rsp_free_fill  <= 1'b0;
            rsp_free_write <= 1'b0;
            rsp_stray_end  <= 1'b0;
            rsp_stray_cpl  <= 1'b0;
        end else begin
            rsp_valid      <= respond;
            rsp_admit      <= respond & admit;
            rsp_fill       <= fill;
            rsp_free_fill  <= free_fill;
            rsp_free_write <= free_write;
            rsp_stray_end  <= stray_end;
            rsp_stray_cpl  <= stray_cpl;
        end
    end

    // outcome fields, held between responses
    rci_clock_gate u_response_gate (
        .clk       (clk),
        .enable    (respond),
        .scan_mode (scan_mode),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_status     <= 4'd0;
            rsp_id         <= 8'd0;
            rsp_bucket     <= 9'd0;
            rsp_way        <= 2'd0;
            rsp_heat       <= 8'd0;
            rsp_tag        <= 31'd0;
            rsp_fill_entry <= 5'd0;
            rsp_fill_gen   <= 2'd0;
        end else begin
            rsp_status     <= status;
            rsp_id         <= id;
            rsp_bucket     <= bucket;
            rsp_way        <= way;
            rsp_heat       <= heat;
            rsp_tag        <= tag;
            rsp_fill_entry <= fill_entry;
            rsp_fill_gen   <= fill_gen;
        end
    end

endmodule
