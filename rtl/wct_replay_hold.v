// Hold store of blocked lookups
//
// A blocked lookup waits here for its wake-up, with only its line, port and
// tag. A woken one is offered to the stage register, and its re-lookup runs
// in a queue entry that reports back by index: block returns it to waiting,
// clear frees it.
module wct_replay_hold #(
    parameter ENTRIES    = 16,
    parameter INDEX_BITS = $clog2(ENTRIES)
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  take_valid,
    input  wire [39:0]           take_addr,
    input  wire [5:0]            take_tag,
    input  wire                  take_port,
    input  wire                  take_woken,
    output wire                  room,

    input  wire                  remove0_valid,
    input  wire [15:0]           remove0_addr,
    input  wire [7:0]            remove0_mask,
    input  wire                  remove1_valid,
    input  wire [15:0]           remove1_addr,
    input  wire [7:0]            remove1_mask,

    output wire                  want,
    output reg  [39:0]           pick_addr,
    output reg  [5:0]            pick_tag,
    output reg                   pick_port,
    output wire [INDEX_BITS-1:0] pick_index,
    input  wire                  grant,

    input  wire                  finish_valid,
    input  wire [INDEX_BITS-1:0] finish_index,
    input  wire                  finish_block
);

    function [ENTRIES-1:0] pick;
        input [ENTRIES-1:0] request;
        input [ENTRIES-1:0] above;
        reg   [ENTRIES-1:0] high;
        begin
            high = request & above;
            if (|high) begin
                pick = high & (~high + {{(ENTRIES-1){1'b0}}, 1'b1});
            end else begin
                pick = request & (~request + {{(ENTRIES-1){1'b0}}, 1'b1});
            end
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

    wire [ENTRIES-1:0]    is_free;
    wire [ENTRIES-1:0]    waiting;
    wire [ENTRIES*40-1:0] entry_addr;
    wire [ENTRIES*6-1:0]  entry_tag;
    wire [ENTRIES-1:0]    entry_port;

    // Allocation, lowest free entry
    wire [ENTRIES-1:0] take;

    assign room = |is_free;
    assign take = take_valid ? (is_free & (~is_free + {{(ENTRIES-1){1'b0}}, 1'b1})) : {ENTRIES{1'b0}};

    // Stage pick
    reg  [ENTRIES-1:0] above_stage;
    wire [ENTRIES-1:0] choice;
    wire [ENTRIES-1:0] pick_stage;

    assign want       = |waiting;
    assign choice     = pick(waiting, above_stage);
    assign pick_stage = grant ? choice : {ENTRIES{1'b0}};
    assign pick_index = encode(choice);

    // Entries
    genvar h;
    generate
        for (h = 0; h < ENTRIES; h = h + 1) begin : g_hold
            reg         valid;
            reg         busy;
            reg         woken;
            reg         port;
            reg  [5:0]  tag;
            reg  [39:0] addr;
            wire        woken_now;
            wire        finished;

            assign woken_now = valid && (
                (remove0_valid && (addr[15:3] == remove0_addr[15:3]) && remove0_mask[addr[2:0]]) ||
                (remove1_valid && (addr[15:3] == remove1_addr[15:3]) && remove1_mask[addr[2:0]]));
            assign finished  = finish_valid && (finish_index == h);

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    busy  <= 1'b0;
                    woken <= 1'b0;
                end else begin
                    if (take[h]) begin
                        valid <= 1'b1;
                        busy  <= 1'b0;
                        woken <= take_woken;
                    end else begin
                        if (pick_stage[h]) begin
                            busy  <= 1'b1;
                            woken <= woken_now;
                        end else begin
                            woken <= woken || woken_now;
                        end
                        if (finished) begin
                            busy <= 1'b0;
                            if (!finish_block) begin
                                valid <= 1'b0;
                            end
                        end
                    end
                end
            end

            always @(posedge clk) begin
                if (take[h]) begin
                    addr <= take_addr;
                    tag  <= take_tag;
                    port <= take_port;
                end
            end

            assign is_free[h]          = !valid;
            assign waiting[h]          = valid && !busy && woken;
            assign entry_addr[40*h +: 40] = addr;
            assign entry_tag[6*h +: 6]    = tag;
            assign entry_port[h]          = port;
        end
    endgenerate

    // Fields of the pick
    integer n;

    always @(*) begin
        pick_addr = 40'd0;
        pick_tag  = 6'd0;
        pick_port = 1'b0;
        for (n = 0; n < ENTRIES; n = n + 1) begin
            pick_addr = pick_addr | ({40{choice[n]}} & entry_addr[40*n +: 40]);
            pick_tag  = pick_tag | ({6{choice[n]}} & entry_tag[6*n +: 6]);
            pick_port = pick_port | (choice[n] & entry_port[n]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            above_stage <= {ENTRIES{1'b0}};
        end else if (|pick_stage) begin
            above_stage <= ~(pick_stage | (pick_stage - {{(ENTRIES-1){1'b0}}, 1'b1}));
        end
    end

endmodule
