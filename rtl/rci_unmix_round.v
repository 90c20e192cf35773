module rci_unmix_round #(
    parameter ROUND = 0
) (
    input  wire [41:0] state_in,
    output wire [41:0] state_out
);

    localparam [20:0] KEY = (ROUND == 0) ? 21'h0B5A3C :
                            (ROUND == 1) ? 21'h1F2E4D :
                            (ROUND == 2) ? 21'h0C3B2A :
                                           21'h13579B;
    localparam SHIFT = (ROUND == 0) ? 5 :
                       (ROUND == 1) ? 9 :
                       (ROUND == 2) ? 13 :
                                      7;

    wire [20:0] left = state_in[41:21];
    wire [20:0] right = state_in[20:0];

    wire [20:0] sum = left + KEY;
    wire [41:0] doubled = {sum, sum};
    wire [20:0] rotated = doubled[41-SHIFT:21-SHIFT];
    wire [20:0] round_function = rotated ^ (left >> 3);

    assign state_out = {right ^ round_function, left};

endmodule
