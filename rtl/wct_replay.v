// Lookup queue and hold store of the hazard unit
//
// A lookup holds a queue entry from the cycle after it arrives until its
// answer, reading its two banks from its slot register or, after a conflict,
// through one of two spare read paths. A blocked lookup then moves to the
// hold store, which compares every removal with it, and each wake-up sends it
// back through an idle slot into a queue entry for a re-lookup until it comes
// back clear and is released. While the store is full a blocked lookup stays
// in its queue entry and is looked up again in place.
module wct_replay #(
    parameter HAZARD_BANKS = 8,
    parameter ENTRIES      = 26,
    parameter INDEX_BITS   = 5,
    parameter HOLD_ENTRIES = 16
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       enable,

    input  wire [1:0]                 slot_new,
    input  wire [1:0]                 slot_again,
    input  wire [79:0]                slot_addr,
    input  wire [11:0]                slot_tag,
    input  wire [5:0]                 slot_bank0,
    input  wire [13:0]                slot_set0,
    input  wire [13:0]                slot_set1,
    input  wire [1:0]                 slot_inflight,

    input  wire [1:0]                 cam_hit,
    input  wire [59:0]                posted_tag,
    input  wire [5:0]                 posted_bank0,
    input  wire [13:0]                posted_set0,
    input  wire [13:0]                posted_set1,

    output reg                        stage_valid,
    output reg  [39:0]                stage_addr,

    input  wire [HAZARD_BANKS-1:0]    bank_busy,
    input  wire [HAZARD_BANKS-1:0]    busy_next,
    output wire [HAZARD_BANKS-1:0]    read_valid,
    output wire [HAZARD_BANKS*7-1:0]  read_set,
    output wire [HAZARD_BANKS*INDEX_BITS-1:0] read_index,
    output wire [HAZARD_BANKS-1:0]    read_choice,
    output wire [HAZARD_BANKS*30-1:0] read_tag,
    output wire [HAZARD_BANKS-1:0]    read_want,

    input  wire [HAZARD_BANKS-1:0]    result_valid,
    input  wire [HAZARD_BANKS*INDEX_BITS-1:0] result_index,
    input  wire [HAZARD_BANKS-1:0]    result_choice,
    input  wire [HAZARD_BANKS*2-1:0]  result_hit,

    input  wire                       insert_write,
    input  wire [2:0]                 insert_write_bank,
    input  wire [6:0]                 insert_write_set,
    input  wire                       insert_write_way,

    input  wire                       remove0_valid,
    input  wire                       remove0_cam,
    input  wire [21:0]                remove0_key,
    input  wire                       remove1_valid,
    input  wire                       remove1_cam,
    input  wire [21:0]                remove1_key,

    output reg                        lk0_rsp_valid,
    output reg  [5:0]                 lk0_rsp_tag,
    output reg                        lk0_rsp_block,
    output reg                        lk1_rsp_valid,
    output reg  [5:0]                 lk1_rsp_tag,
    output reg                        lk1_rsp_block,
    output reg                        rel_valid,
    output reg                        rel_port,
    output reg  [5:0]                 rel_tag,

    output reg                        lk0_room,
    output reg                        lk1_room,
    output wire                       overdue
);

    localparam BANKS      = HAZARD_BANKS;
    localparam PATHS      = 2;
    localparam COUNT_BITS = $clog2(ENTRIES + 1);
    localparam HOLD_BITS  = $clog2(HOLD_ENTRIES);
    localparam [3:0] BANK_COUNT = HAZARD_BANKS[3:0];

    localparam [2:0] FREE    = 3'd0;
    localparam [2:0] LOOKUP  = 3'd1;
    localparam [2:0] BLOCKED = 3'd2;
    localparam [2:0] STAGED  = 3'd3;
    localparam [2:0] AGAIN   = 3'd4;

    // Round-robin pick
    function [ENTRIES-1:0] pick;
        input [ENTRIES-1:0] want;
        input [ENTRIES-1:0] above;
        reg   [ENTRIES-1:0] high;
        begin
            high = want & above;
            if (|high) begin
                pick = high & (~high + {{(ENTRIES-1){1'b0}}, 1'b1});
            end else begin
                pick = want & (~want + {{(ENTRIES-1){1'b0}}, 1'b1});
            end
        end
    endfunction

    function automatic [ENTRIES-1:0] above_of;
        input [ENTRIES-1:0] grant;
        begin
            above_of = ~(grant | (grant - {{(ENTRIES-1){1'b0}}, 1'b1}));
        end
    endfunction

    function [INDEX_BITS-1:0] encode;
        input [ENTRIES-1:0] onehot;
        integer i;
        begin
            encode = {INDEX_BITS{1'b0}};
            for (i = 0; i < ENTRIES; i = i + 1) begin
                if (onehot[i]) begin
                    encode = encode | i[INDEX_BITS-1:0];
                end
            end
        end
    endfunction

    function [ENTRIES-1:0] reverse;
        input [ENTRIES-1:0] bits;
        integer i;
        begin
            for (i = 0; i < ENTRIES; i = i + 1) begin
                reverse[i] = bits[ENTRIES-1-i];
            end
        end
    endfunction

    function [COUNT_BITS-1:0] population;
        input [ENTRIES-1:0] bits;
        integer i;
        begin
            population = {COUNT_BITS{1'b0}};
            for (i = 0; i < ENTRIES; i = i + 1) begin
                population = population + {{(COUNT_BITS-1){1'b0}}, bits[i]};
            end
        end
    endfunction

    function [2:0] fold_bank;
        input [2:0] low;
        reg   [3:0] wide;
        begin
            wide = {1'b0, low};
            if (wide >= BANK_COUNT) begin
                wide = wide - BANK_COUNT;
            end
            fold_bank = wide[2:0];
        end
    endfunction

    function [2:0] partner;
        input [2:0] bank;
        reg   [3:0] wide;
        begin
            wide = {1'b0, bank} + 4'd4;
            if (wide >= BANK_COUNT) begin
                wide = wide - BANK_COUNT;
            end
            partner = wide[2:0];
        end
    endfunction

    function [7:0] decode;
        input [2:0] bank;
        begin
            decode = 8'd1 << bank;
        end
    endfunction

    // Entry fields
    wire [ENTRIES-1:0]    is_free;
    wire [ENTRIES-1:0]    done_first;
    wire [ENTRIES-1:0]    on_time;
    wire [ENTRIES-1:0]    done_again;
    wire [ENTRIES-1:0]    blocked;
    wire [ENTRIES-1:0]    blocked_woken;
    wire [ENTRIES-1:0]    woken_any;
    wire [ENTRIES-1:0]    for_hold;
    wire [ENTRIES-1:0]    on_port1;
    wire [ENTRIES-1:0]    blocking;
    wire [ENTRIES*40-1:0] entry_addr;
    wire [ENTRIES*6-1:0]  entry_tag;
    wire [ENTRIES*HOLD_BITS-1:0] entry_link;
    wire [ENTRIES*8-1:0]  want_low;
    wire [ENTRIES*8-1:0]  want_high;
    wire [ENTRIES*10-1:0] key_low;
    wire [ENTRIES*10-1:0] key_high;
    wire [ENTRIES-1:0]    overdue_entry;

    // Allocation
    wire [ENTRIES-1:0] lowest_free;
    wire [ENTRIES-1:0] highest_free;
    wire [ENTRIES-1:0] new0;
    wire [ENTRIES-1:0] new1;
    reg  [ENTRIES-1:0] stage_entry;
    reg                stage_held;
    reg                stage_main;
    reg  [5:0]         stage_tag;
    reg                stage_port;
    reg  [HOLD_BITS-1:0] stage_index;
    wire               stage_next;
    wire               stage_next_main;
    wire [11:0]        start_tag;
    wire [1:0]         start_port;
    wire               stage_take;
    wire [ENTRIES-1:0] again;
    wire [1:0]         slot_start;
    wire [1:0]         slot_hold;

    assign lowest_free  = is_free & (~is_free + {{(ENTRIES-1){1'b0}}, 1'b1});
    assign highest_free = reverse(reverse(is_free) & (~reverse(is_free) + {{(ENTRIES-1){1'b0}}, 1'b1}));
    assign stage_take   = |slot_again;
    assign slot_hold    = stage_main ? 2'b00 : slot_again;
    assign slot_start   = slot_new | slot_hold;
    assign new0         = slot_start[0] ? lowest_free : {ENTRIES{1'b0}};
    assign new1         = slot_start[1] ? highest_free : {ENTRIES{1'b0}};
    assign again        = (stage_take && stage_main) ? stage_entry : {ENTRIES{1'b0}};

    // Slot entries of the last cycle
    // slot_live is kept in its own flops, equal to the OR of the slot's
    // entry, so that the slot reads do not wait for a wide OR.
    reg  [ENTRIES-1:0] slot_entry0;
    reg  [ENTRIES-1:0] slot_entry1;
    reg  [1:0]         slot_live;
    wire [ENTRIES-1:0] fresh;
    wire               any_free;

    assign any_free = |is_free;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_entry0 <= {ENTRIES{1'b0}};
            slot_entry1 <= {ENTRIES{1'b0}};
            slot_live   <= 2'b00;
        end else begin
            slot_entry0  <= new0 | (slot_again[0] ? again : {ENTRIES{1'b0}});
            slot_entry1  <= new1 | (slot_again[1] ? again : {ENTRIES{1'b0}});
            slot_live[0] <= (slot_start[0] && any_free) || (slot_again[0] && stage_main);
            slot_live[1] <= (slot_start[1] && any_free) || (slot_again[1] && stage_main);
        end
    end

    assign fresh = slot_entry0 | slot_entry1;

    // Slot reads
    wire [2:0]  slot_bank  [0:1][0:1];
    wire [6:0]  slot_set   [0:1][0:1];
    wire [INDEX_BITS-1:0] slot_index [0:1];
    wire [1:0]  slot_sent [0:1];
    wire [BANKS*2-1:0] slot0_read;
    wire [BANKS*2-1:0] slot1_read;
    wire [BANKS-1:0]   slot_use;

    assign slot_index[0]    = encode(slot_entry0);
    assign slot_index[1]    = encode(slot_entry1);
    assign slot_bank[0][0]  = posted_bank0[2:0];
    assign slot_bank[0][1]  = partner(posted_bank0[2:0]);
    assign slot_bank[1][0]  = posted_bank0[5:3];
    assign slot_bank[1][1]  = partner(posted_bank0[5:3]);
    assign slot_set[0][0]   = posted_set0[6:0];
    assign slot_set[0][1]   = posted_set1[6:0];
    assign slot_set[1][0]   = posted_set0[13:7];
    assign slot_set[1][1]   = posted_set1[13:7];

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_slot
            wire [1:0] slot0_here;
            wire [1:0] slot1_here;

            assign slot0_here[0] = slot_live[0] && (slot_bank[0][0] == b);
            assign slot0_here[1] = slot_live[0] && (slot_bank[0][1] == b);
            assign slot1_here[0] = slot_live[1] && (slot_bank[1][0] == b);
            assign slot1_here[1] = slot_live[1] && (slot_bank[1][1] == b);

            assign slot0_read[2*b +: 2] = bank_busy[b] ? 2'b00 : slot0_here;
            assign slot1_read[2*b +: 2] = (bank_busy[b] || (|slot0_here)) ? 2'b00 : slot1_here;
            assign slot_use[b]          = |{slot0_read[2*b +: 2], slot1_read[2*b +: 2]};
        end
    endgenerate

    // Spare read paths
    //
    // A read that could not go out from its slot takes one of two
    // paths, one for banks 0 to 3 and one for the rest. A path picks a
    // waiting read one cycle ahead, among the banks that no insert or slot
    // will read in the next cycle (busy_next), and holds the pick in a
    // register. It sends the read in the next cycle only if no insert or slot
    // read takes the bank then, so a new lookup never waits behind an older
    // one; a read that loses the bank competes again from the cycle after.
    // The register splits the pick from the bank's read port, which one
    // cycle could not hold at 1.176 ns.
    wire [ENTRIES-1:0] path_grant  [0:PATHS-1];
    wire [PATHS-1:0]   path_valid;
    wire [9:0]         path_key    [0:PATHS-1];
    wire [29:0]        path_tag    [0:PATHS-1];
    wire [INDEX_BITS-1:0] path_index [0:PATHS-1];
    wire [PATHS-1:0]   path_choice;
    wire [PATHS-1:0]   path_go;
    reg  [ENTRIES-1:0] path_above  [0:PATHS-1];
    reg  [ENTRIES-1:0] path_held   [0:PATHS-1];
    reg  [PATHS-1:0]   path_held_high;

    wire [7:0]            busy_wide;
    wire [7:0]            busy_ahead;
    wire [ENTRIES*8-1:0]  ready_low;
    wire [ENTRIES*8-1:0]  ready_high;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_busy
            if (g < BANKS) begin : g_real
                assign busy_wide[g]  = bank_busy[g] || slot_use[g];
                assign busy_ahead[g] = busy_next[g];
            end else begin : g_absent
                assign busy_wide[g]  = 1'b1;
                assign busy_ahead[g] = 1'b1;
            end
        end

        for (g = 0; g < ENTRIES; g = g + 1) begin : g_ready
            assign ready_low[8*g +: 8]  = want_low[8*g +: 8] & ~busy_ahead;
            assign ready_high[8*g +: 8] = want_high[8*g +: 8] & ~busy_ahead;
        end

        for (g = 0; g < PATHS; g = g + 1) begin : g_path
            wire [ENTRIES-1:0] want;
            wire [ENTRIES-1:0] choose;
            reg  [9:0]         key;
            reg  [29:0]        tag;
            integer            i;

            genvar k;
            for (k = 0; k < ENTRIES; k = k + 1) begin : g_want
                // The entry held by this path sits out one pick, so that its
                // read is never sent twice.
                assign want[k]   = !path_held[g][k] && (|ready_low[8*k+4*g +: 4] || |ready_high[8*k+4*g +: 4]);
                assign choose[k] = !(|ready_low[8*k+4*g +: 4]);
            end

            assign path_grant[g]  = pick(want, path_above[g]);

            // The held pick
            always @(*) begin
                key = 10'd0;
                tag = 30'd0;
                for (i = 0; i < ENTRIES; i = i + 1) begin
                    key = key | ({10{path_held[g][i] & !path_held_high[g]}} & key_low[10*i +: 10]) | ({10{path_held[g][i] & path_held_high[g]}} & key_high[10*i +: 10]);
                    tag = tag | ({30{path_held[g][i]}} & entry_addr[40*i+10 +: 30]);
                end
            end

            assign path_valid[g]  = |path_held[g];
            assign path_key[g]    = key;
            assign path_tag[g]    = tag;
            assign path_index[g]  = encode(path_held[g]);
            assign path_choice[g] = path_held_high[g];
            assign path_go[g]     = path_valid[g] && !busy_wide[key[9:7]];

            always @(posedge clk) begin
                if (!rst_n) begin
                    path_above[g]     <= {ENTRIES{1'b0}};
                    path_held[g]      <= {ENTRIES{1'b0}};
                    path_held_high[g] <= 1'b0;
                end else begin
                    if (|want) begin
                        path_above[g] <= above_of(path_grant[g]);
                    end
                    path_held[g]      <= path_grant[g];
                    path_held_high[g] <= |(path_grant[g] & choose);
                end
            end
        end
    endgenerate

    // Bank read ports
    wire [BANKS-1:0] path_sent;

    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_port
            localparam G = b / 4;
            wire       path_here;
            wire       slot0_go;
            wire       slot1_go;
            wire       slot0_high;
            wire       slot1_high;

            assign path_here  = path_go[G] && (path_key[G][9:7] == b);
            assign slot0_go   = |slot0_read[2*b +: 2];
            assign slot1_go   = |slot1_read[2*b +: 2];
            assign slot0_high = slot0_read[2*b+1];
            assign slot1_high = slot1_read[2*b+1];

            assign path_sent[b]         = path_here;
            assign read_valid[b]        = path_here || slot0_go || slot1_go;
            assign read_set[7*b +: 7]   = slot0_go ? slot_set[0][slot0_high] :
                                          slot1_go ? slot_set[1][slot1_high] : path_key[G][6:0];
            assign read_tag[30*b +: 30] = slot0_go ? posted_tag[29:0] :
                                          slot1_go ? posted_tag[59:30] : path_tag[G];
            assign read_index[INDEX_BITS*b +: INDEX_BITS] = slot0_go ? slot_index[0] :
                                          slot1_go ? slot_index[1] : path_index[G];
            assign read_choice[b]       = slot0_go ? slot0_high :
                                          slot1_go ? slot1_high : path_choice[G];
        end
    endgenerate

    reg [1:0] sent0;
    reg [1:0] sent1;
    integer   q;

    always @(*) begin
        sent0 = 2'b00;
        sent1 = 2'b00;
        for (q = 0; q < BANKS; q = q + 1) begin
            sent0 = sent0 | slot0_read[2*q +: 2];
            sent1 = sent1 | slot1_read[2*q +: 2];
        end
    end

    assign slot_sent[0] = sent0;
    assign slot_sent[1] = sent1;

    // Removal keys
    //
    // A key holds the removed line's address bits 15:0 and its choice-0 bank
    // and fold bits, which the ID table hashed at the grant. Bits 15:3 (the
    // set bits and six tag bits) must match, and the mask picks the low bits
    // whose copy would have sat in the same bank, set and choice. We leave
    // out the other tag bits, which can only wake an entry that did not need
    // it and costs one more lookup.
    wire [15:0] remove0_addr = remove0_key[21:6];
    wire [2:0]  remove0_bank = remove0_key[5:3];
    wire [2:0]  remove0_fold = remove0_key[2:0];
    wire [15:0] remove1_addr = remove1_key[21:6];
    wire [2:0]  remove1_bank = remove1_key[5:3];
    wire [2:0]  remove1_fold = remove1_key[2:0];
    reg  [7:0]  remove0_mask;
    reg  [7:0]  remove1_mask;

    // At 8 banks the fold is the identity, so the stored bank XOR fold bits
    // equal addr[2:0] and the mask is its one-hot, for a CAM copy as well. We
    // use addr[2:0] there, which lets synthesis reduce each entry's pick to a
    // 3-bit compare.
    integer value;
    always @(*) begin
        for (value = 0; value < 8; value = value + 1) begin
            if (BANKS == 8 || remove0_cam) begin
                remove0_mask[value] = (value[2:0] == remove0_addr[2:0]);
            end else begin
                remove0_mask[value] = (fold_bank(value[2:0] ^ remove0_fold) == remove0_bank);
            end
            if (BANKS == 8 || remove1_cam) begin
                remove1_mask[value] = (value[2:0] == remove1_addr[2:0]);
            end else begin
                remove1_mask[value] = (fold_bank(value[2:0] ^ remove1_fold) == remove1_bank);
            end
        end
    end

    // Bank results
    wire [ENTRIES-1:0] result_for [0:BANKS-1];

    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_result
            assign result_for[b] = result_valid[b] ? ({{(ENTRIES-1){1'b0}}, 1'b1} << result_index[INDEX_BITS*b +: INDEX_BITS]) : {ENTRIES{1'b0}};
        end
    endgenerate

    // Output picks
    reg  [ENTRIES-1:0] above_rsp0;
    reg  [ENTRIES-1:0] above_rsp1;
    reg  [ENTRIES-1:0] above_finish;
    reg  [ENTRIES-1:0] above_stage;
    reg  [ENTRIES-1:0] above_move;
    reg                stage_turn;
    wire [ENTRIES-1:0] pick_rsp0;
    wire [ENTRIES-1:0] pick_rsp1;
    wire [ENTRIES-1:0] pick_finish;
    wire [ENTRIES-1:0] pick_stage;
    wire [ENTRIES-1:0] pick_move;
    wire               stage_open;
    wire               stage_from_main;
    wire               stage_from_hold;
    wire               hold_room;
    wire               hold_want;

    // A blocked entry moves to the hold store when it has room and is
    // staged in place only while the store is full, so the two picks never
    // take the same entry. The stage alternates between the store and the
    // queue when both have a woken lookup.
    assign stage_open      = !stage_held || stage_take;
    assign stage_from_main = stage_open && (|blocked_woken) && !hold_room && (!hold_want || stage_turn);
    assign stage_from_hold = stage_open && hold_want && !stage_from_main;

    // A lookup that met no bank conflict finishes at a fixed time, and at
    // most one a port does so in a cycle, so we answer it first to keep its
    // six-cycle bound.
    wire [ENTRIES-1:0] prompt0;
    wire [ENTRIES-1:0] prompt1;

    assign prompt0      = done_first & on_time & ~on_port1;
    assign prompt1      = done_first & on_time & on_port1;
    assign pick_rsp0    = (|prompt0) ? pick(prompt0, {ENTRIES{1'b0}}) : pick(done_first & ~on_port1, above_rsp0);
    assign pick_rsp1    = (|prompt1) ? pick(prompt1, {ENTRIES{1'b0}}) : pick(done_first & on_port1, above_rsp1);
    assign pick_finish  = pick(done_again, above_finish);
    assign pick_stage   = stage_from_main ? pick(blocked_woken, above_stage) : {ENTRIES{1'b0}};
    assign pick_move    = hold_room ? pick(blocked, above_move) : {ENTRIES{1'b0}};

    // Entries
    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            reg  [2:0]  state;
            reg         woken;
            reg         port;
            reg  [5:0]  tag;
            reg         held;
            reg  [HOLD_BITS-1:0] link;
            reg  [39:0] addr;
            reg  [2:0]  bank0;
            reg  [6:0]  set0;
            reg  [6:0]  set1;
            reg  [1:0]  pending;
            reg  [1:0]  waiting;
            reg         block;
            reg  [1:0]  exclude0;
            reg  [1:0]  exclude1;
            reg  [1:0]  age;
            reg         direct;

            wire [2:0]  bank1;
            wire        start_new;
            wire        start_hold;
            wire        start_again;
            wire        start;
            wire        start_slot;
            wire        cam_result;
            wire        live;
            wire [1:0]  slot_taken;
            wire [1:0]  taken;
            reg         result0;
            reg         result1;
            reg  [1:0]  hit0;
            reg  [1:0]  hit1;
            wire        bank_block;
            wire        exclude_now0;
            wire        exclude_now1;
            wire        woken_now;
            integer     i;

            assign bank1       = partner(bank0);
            assign start_hold  = (new0[e] && slot_hold[0]) || (new1[e] && slot_hold[1]);
            assign start_new   = (new0[e] || new1[e]) && !start_hold;
            assign start_again = again[e];
            assign start       = start_new || start_hold || start_again;
            assign start_slot  = new1[e] || (start_again && slot_again[1]);
            assign cam_result  = (slot_entry0[e] && cam_hit[0]) || (slot_entry1[e] && cam_hit[1]);
            assign live        = (state == LOOKUP) || (state == AGAIN);

            // Reads sent this cycle
            reg [1:0] path_taken;
            integer   j;

            always @(*) begin
                path_taken = 2'b00;
                for (j = 0; j < PATHS; j = j + 1) begin
                    if (path_held[j][e] && path_go[j]) begin
                        path_taken[path_held_high[j]] = 1'b1;
                    end
                end
            end

            assign slot_taken[0] = (slot_entry0[e] && slot_sent[0][0]) || (slot_entry1[e] && slot_sent[1][0]);
            assign slot_taken[1] = (slot_entry0[e] && slot_sent[0][1]) || (slot_entry1[e] && slot_sent[1][1]);
            assign taken         = path_taken | slot_taken;

            always @(*) begin
                result0 = 1'b0;
                result1 = 1'b0;
                hit0    = 2'b00;
                hit1    = 2'b00;
                for (i = 0; i < BANKS; i = i + 1) begin
                    if (result_for[i][e]) begin
                        if (result_choice[i]) begin
                            result1 = 1'b1;
                            hit1    = hit1 | result_hit[2*i +: 2];
                        end else begin
                            result0 = 1'b1;
                            hit0    = hit0 | result_hit[2*i +: 2];
                        end
                    end
                end
            end

            assign bank_block = |(hit0 & ~exclude0) || |(hit1 & ~exclude1);

            // We hide from a waiting read the copies written by inserts that
            // arrived with or after its lookup, so only earlier writes block.
            assign exclude_now0 = insert_write && live && (age == 2'd2) && pending[0] && (bank0 == insert_write_bank) && (set0 == insert_write_set);
            assign exclude_now1 = insert_write && live && (age == 2'd2) && pending[1] && (bank1 == insert_write_bank) && (set1 == insert_write_set);

            // Wake-up compare
            assign woken_now = (state != FREE) && (
                (remove0_valid && (addr[15:3] == remove0_addr[15:3]) && remove0_mask[addr[2:0]]) ||
                (remove1_valid && (addr[15:3] == remove1_addr[15:3]) && remove1_mask[addr[2:0]]));

            always @(posedge clk) begin
                if (!rst_n) begin
                    state    <= FREE;
                    woken    <= 1'b0;
                    pending  <= 2'b00;
                    waiting  <= 2'b00;
                    block    <= 1'b0;
                    exclude0 <= 2'b00;
                    exclude1 <= 2'b00;
                    age      <= 2'd0;
                    direct   <= 1'b0;
                end else begin
                    if (start) begin
                        pending  <= 2'b11;
                        waiting  <= 2'b11;
                        block    <= slot_inflight[start_slot];
                        exclude0 <= 2'b00;
                        exclude1 <= 2'b00;
                        age      <= 2'd0;
                        direct   <= 1'b1;
                    end else begin
                        // A fresh entry has both reads pending and none on a
                        // spare path, since a path picks a cycle ahead and
                        // only among live entries. Testing the slot reads
                        // alone keeps the spare paths out of this cone.
                        if (fresh[e] && (slot_taken != 2'b11)) begin
                            direct <= 1'b0;
                        end
                        pending  <= pending & ~taken;
                        waiting  <= waiting & ~{result1, result0};
                        block    <= block || cam_result || bank_block;
                        if (exclude_now0) begin
                            exclude0[insert_write_way] <= 1'b1;
                        end
                        if (exclude_now1) begin
                            exclude1[insert_write_way] <= 1'b1;
                        end
                        if (age != 2'd2) begin
                            age <= age + 2'd1;
                        end
                    end

                    if (start_new || start_hold) begin
                        woken <= 1'b0;
                    end else if (pick_stage[e]) begin
                        woken <= woken_now;
                    end else begin
                        woken <= woken || woken_now;
                    end

                    case (state)
                        FREE: begin
                            if (start_new) begin
                                state <= LOOKUP;
                            end else if (start_hold) begin
                                state <= AGAIN;
                            end
                        end
                        LOOKUP: begin
                            if (pick_rsp0[e] || pick_rsp1[e]) begin
                                state <= block ? BLOCKED : FREE;
                            end
                        end
                        BLOCKED: begin
                            if (pick_move[e]) begin
                                state <= FREE;
                            end else if (pick_stage[e]) begin
                                state <= STAGED;
                            end
                        end
                        STAGED: begin
                            if (start_again) begin
                                state <= AGAIN;
                            end
                        end
                        AGAIN: begin
                            if (pick_finish[e]) begin
                                state <= (block && !held) ? BLOCKED : FREE;
                            end
                        end
                        default: begin
                            state <= FREE;
                        end
                    endcase
                end
            end

            always @(posedge clk) begin
                if (start_new || start_hold) begin
                    port  <= start_port[start_slot];
                    tag   <= start_tag[6*start_slot +: 6];
                    held  <= start_hold;
                    link  <= stage_index;
                    addr  <= slot_addr[40*start_slot +: 40];
                    bank0 <= slot_bank0[3*start_slot +: 3];
                    set0  <= slot_set0[7*start_slot +: 7];
                    set1  <= slot_set1[7*start_slot +: 7];
                end
            end

            assign is_free[e]       = (state == FREE);
            assign done_first[e]    = (state == LOOKUP) && (waiting == 2'b00);
            assign done_again[e]    = (state == AGAIN) && (waiting == 2'b00);
            assign on_time[e]       = direct;
            assign blocked[e]       = (state == BLOCKED);
            assign blocked_woken[e] = (state == BLOCKED) && woken;
            assign woken_any[e]     = woken || woken_now;
            assign for_hold[e]      = held;
            assign on_port1[e]      = port;
            assign blocking[e]      = block;

            // Cycles since the lookup took this entry, up to its result
            reg [6:0] lookup_age;

            always @(posedge clk) begin
                if (!rst_n || (state != LOOKUP)) begin
                    lookup_age <= 7'd0;
                end else if (lookup_age != 7'd100) begin
                    lookup_age <= lookup_age + 7'd1;
                end
            end

            assign overdue_entry[e] = (lookup_age == 7'd100);

            assign want_low[8*e +: 8]  = (live && pending[0] && !fresh[e]) ? decode(bank0) : 8'd0;
            assign want_high[8*e +: 8] = (live && pending[1] && !fresh[e]) ? decode(bank1) : 8'd0;
            assign key_low[10*e +: 10]  = {bank0, set0};
            assign key_high[10*e +: 10] = {bank1, set1};

            assign entry_addr[40*e +: 40] = addr;
            assign entry_tag[6*e +: 6]    = tag;
            assign entry_link[HOLD_BITS*e +: HOLD_BITS] = link;
        end
    endgenerate

    // Banks wanted by waiting reads
    integer w;
    reg [7:0] wanted;

    always @(*) begin
        wanted = 8'd0;
        for (w = 0; w < ENTRIES; w = w + 1) begin
            wanted = wanted | want_low[8*w +: 8] | want_high[8*w +: 8];
        end
    end

    assign read_want = wanted[BANKS-1:0];

    // Selected fields
    reg  [5:0]  rsp0_tag;
    reg  [5:0]  rsp1_tag;
    reg  [5:0]  release_tag;
    reg         release_port;
    reg  [HOLD_BITS-1:0] finish_link;
    reg  [39:0] chosen_addr;
    reg  [5:0]  chosen_tag;
    reg         chosen_port;
    wire [ENTRIES-1:0] chosen;
    integer     n;

    // The move and the stage pick never both choose, so they share one select.
    assign chosen = pick_move | pick_stage;

    always @(*) begin
        rsp0_tag     = 6'd0;
        rsp1_tag     = 6'd0;
        release_tag  = 6'd0;
        release_port = 1'b0;
        finish_link  = {HOLD_BITS{1'b0}};
        chosen_addr  = 40'd0;
        chosen_tag   = 6'd0;
        chosen_port  = 1'b0;
        for (n = 0; n < ENTRIES; n = n + 1) begin
            rsp0_tag     = rsp0_tag | ({6{pick_rsp0[n]}} & entry_tag[6*n +: 6]);
            rsp1_tag     = rsp1_tag | ({6{pick_rsp1[n]}} & entry_tag[6*n +: 6]);
            release_tag  = release_tag | ({6{pick_finish[n]}} & entry_tag[6*n +: 6]);
            release_port = release_port | (pick_finish[n] & on_port1[n]);
            finish_link  = finish_link | ({HOLD_BITS{pick_finish[n]}} & entry_link[HOLD_BITS*n +: HOLD_BITS]);
            chosen_addr  = chosen_addr | ({40{chosen[n]}} & entry_addr[40*n +: 40]);
            chosen_tag   = chosen_tag | ({6{chosen[n]}} & entry_tag[6*n +: 6]);
            chosen_port  = chosen_port | (chosen[n] & on_port1[n]);
        end
    end

    // Result, release and stage registers
    always @(posedge clk) begin
        if (!rst_n) begin
            lk0_rsp_valid <= 1'b0;
            lk0_rsp_tag   <= 6'd0;
            lk0_rsp_block <= 1'b0;
            lk1_rsp_valid <= 1'b0;
            lk1_rsp_tag   <= 6'd0;
            lk1_rsp_block <= 1'b0;
            rel_valid     <= 1'b0;
            rel_port      <= 1'b0;
            rel_tag       <= 6'd0;
            above_rsp0    <= {ENTRIES{1'b0}};
            above_rsp1    <= {ENTRIES{1'b0}};
            above_finish  <= {ENTRIES{1'b0}};
            above_stage   <= {ENTRIES{1'b0}};
            above_move    <= {ENTRIES{1'b0}};
        end else begin
            lk0_rsp_valid <= |pick_rsp0;
            lk0_rsp_tag   <= rsp0_tag;
            lk0_rsp_block <= |(pick_rsp0 & blocking);
            lk1_rsp_valid <= |pick_rsp1;
            lk1_rsp_tag   <= rsp1_tag;
            lk1_rsp_block <= |(pick_rsp1 & blocking);
            rel_valid     <= |(pick_finish & ~blocking);
            rel_port      <= release_port;
            rel_tag       <= release_tag;
            if (|pick_rsp0) begin
                above_rsp0 <= above_of(pick_rsp0);
            end
            if (|pick_rsp1) begin
                above_rsp1 <= above_of(pick_rsp1);
            end
            if (|pick_finish) begin
                above_finish <= above_of(pick_finish);
            end
            if (|pick_move) begin
                above_move <= above_of(pick_move);
            end
            if (|pick_stage) begin
                above_stage <= above_of(pick_stage);
            end
        end
    end

    // Hold store
    wire [39:0]          hold_addr;
    wire [5:0]           hold_tag;
    wire                 hold_port;
    wire [HOLD_BITS-1:0] hold_index;

    wct_replay_hold #(
        .ENTRIES    (HOLD_ENTRIES),
        .INDEX_BITS (HOLD_BITS)
    ) u_hold (
        .clk           (clk),
        .rst_n         (rst_n),
        .take_valid    (|pick_move),
        .take_addr     (chosen_addr),
        .take_tag      (chosen_tag),
        .take_port     (chosen_port),
        .take_woken    (|(pick_move & woken_any)),
        .room          (hold_room),
        .remove0_valid (remove0_valid),
        .remove0_addr  (remove0_addr),
        .remove0_mask  (remove0_mask),
        .remove1_valid (remove1_valid),
        .remove1_addr  (remove1_addr),
        .remove1_mask  (remove1_mask),
        .want          (hold_want),
        .pick_addr     (hold_addr),
        .pick_tag      (hold_tag),
        .pick_port     (hold_port),
        .pick_index    (hold_index),
        .grant         (stage_from_hold),
        .finish_valid  (|(pick_finish & for_hold)),
        .finish_index  (finish_link),
        .finish_block  (|(pick_finish & blocking))
    );

    // Stage register
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_held  <= 1'b0;
            stage_main  <= 1'b0;
            stage_turn  <= 1'b0;
            stage_entry <= {ENTRIES{1'b0}};
        end else begin
            if (stage_open) begin
                stage_held  <= stage_from_main || stage_from_hold;
                stage_main  <= stage_from_main;
                stage_entry <= pick_stage;
            end
            if (stage_from_main) begin
                stage_turn <= 1'b0;
            end else if (stage_from_hold) begin
                stage_turn <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (stage_open) begin
            stage_addr  <= stage_from_main ? chosen_addr : hold_addr;
            stage_tag   <= hold_tag;
            stage_port  <= hold_port;
            stage_index <= hold_index;
        end
    end

    assign stage_next      = stage_open ? (stage_from_main || stage_from_hold) : stage_held;
    assign stage_next_main = stage_open ? stage_from_main : stage_main;
    assign start_tag   = {slot_hold[1] ? stage_tag : slot_tag[11:6], slot_hold[0] ? stage_tag : slot_tag[5:0]};
    assign start_port  = {slot_hold[1] ? stage_port : 1'b1, slot_hold[0] && stage_port};

    // We keep six entries free for three cycles of lookups on both ports,
    // which the scheduler may already have let through, and one more so that
    // lookups blocked in place while the store is full never take every entry
    // from the re-lookups out of the store.
    wire [COUNT_BITS-1:0] free_count;
    wire [COUNT_BITS-1:0] new_count;
    wire                  room;

    assign free_count = population(is_free);
    assign new_count  = {{(COUNT_BITS-1){1'b0}}, slot_start[0]} + {{(COUNT_BITS-1){1'b0}}, slot_start[1]};
    assign room       = enable && (free_count >= new_count + 7);

    // An answer that met a bank conflict loses its port to every prompt
    // answer, and a port that takes a conflict-free lookup in every cycle
    // would hold it forever. After sixteen such cycles the port drops its
    // ready for one cycle, which leaves a cycle without a prompt answer five
    // cycles later.
    wire [1:0] answer_late;
    wire [1:0] answer_drop;
    reg  [3:0] answer_wait [0:1];

    assign answer_late[0] = (|prompt0) && (|(done_first & ~on_time & ~on_port1));
    assign answer_late[1] = (|prompt1) && (|(done_first & ~on_time & on_port1));

    genvar r;
    generate
        for (r = 0; r < 2; r = r + 1) begin : g_answer_wait
            assign answer_drop[r] = answer_late[r] && (answer_wait[r] == 4'd15);

            always @(posedge clk) begin
                if (!rst_n) begin
                    answer_wait[r] <= 4'd0;
                end else begin
                    answer_wait[r] <= answer_late[r] ? answer_wait[r] + 4'd1 : 4'd0;
                end
            end
        end
    endgenerate

    // Slot reads of new lookups and re-lookups always win a bank over the
    // spare paths, so a port that keeps one bank busy would hold a waiting
    // read forever. After sixteen cycles in which reads wait for a bank and
    // no path read goes to it, both lookup ports drop their readies and the
    // stage register holds its re-lookup. The reads that wait for the bank
    // at that edge are kept, and until each of them has been read, a path
    // read to the bank only takes the count back to thirteen: the readies
    // rise while the path reads the bank and fall again after two cycles
    // without. The first path read therefore does not let the slot reads
    // take the bank back from the reads queued behind it.
    wire [BANKS-1:0] bank_starved;

    generate
        genvar k;
        for (b = 0; b < BANKS; b = b + 1) begin : g_bank_wait
            reg  [3:0]         bank_wait;
            reg                armed;
            reg  [ENTRIES-1:0] queued;
            wire [ENTRIES-1:0] waiters;
            wire [ENTRIES-1:0] queued_left;

            for (k = 0; k < ENTRIES; k = k + 1) begin : g_waiter
                assign waiters[k] = want_low[8*k+b] || want_high[8*k+b];
            end

            assign queued_left     = queued & waiters;
            assign bank_starved[b] = (bank_wait == 4'd15);

            always @(posedge clk) begin
                if (!rst_n) begin
                    bank_wait <= 4'd0;
                    armed     <= 1'b0;
                    queued    <= {ENTRIES{1'b0}};
                end else if (armed) begin
                    queued <= queued_left;
                    if (!(|queued_left)) begin
                        armed     <= 1'b0;
                        bank_wait <= 4'd0;
                    end else if (path_sent[b]) begin
                        bank_wait <= 4'd13;
                    end else if (!bank_starved[b]) begin
                        bank_wait <= bank_wait + 4'd1;
                    end
                end else if (read_want[b] && !path_sent[b]) begin
                    bank_wait <= bank_wait + 4'd1;
                    queued    <= waiters;
                    armed     <= (bank_wait == 4'd14);
                end else begin
                    bank_wait <= 4'd0;
                end
            end
        end
    endgenerate

    // A lookup whose result has not gone out 100 cycles after it took its
    // entry closes both lookup ports and, through the hazard unit, the write
    // port, until its result goes out. The counts miss three kinds of wait:
    // path reads to the bank that serve later reads while an older one
    // loses its pick, inserts that leave the bank free once in a while, and
    // a late answer that loses its port to prompt answers. This limit
    // bounds them all. At 100 the bound of the interface specification
    // (section Lookups) stays below 200 cycles at six banks.
    assign overdue = |overdue_entry;

    wire starving = (|bank_starved) || overdue;

    // A re-lookup that has waited eight cycles for an idle slot drops port 1
    // for one cycle, which leaves a slot idle three cycles later. At 75%
    // offers on each port a re-lookup sees no idle slot for eight cycles once
    // in a hundred. Once a drop was needed, the re-lookups queued right
    // behind drop the port in their first waiting cycle, so a backlog behind
    // two busy ports drains at one re-lookup in four cycles.
    reg  [2:0] stage_wait;
    reg        stage_behind;
    wire       stage_waiting;
    wire       stage_late;

    assign stage_waiting = stage_held && !stage_take;
    assign stage_late    = stage_waiting && (stage_wait == 3'd7);

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_wait   <= 3'd0;
            stage_behind <= 1'b0;
            lk0_room     <= 1'b0;
            lk1_room     <= 1'b0;
            stage_valid  <= 1'b0;
        end else begin
            // A re-lookup out of the store takes a queue entry, so it goes
            // out only while one is sure to be free.
            stage_valid  <= stage_next && !starving && (stage_next_main || (free_count > new_count));
            stage_behind <= stage_next && (stage_behind || stage_late);
            if (stage_waiting) begin
                stage_wait <= stage_wait + 3'd1;
            end else if (stage_next && stage_behind) begin
                stage_wait <= 3'd7;
            end else begin
                stage_wait <= 3'd0;
            end
            lk0_room <= room && !starving && !answer_drop[0];
            lk1_room <= room && !starving && !stage_late && !answer_drop[1];
        end
    end

endmodule
