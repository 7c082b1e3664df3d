// Write buffer in front of one ID table
//
// A grant writes the macro in its own cycle when the port is free and the
// buffer is empty, and otherwise waits here in order. The buffer writes its
// oldest entry in every cycle without a completion read. Room is worked out
// each cycle from the occupancy, the grant now arriving, the read now on the
// port and the read that may come next, so that the grant picked in this
// cycle always finds a place.
module wct_idtab_buffer #(
    parameter DEPTH = 7,
    parameter WIDTH = 39
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             grant,
    input  wire [7:0]       grant_index,
    input  wire [WIDTH-1:0] grant_entry,
    input  wire             read,
    input  wire             read_next,

    output wire             write,
    output wire [7:0]       write_index,
    output wire [WIDTH-1:0] write_entry,

    input  wire [7:0]       search_index,
    output wire             search_hit,
    output reg  [WIDTH-1:0] found_entry,

    output wire             room
);

    localparam POINTER = $clog2(DEPTH);
    localparam [POINTER-1:0] LAST = DEPTH - 1;
    localparam [POINTER:0]   SIZE = DEPTH;

    reg [DEPTH-1:0]   valid;
    reg [POINTER-1:0] head;
    reg [POINTER-1:0] tail;
    reg [POINTER:0]   count;
    reg               full;
    reg               almost_full;
    wire [7:0]        index [0:DEPTH-1];
    wire [WIDTH-1:0]  entry [0:DEPTH-1];

    // Port use this cycle
    wire empty  = !valid[head];
    wire pop    = !read && !empty;
    wire bypass = grant && !read && empty;
    wire push   = grant && !bypass;

    assign write       = pop || bypass;
    assign write_index = pop ? index[head] : grant_index;
    assign write_entry = pop ? entry[head] : grant_entry;

    // Room for the grant picked now, which arrives next cycle. Without a read
    // then, the grant is written directly or drains the oldest entry, so the
    // occupancy cannot grow. With one, the buffer must hold at most DEPTH - 1
    // entries after this cycle. read_next may be set for a word that does
    // not read after all, which only costs room.
    assign room = !read_next || (!read && !grant) || (!full && !(read && grant && almost_full));

    // Pointers and occupancy
    wire [POINTER:0] count_next = count + {{POINTER{1'b0}}, push} - {{POINTER{1'b0}}, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            valid       <= {DEPTH{1'b0}};
            head        <= {POINTER{1'b0}};
            tail        <= {POINTER{1'b0}};
            count       <= {(POINTER+1){1'b0}};
            full        <= 1'b0;
            almost_full <= 1'b0;
        end else begin
            if (pop) begin
                valid[head] <= 1'b0;
                head <= head == LAST ? {POINTER{1'b0}} : head + 1'b1;
            end
            if (push) begin
                valid[tail] <= 1'b1;
                tail <= tail == LAST ? {POINTER{1'b0}} : tail + 1'b1;
            end
            count       <= count_next;
            full        <= count_next == DEPTH;
            almost_full <= count_next == DEPTH - 1;
        end
    end

    // Entries, one register pair a slot
    genvar place;
    generate
        for (place = 0; place < DEPTH; place = place + 1) begin : g_entry
            reg [7:0]       slot_index;
            reg [WIDTH-1:0] slot_entry;

            always @(posedge clk) begin
                if (push && tail == place) begin
                    slot_index <= grant_index;
                    slot_entry <= grant_entry;
                end
            end

            assign index[place] = slot_index;
            assign entry[place] = slot_entry;
        end
    endgenerate

    // Youngest match wins
    // An ID can be granted again while its old entry still waits here, so
    // each match is ranked by its distance from the head and the one with
    // no younger match is taken.
    wire [POINTER-1:0] rank  [0:DEPTH-1];
    wire [DEPTH-1:0]   match;
    wire [DEPTH-1:0]   chosen;

    genvar slot;
    genvar other;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            localparam [POINTER:0] POSITION = slot;

            wire [POINTER:0] distance = POSITION - {1'b0, head};
            wire [POINTER:0] wrapped = distance + SIZE;
            wire [DEPTH-1:0] younger;

            assign rank[slot]  = distance[POINTER] ? wrapped[POINTER-1:0] : distance[POINTER-1:0];
            assign match[slot] = valid[slot] && index[slot] == search_index;

            for (other = 0; other < DEPTH; other = other + 1) begin : g_other
                assign younger[other] = match[other] && rank[other] > rank[slot];
            end

            assign chosen[slot] = match[slot] && !(|younger);
        end
    endgenerate

    // Chosen slot, read out in the next cycle
    // We keep the slot rather than its entry. A search comes with a read, which
    // holds the port, and a push never lands on a valid slot, so the slot
    // still holds the same entry in the next cycle.
    reg [DEPTH-1:0] found;
    integer         i;

    assign search_hit = |match;

    always @(posedge clk) begin
        if (read) begin
            found <= chosen;
        end
    end

    always @* begin
        found_entry = {WIDTH{1'b0}};
        for (i = 0; i < DEPTH; i = i + 1) begin
            found_entry = found_entry | ({WIDTH{found[i]}} & entry[i]);
        end
    end

endmodule
