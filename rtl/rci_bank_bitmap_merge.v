module rci_bank_bitmap_merge (
    input  wire [63:0] current,
    input  wire [15:0] mask,
    input  wire [15:0] stale,
    input  wire [3:0]  zero,
    input  wire [3:0]  fill,
    input  wire [3:0]  clear,
    output wire [63:0] din
);

    genvar w;

    generate
        for (w = 0; w < 4; w = w + 1) begin : gen_way
            wire [15:0] keep;

            assign keep              = ~({16{zero[w] | fill[w]}} | ({16{clear[w]}} & mask));
            assign din[16*w+15:16*w] = (current[16*w+15:16*w] & keep) | ({16{fill[w]}} & ~stale);
        end
    endgenerate

endmodule
