// Candidate banks and sets of a line address
module wct_hazard_hash #(
    parameter HAZARD_BANKS = 8
) (
    input  wire [39:0] addr,
    output wire [2:0]  bank0,
    output wire [6:0]  set0,
    output wire [2:0]  bank1,
    output wire [6:0]  set1,
    output wire [2:0]  fold0_low
);

    localparam [3:0] BANKS = HAZARD_BANKS[3:0];

    wire [29:0] tag;
    wire [9:0]  fold0;
    wire [9:0]  fold1;
    wire [9:0]  hash0;
    wire [9:0]  hash1;
    wire [3:0]  low0;
    wire [3:0]  shifted;
    wire [3:0]  first;
    wire [3:0]  second;

    assign tag = addr[39:10];

    assign fold0 = tag[9:0] ^ tag[19:10] ^ tag[29:20];
    assign fold1 = {tag[2:0], tag[9:3]} ^ {tag[15:10], tag[19:16]} ^ {tag[28:20], tag[29]};

    assign hash0 = addr[9:0] ^ fold0;
    assign hash1 = addr[9:0] ^ fold1;

    // Bank fold
    assign low0    = {1'b0, hash0[2:0]};
    assign first   = (low0 >= BANKS) ? low0 - BANKS : low0;
    assign shifted = first + 4'd4;
    assign second  = (shifted >= BANKS) ? shifted - BANKS : shifted;

    assign bank0     = first[2:0];
    assign bank1     = second[2:0];
    assign set0      = hash0[9:3];
    assign set1      = hash1[9:3];
    assign fold0_low = fold0[2:0];

endmodule
