// Hazard tracker of the writes in flight
//
// The banks hold one copy of every write in flight, in one of the two
// candidate sets of its line, or in the overflow CAM when all four ways are
// taken. An insert reads both sets ahead of any lookup, picks a way in the
// next cycle and writes it in the cycle after, so its timing is fixed and
// only the two inserts ahead of it need a bypass. A lookup takes a replay
// entry, reads its two sets, searches the CAM and the inserts not yet placed,
// and is answered clear or block from that entry.
module wct_hazard #(
    parameter HAZARD_BANKS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        ins_valid,
    input  wire [39:0] ins_addr,
    input  wire [4:0]  ins_token,

    input  wire        lk0_valid,
    input  wire [39:0] lk0_addr,
    input  wire [5:0]  lk0_tag,
    input  wire        lk1_valid,
    input  wire [39:0] lk1_addr,
    input  wire [5:0]  lk1_tag,

    input  wire        rm0_valid,
    input  wire [11:0] rm0_loc,
    input  wire [21:0] rm0_key,
    input  wire        rm1_valid,
    input  wire [11:0] rm1_loc,
    input  wire [21:0] rm1_key,

    output reg         ins_room,
    output wire        lk0_room,
    output wire        lk1_room,

    output wire        ins_done_valid,
    output wire [4:0]  ins_done_token,
    output wire [11:0] ins_done_loc,

    output wire        lk0_rsp_valid,
    output wire [5:0]  lk0_rsp_tag,
    output wire        lk0_rsp_block,
    output wire        lk1_rsp_valid,
    output wire [5:0]  lk1_rsp_tag,
    output wire        lk1_rsp_block,

    output wire        rel_valid,
    output wire        rel_port,
    output wire [5:0]  rel_tag,

    output wire        sweep_done,
    output wire [6:0]  cam_high
);

    localparam BANKS = HAZARD_BANKS;

    // The bank read index is five bits, so the queue holds at most 32.
    localparam REPLAY_ENTRIES = 26;
    localparam HOLD_ENTRIES   = 16;

    // Hash
    //
    // tag = addr[39:10], split into three 10-bit chunks t0 = tag[9:0],
    // t1 = tag[19:10] and t2 = tag[29:20], and rotl(x, k) rotates a chunk left
    // by k bits.
    //
    //   f0(tag) = t0 ^ t1 ^ t2
    //   f1(tag) = rotl(t0, 7) ^ rotl(t1, 4) ^ rotl(t2, 1)
    //   h0 = addr[9:0] ^ f0(tag),  h1 = addr[9:0] ^ f1(tag)
    //   set0 = h0[9:3],  set1 = h1[9:3]
    //   bank0 = h0[2:0], minus HAZARD_BANKS if h0[2:0] >= HAZARD_BANKS
    //   bank1 = (bank0 + 4) mod HAZARD_BANKS
    //
    // At 8 banks bank1 is bank0 ^ 4, and the bank, set, choice and tag of a
    // copy give back its whole address. At 6 or 7 banks two values of h0[2:0]
    // fold onto one bank, so two lines with the same tag and address bits 9:3
    // can share a bank, set and choice, and each then blocks the other.

    // Sweep after reset
    reg  [7:0] sweep_count;
    wire       sweeping;

    assign sweeping   = !sweep_count[7];
    assign sweep_done = sweep_count[7];

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_count <= 8'd0;
        end else if (sweeping) begin
            sweep_count <= sweep_count + 8'd1;
        end
    end

    // Lookup slots, re-lookups on idle ports
    wire        stage_valid;
    wire [39:0] stage_addr;
    wire [1:0]  slot_new;
    wire [1:0]  slot_again;
    wire [39:0] slot0_addr;
    wire [39:0] slot1_addr;
    wire [2:0]  slot0_bank0;
    wire [2:0]  slot0_bank1;
    wire [6:0]  slot0_set0;
    wire [6:0]  slot0_set1;
    wire [2:0]  slot1_bank0;
    wire [2:0]  slot1_bank1;
    wire [6:0]  slot1_set0;
    wire [6:0]  slot1_set1;
    wire [1:0]  slot_inflight;

    assign slot_new      = {lk1_valid, lk0_valid};
    assign slot_again[0] = stage_valid && !lk0_valid;
    assign slot_again[1] = stage_valid && lk0_valid && !lk1_valid;
    assign slot0_addr    = lk0_valid ? lk0_addr : stage_addr;
    assign slot1_addr    = lk1_valid ? lk1_addr : stage_addr;

    wct_hazard_hash #(
        .HAZARD_BANKS (HAZARD_BANKS)
    ) u_slot0_hash (
        .addr      (slot0_addr),
        .bank0     (slot0_bank0),
        .set0      (slot0_set0),
        .bank1     (slot0_bank1),
        .set1      (slot0_set1),
        .fold0_low ()
    );

    wct_hazard_hash #(
        .HAZARD_BANKS (HAZARD_BANKS)
    ) u_slot1_hash (
        .addr      (slot1_addr),
        .bank0     (slot1_bank0),
        .set0      (slot1_set0),
        .bank1     (slot1_bank1),
        .set1      (slot1_set1),
        .fold0_low ()
    );

    // Insert stage one
    wire [2:0]  ins_bank0;
    wire [2:0]  ins_bank1;
    wire [6:0]  ins_set0;
    wire [6:0]  ins_set1;

    reg         first_valid;
    reg  [39:0] first_addr;
    reg  [4:0]  first_token;
    reg  [2:0]  first_bank0;
    reg  [2:0]  first_bank1;
    reg  [6:0]  first_set0;
    reg  [6:0]  first_set1;

    wct_hazard_hash #(
        .HAZARD_BANKS (HAZARD_BANKS)
    ) u_insert_hash (
        .addr      (ins_addr),
        .bank0     (ins_bank0),
        .set0      (ins_set0),
        .bank1     (ins_bank1),
        .set1      (ins_set1),
        .fold0_low ()
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= ins_valid;
        end
    end

    always @(posedge clk) begin
        first_addr  <= ins_addr;
        first_token <= ins_token;
        first_bank0 <= ins_bank0;
        first_bank1 <= ins_bank1;
        first_set0  <= ins_set0;
        first_set1  <= ins_set1;
    end

    // Insert stage two and placement
    reg         second_valid;
    reg  [39:0] second_addr;
    reg  [4:0]  second_token;
    reg  [2:0]  second_bank0;
    reg  [2:0]  second_bank1;
    reg  [6:0]  second_set0;
    reg  [6:0]  second_set1;
    reg  [3:0]  second_near;
    reg  [1:0]  second_far0;
    reg  [1:0]  second_far1;

    reg         placed_valid;
    reg  [4:0]  placed_token;
    reg  [11:0] placed_loc;
    reg         placed_choice;
    reg  [29:0] placed_tag;

    wire        placed_in_bank;

    assign placed_in_bank = placed_valid && !placed_loc[11];

    // We compare every lookup with the two inserts not yet placed, because
    // their copies reach the banks and the CAM only after it reads them.
    wire [1:0] inflight_first;
    wire [1:0] inflight_second;

    assign inflight_first[0]  = first_valid && (slot0_addr == first_addr);
    assign inflight_first[1]  = first_valid && (slot1_addr == first_addr);
    assign inflight_second[0] = second_valid && (slot0_addr == second_addr);
    assign inflight_second[1] = second_valid && (slot1_addr == second_addr);
    assign slot_inflight      = inflight_first | inflight_second;

    // Slot registers for the CAM and banks
    reg  [39:0] posted0_addr;
    reg  [39:0] posted1_addr;
    reg  [5:0]  posted_bank0;
    reg  [13:0] posted_set0;
    reg  [13:0] posted_set1;
    wire [1:0]  cam_hit;

    always @(posedge clk) begin
        posted0_addr <= slot0_addr;
        posted1_addr <= slot1_addr;
        posted_bank0 <= {slot1_bank0, slot0_bank0};
        posted_set0  <= {slot1_set0, slot0_set0};
        posted_set1  <= {slot1_set1, slot0_set1};
    end

    // Overflow CAM
    wire        to_cam;
    wire [6:0]  cam_index;
    wire [6:0]  cam_in_use;

    reg         remove0_valid;
    reg  [11:0] remove0_loc;
    reg  [21:0] remove0_key;
    reg         remove1_valid;
    reg  [11:0] remove1_loc;
    reg  [21:0] remove1_key;

    wct_hazard_cam u_cam (
        .clk              (clk),
        .rst_n            (rst_n),
        .search0_addr     (posted0_addr),
        .search0_hit      (cam_hit[0]),
        .search1_addr     (posted1_addr),
        .search1_hit      (cam_hit[1]),
        .place_valid      (to_cam),
        .place_addr       (second_addr),
        .place_index      (cam_index),
        .decrement0_valid (remove0_valid && remove0_loc[11]),
        .decrement0_index (remove0_loc[6:0]),
        .decrement1_valid (remove1_valid && remove1_loc[11]),
        .decrement1_index (remove1_loc[6:0]),
        .in_use           (cam_in_use),
        .high             (cam_high)
    );

    // An insert reads its sets before the two inserts ahead of it have
    // written theirs, so we compare its sets with theirs and add their ways.
    wire [3:0] near;
    wire [1:0] far0;
    wire [1:0] far1;
    wire [1:0] placed_way_bit;

    assign placed_way_bit = placed_loc[0] ? 2'b10 : 2'b01;

    assign near[0] = second_valid && (first_bank0 == second_bank0) && (first_set0 == second_set0);
    assign near[1] = second_valid && (first_bank0 == second_bank1) && (first_set0 == second_set1);
    assign near[2] = second_valid && (first_bank1 == second_bank0) && (first_set1 == second_set0);
    assign near[3] = second_valid && (first_bank1 == second_bank1) && (first_set1 == second_set1);

    assign far0 = (placed_in_bank && (first_bank0 == placed_loc[10:8]) && (first_set0 == placed_loc[7:1])) ? placed_way_bit : 2'b00;
    assign far1 = (placed_in_bank && (first_bank1 == placed_loc[10:8]) && (first_set1 == placed_loc[7:1])) ? placed_way_bit : 2'b00;

    always @(posedge clk) begin
        if (!rst_n) begin
            second_valid <= 1'b0;
        end else begin
            second_valid <= first_valid;
        end
    end

    always @(posedge clk) begin
        second_addr        <= first_addr;
        second_token       <= first_token;
        second_bank0       <= first_bank0;
        second_bank1       <= first_bank1;
        second_set0        <= first_set0;
        second_set1        <= first_set1;
        second_near        <= near;
        second_far0        <= far0;
        second_far1        <= far1;
    end

    // Banks
    wire [BANKS-1:0]    bank_busy;
    wire [BANKS*2-1:0]  bank_ways;
    wire [BANKS-1:0]    read_want;
    wire [BANKS-1:0]    read_valid;
    wire [BANKS*7-1:0]  read_set;
    wire [BANKS*5-1:0]  read_index;
    wire [BANKS-1:0]    read_choice;
    wire [BANKS*30-1:0] read_tag;
    wire [BANKS-1:0]    result_valid;
    wire [BANKS*5-1:0]  result_index;
    wire [BANKS-1:0]    result_choice;
    wire [BANKS*2-1:0]  result_hit;
    wire [31:0]         placed_entry;

    assign placed_entry = {1'b1, placed_choice, placed_tag};

    // Banks that inserts and slot reads will take in the next cycle
    //
    // The replay queue's spare read paths pick one cycle ahead of their
    // read, so they are told which banks the next cycle's inserts and slot
    // reads will use. These are the same terms as bank_busy and the slot
    // reads, one register stage earlier.
    wire [1:0]       slot_live_next;
    wire [BANKS-1:0] busy_next;

    assign slot_live_next[0] = lk0_valid || stage_valid;
    assign slot_live_next[1] = lk1_valid || (stage_valid && lk0_valid);

    genvar n;
    generate
        for (n = 0; n < BANKS; n = n + 1) begin : g_next
            assign busy_next[n] = (ins_valid && ((ins_bank0 == n) || (ins_bank1 == n))) ||
                                  (slot_live_next[0] && ((slot0_bank0 == n) || (slot0_bank1 == n))) ||
                                  (slot_live_next[1] && ((slot1_bank0 == n) || (slot1_bank1 == n)));
        end
    endgenerate

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_bank
            wire read0;
            wire read1;

            assign read0        = first_bank0 == b;
            assign read1        = first_bank1 == b;
            assign bank_busy[b] = first_valid && (read0 || read1);

            wct_hazard_bank u_bank (
                .clk                (clk),
                .rst_n              (rst_n),
                .sweep_valid        (sweeping),
                .sweep_set          (sweep_count[6:0]),
                .insert_read        (bank_busy[b]),
                .insert_read_set    (read0 ? first_set0 : first_set1),
                .insert_ways        (bank_ways[2*b +: 2]),
                .lookup_read        (read_valid[b]),
                .lookup_set         (read_set[7*b +: 7]),
                .lookup_index       (read_index[5*b +: 5]),
                .lookup_choice      (read_choice[b]),
                .lookup_tag         (read_tag[30*b +: 30]),
                .result_valid       (result_valid[b]),
                .result_index       (result_index[5*b +: 5]),
                .result_choice      (result_choice[b]),
                .result_hit         (result_hit[2*b +: 2]),
                .insert_write       (placed_in_bank && (placed_loc[10:8] == b)),
                .insert_write_set   (placed_loc[7:1]),
                .insert_write_way   (placed_loc[0]),
                .insert_write_entry (placed_entry),
                .remove0_valid      (remove0_valid && !remove0_loc[11] && (remove0_loc[10:8] == b)),
                .remove0_slot       (remove0_loc[7:0]),
                .remove1_valid      (remove1_valid && !remove1_loc[11] && (remove1_loc[10:8] == b)),
                .remove1_slot       (remove1_loc[7:0])
            );
        end
    endgenerate

    // Placement in the emptier set
    reg  [1:0] ways0;
    reg  [1:0] ways1;
    integer    k;

    always @(*) begin
        ways0 = 2'b00;
        ways1 = 2'b00;
        for (k = 0; k < BANKS; k = k + 1) begin
            if (second_bank0 == k[2:0]) begin
                ways0 = bank_ways[2*k +: 2];
            end
            if (second_bank1 == k[2:0]) begin
                ways1 = bank_ways[2*k +: 2];
            end
        end
    end

    wire [1:0]  latest0;
    wire [1:0]  latest1;
    wire [1:0]  taken0;
    wire [1:0]  taken1;
    wire        open0;
    wire        open1;
    wire        empty0;
    wire        empty1;
    wire        to_bank;
    wire        choose1;
    wire        way;
    wire [11:0] bank_loc;

    assign latest0 = (placed_in_bank && second_near[{1'b0, placed_choice}]) ? placed_way_bit : 2'b00;
    assign latest1 = (placed_in_bank && second_near[{1'b1, placed_choice}]) ? placed_way_bit : 2'b00;
    assign taken0  = ways0 | second_far0 | latest0;
    assign taken1  = ways1 | second_far1 | latest1;
    assign open0   = !(&taken0);
    assign open1   = !(&taken1);
    assign empty0  = !(|taken0);
    assign empty1  = !(|taken1);
    assign to_bank = open0 || open1;
    assign choose1 = !open0 || (empty1 && !empty0);
    assign way     = choose1 ? taken1[0] : taken0[0];
    assign bank_loc = choose1 ? {1'b0, second_bank1, second_set1, way} : {1'b0, second_bank0, second_set0, way};

    assign to_cam = second_valid && !to_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            placed_valid  <= 1'b0;
            placed_token  <= 5'd0;
            placed_loc    <= 12'd0;
            placed_choice <= 1'b0;
        end else begin
            placed_valid  <= second_valid;
            placed_token  <= second_token;
            placed_loc    <= to_bank ? bank_loc : {5'b10000, cam_index};
            placed_choice <= choose1;
        end
    end

    always @(posedge clk) begin
        placed_tag <= second_addr[39:10];
    end

    assign ins_done_valid = placed_valid;
    assign ins_done_token = placed_token;
    assign ins_done_loc   = placed_loc;

    // Removal registers
    always @(posedge clk) begin
        if (!rst_n) begin
            remove0_valid <= 1'b0;
            remove1_valid <= 1'b0;
        end else begin
            remove0_valid <= rm0_valid;
            remove1_valid <= rm1_valid;
        end
    end

    always @(posedge clk) begin
        remove0_loc  <= rm0_loc;
        remove0_key  <= rm0_key;
        remove1_loc  <= rm1_loc;
        remove1_key  <= rm1_key;
    end

    // Replay queue
    wire lookup_overdue;

    wct_replay #(
        .HAZARD_BANKS (HAZARD_BANKS),
        .ENTRIES      (REPLAY_ENTRIES),
        .HOLD_ENTRIES (HOLD_ENTRIES)
    ) u_replay (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (sweep_done),
        .slot_new          (slot_new),
        .slot_again        (slot_again),
        .slot_addr         ({slot1_addr, slot0_addr}),
        .slot_tag          ({lk1_tag, lk0_tag}),
        .slot_bank0        ({slot1_bank0, slot0_bank0}),
        .slot_set0         ({slot1_set0, slot0_set0}),
        .slot_set1         ({slot1_set1, slot0_set1}),
        .slot_inflight     (slot_inflight),
        .cam_hit           (cam_hit),
        .posted_tag         ({posted1_addr[39:10], posted0_addr[39:10]}),
        .posted_bank0       (posted_bank0),
        .posted_set0        (posted_set0),
        .posted_set1        (posted_set1),
        .stage_valid       (stage_valid),
        .stage_addr        (stage_addr),
        .bank_busy         (bank_busy),
        .busy_next         (busy_next),
        .read_valid        (read_valid),
        .read_set          (read_set),
        .read_index        (read_index),
        .read_choice       (read_choice),
        .read_tag          (read_tag),
        .read_want         (read_want),
        .result_valid      (result_valid),
        .result_index      (result_index),
        .result_choice     (result_choice),
        .result_hit        (result_hit),
        .insert_write      (placed_in_bank),
        .insert_write_bank (placed_loc[10:8]),
        .insert_write_set  (placed_loc[7:1]),
        .insert_write_way  (placed_loc[0]),
        .remove0_valid     (remove0_valid),
        .remove0_cam       (remove0_loc[11]),
        .remove0_key       (remove0_key),
        .remove1_valid     (remove1_valid),
        .remove1_cam       (remove1_loc[11]),
        .remove1_key       (remove1_key),
        .lk0_rsp_valid     (lk0_rsp_valid),
        .lk0_rsp_tag       (lk0_rsp_tag),
        .lk0_rsp_block     (lk0_rsp_block),
        .lk1_rsp_valid     (lk1_rsp_valid),
        .lk1_rsp_tag       (lk1_rsp_tag),
        .lk1_rsp_block     (lk1_rsp_block),
        .rel_valid         (rel_valid),
        .rel_port          (rel_port),
        .rel_tag           (rel_tag),
        .lk0_room          (lk0_room),
        .lk1_room          (lk1_room),
        .overdue           (lookup_overdue)
    );

    // Write port room
    //
    // A read that has lost its bank to inserts for fifteen cycles in a row
    // closes the write port. The port stays closed while inserts already
    // transferred still take the bank, and opens at the first cycle in which
    // none does or no read waits for it, so lookups that contest the bank
    // cannot hold it closed. A read that inserts keep from its bank after
    // that is bounded by the per-lookup age limit. Each insert takes a given
    // bank with odds of 1 in 4, and at seven cycles random traffic closed
    // the port a few times in 4,000 cycles, each time costing a write that
    // the port never makes up.
    wire [BANKS-1:0] starved;

    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_starve
            reg [3:0] lost;

            always @(posedge clk) begin
                if (!rst_n) begin
                    lost <= 4'd0;
                end else if (read_want[b] && bank_busy[b]) begin
                    if (lost != 4'd15) begin
                        lost <= lost + 4'd1;
                    end
                end else begin
                    lost <= 4'd0;
                end
            end

            assign starved[b] = (lost == 4'd15);
        end
    endgenerate

    // The CAM count lags a cycle, so we keep seven entries for the insert
    // placed at the last edge, the three in the pipeline and three more that
    // the port may already have let through. The port also closes while a
    // lookup in the replay queue is overdue, so that no insert takes its
    // bank.
    always @(posedge clk) begin
        if (!rst_n) begin
            ins_room <= 1'b0;
        end else begin
            ins_room <= sweep_done && (cam_in_use <= 7'd89) && !(|starved) && !lookup_overdue;
        end
    end

endmodule
