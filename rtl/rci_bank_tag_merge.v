module rci_bank_tag_merge (
    input  wire [63:0] current,
    input  wire [30:0] tag,
    input  wire [1:0]  load,
    input  wire [1:0]  clear,
    output wire [63:0] din
);

    genvar w;

    generate
        for (w = 0; w < 2; w = w + 1) begin : gen_way
            assign din[32*w+31]      = load[w] | (current[32*w+31] & ~clear[w]);
            assign din[32*w+30:32*w] = load[w] ? tag : current[32*w+30:32*w];
        end
    endgenerate

endmodule
