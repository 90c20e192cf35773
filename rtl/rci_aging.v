module rci_aging (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        age_en,
    input  wire [15:0] age_interval,
    input  wire [3:0]  age_grant,
    output wire [3:0]  age_valid,
    output wire [35:0] age_bucket
);

    reg [15:0] elapsed;

    // interval timer, stopped while aging is off. A count already past a
    // newly written, shorter interval is due at once.
    wire running = age_en & (age_interval != 16'd0);
    wire due = running & (elapsed >= age_interval - 16'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            elapsed <= 16'd0;
        end else if (!running || due) begin
            elapsed <= 16'd0;
        end else begin
            elapsed <= elapsed + 16'd1;
        end
    end

    // the pointer moves only when an age operation issues, so a waiting
    // operation that is due again keeps its bucket.
    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_bank
            reg [8:0] pointer;
            reg       pending;
            wire      pointer_clk;

            rci_clock_gate u_gate (
                .clk       (clk),
                .enable    (age_grant[n]),
                .scan_mode (scan_mode),
                .gated_clk (pointer_clk)
            );

            always @(posedge pointer_clk or negedge rst_n) begin
                if (!rst_n) begin
                    pointer <= 9'd0;
                end else begin
                    pointer <= pointer + 9'd1;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pending <= 1'b0;
                end else begin
                    pending <= age_en & (due | (pending & ~age_grant[n]));
                end
            end

            assign age_valid[n] = pending;
            assign age_bucket[9*n +: 9] = pointer;
        end
    endgenerate

endmodule
