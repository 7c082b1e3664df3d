// Eight-bit index to one-hot select, through two predecoded halves
module wct_issue_decode (
    input  wire [7:0]   index,
    output wire [255:0] select
);

    wire [15:0] upper = 16'd1 << index[7:4];
    wire [15:0] lower = 16'd1 << index[3:0];

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin : g_select
            assign select[bit_index] = upper[bit_index / 16] && lower[bit_index % 16];
        end
    endgenerate

endmodule
