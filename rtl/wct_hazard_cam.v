// Overflow CAM of the hazard banks, one entry a line with its copy count
module wct_hazard_cam (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [39:0] search0_addr,
    output wire        search0_hit,
    input  wire [39:0] search1_addr,
    output wire        search1_hit,

    input  wire        place_valid,
    input  wire [39:0] place_addr,
    output wire [6:0]  place_index,

    input  wire        decrement0_valid,
    input  wire [6:0]  decrement0_index,
    input  wire        decrement1_valid,
    input  wire [6:0]  decrement1_index,

    output reg  [6:0]  in_use,
    output reg  [6:0]  high
);

    localparam ENTRIES = 96;
    localparam RECENT  = 4;

    function [6:0] encode;
        input [ENTRIES-1:0] onehot;
        integer i;
        begin
            encode = 7'd0;
            for (i = 0; i < ENTRIES; i = i + 1) begin
                if (onehot[i]) begin
                    encode = encode | i[6:0];
                end
            end
        end
    endfunction

    function [6:0] population;
        input [ENTRIES-1:0] bits;
        integer i;
        begin
            population = 7'd0;
            for (i = 0; i < ENTRIES; i = i + 1) begin
                population = population + {6'd0, bits[i]};
            end
        end
    endfunction

    wire [ENTRIES-1:0] valid;
    wire [ENTRIES-1:0] match0;
    wire [ENTRIES-1:0] match1;
    wire [ENTRIES-1:0] free;
    wire [ENTRIES-1:0] first_free;
    wire [6:0]         free_index;

    // Recently allocated lines
    //
    // We keep a hot line in its own entry through this table instead of a
    // third search port. A line whose entry has left the table can take a
    // second entry, which lookups still find. An entry stays in the table
    // after its count drops to zero, and a later hit revives it, so its line
    // register must only change when the entry is allocated again.
    reg  [RECENT-1:0]  recent_valid;
    reg  [39:0]        recent_line  [0:RECENT-1];
    reg  [6:0]         recent_index [0:RECENT-1];
    reg  [1:0]         recent_next;
    reg  [RECENT-1:0]  recent_match;
    reg  [6:0]         recent_hit_index;
    wire               recent_hit;
    wire               increment;
    wire               allocate;
    integer            r;

    always @(*) begin
        recent_hit_index = 7'd0;
        for (r = 0; r < RECENT; r = r + 1) begin
            recent_match[r] = recent_valid[r] && (recent_line[r] == place_addr);
            if (recent_match[r]) begin
                recent_hit_index = recent_hit_index | recent_index[r];
            end
        end
    end

    assign recent_hit  = |recent_match;
    assign increment   = place_valid && recent_hit;
    assign allocate    = place_valid && !recent_hit;

    assign free        = ~valid;
    assign first_free  = free & (~free + {{(ENTRIES-1){1'b0}}, 1'b1});
    assign free_index  = encode(first_free);
    assign place_index = recent_hit ? recent_hit_index : free_index;

    // A hit moves the replacement pointer past its slot, so we do not drop
    // next the line that keeps overflowing.
    integer s;
    always @(posedge clk) begin
        if (!rst_n) begin
            recent_valid <= {RECENT{1'b0}};
            recent_next  <= 2'd0;
        end else if (allocate) begin
            for (s = 0; s < RECENT; s = s + 1) begin
                if (recent_index[s] == free_index) begin
                    recent_valid[s] <= 1'b0;
                end
            end
            recent_valid[recent_next] <= 1'b1;
            recent_next               <= recent_next + 2'd1;
        end else if (increment && recent_match[recent_next]) begin
            recent_next <= recent_next + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (allocate) begin
            recent_line[recent_next]  <= place_addr;
            recent_index[recent_next] <= free_index;
        end
    end

    // Entries and searches
    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            reg  [39:0] line;
            reg  [10:0] count;
            wire        add;
            wire        take0;
            wire        take1;
            reg  [10:0] delta;

            assign valid[e]  = |count;
            assign match0[e] = valid[e] && (line == search0_addr);
            assign match1[e] = valid[e] && (line == search1_addr);

            assign add   = increment && (recent_hit_index == e);
            assign take0 = decrement0_valid && (decrement0_index == e) && valid[e];
            assign take1 = decrement1_valid && (decrement1_index == e) && valid[e];

            // We drop a removal of an empty entry, so a stray location can
            // never wrap a count.
            always @(*) begin
                case ({add, take0, take1})
                    3'b100:  delta = 11'd1;
                    3'b010:  delta = 11'h7ff;
                    3'b001:  delta = 11'h7ff;
                    3'b011:  delta = (count == 11'd1) ? 11'h7ff : 11'h7fe;
                    3'b111:  delta = 11'h7ff;
                    default: delta = 11'd0;
                endcase
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= 11'd0;
                end else if (allocate && first_free[e]) begin
                    count <= 11'd1;
                end else begin
                    count <= count + delta;
                end
            end

            always @(posedge clk) begin
                if (allocate && first_free[e]) begin
                    line <= place_addr;
                end
            end
        end
    endgenerate

    assign search0_hit = |match0;
    assign search1_hit = |match1;

    // Occupancy and high-water mark
    always @(posedge clk) begin
        if (!rst_n) begin
            in_use <= 7'd0;
            high   <= 7'd0;
        end else begin
            in_use <= population(valid);
            if (in_use > high) begin
                high <= in_use;
            end
        end
    end

endmodule
