module rci_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire rst_sync_n
);

    reg [1:0] stages;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    // scan drives the reset straight from the pin
    assign rst_sync_n = scan_mode ? rst_n : stages[1];

endmodule
