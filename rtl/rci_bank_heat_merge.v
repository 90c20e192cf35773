module rci_bank_heat_merge (
    input  wire [31:0] current,
    input  wire [7:0]  init_heat,
    input  wire [3:0]  load,
    input  wire [3:0]  increment,
    input  wire        halve,
    output wire [31:0] din
);

    genvar w;

    generate
        for (w = 0; w < 4; w = w + 1) begin : gen_way
            wire [7:0] heat;
            wire [7:0] raised;

            assign heat   = current[8*w+7:8*w];
            assign raised = (&heat) ? heat : heat + 8'd1;

            assign din[8*w+7:8*w] = load[w] ? init_heat : (increment[w] ? raised : (halve ? {1'b0, heat[7:1]} : heat));
        end
    endgenerate

endmodule
