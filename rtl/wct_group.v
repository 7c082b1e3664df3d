// Write-group table with FLUSH and PERSIST tracking
//
// Every {DIMM, group} row has an issue count in u_issue_sram and, in
// u_done_sram, a completion count with the target and state of the row's open
// request. Grants increment the issue count, and a marker reads it as the
// target of its request. Completions gather in an 8-bit pending count a row
// in flops, which is folded into the completion row one row a cycle, round
// robin among the nonzero rows. Every fold also tests the row's request.
module wct_group (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       grant_valid,
    input  wire [9:0] grant_id,
    input  wire [4:0] grant_group,
    input  wire       marker_valid,
    input  wire [1:0] marker_dimm,
    input  wire [4:0] marker_group,
    input  wire       marker_persist,

    input  wire       fl_req_valid,
    input  wire [1:0] fl_req_dimm,
    input  wire [4:0] fl_req_group,
    input  wire       fl_req_persist,

    input  wire       cmp0_valid,
    input  wire [6:0] cmp0_row,
    input  wire       cmp1_valid,
    input  wire [6:0] cmp1_row,

    input  wire       prs0_valid,
    input  wire [1:0] prs0_dimm,
    input  wire [4:0] prs0_group,
    input  wire       prs1_valid,
    input  wire [1:0] prs1_dimm,
    input  wire [4:0] prs1_group,
    input  wire [3:0] online,

    output wire       sch_fl_done_valid,
    input  wire       sch_fl_done_ready,
    output wire [1:0] sch_fl_done_dimm,
    output wire [4:0] sch_fl_done_group,

    output reg        done_event_valid,
    output wire [1:0] done_event_dimm,
    output wire [4:0] done_event_group,

    output reg        sweep_done,
    output reg        err_no_persist,
    output reg        err_offline,
    output reg        err_pending_overflow,
    output reg  [1:0] drop_count
);

    // Sweep after reset
    reg [6:0] sweep_row;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_row <= 7'd0;
            sweep_done <= 1'b0;
        end else if (!sweep_done) begin
            sweep_row <= sweep_row + 7'd1;
            sweep_done <= sweep_row == 7'd127;
        end
    end

    // Event register
    reg       event_valid;
    reg       event_marker;
    reg       event_persist;
    reg [6:0] event_row;

    always @(posedge clk) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
            event_marker <= 1'b0;
            event_persist <= 1'b0;
        end else begin
            event_valid <= grant_valid || marker_valid;
            event_marker <= marker_valid;
            event_persist <= marker_valid && marker_persist;
        end
    end

    always @(posedge clk) begin
        if (marker_valid) begin
            event_row <= {marker_dimm, marker_group};
        end else if (grant_valid) begin
            event_row <= {grant_id[9:8], grant_group};
        end
    end

    // Issue count read-modify-write
    // The read returns the row as written two or more cycles earlier, so the
    // two counts still on their way into the macro are bypassed.
    wire [63:0] issue_rdata;

    reg        issue_read_valid;
    reg        issue_read_marker;
    reg        issue_read_persist;
    reg [6:0]  issue_read_row;

    reg        issue_write_valid;
    reg        issue_write_marker;
    reg        issue_write_persist;
    reg [6:0]  issue_write_row;
    reg [15:0] issue_write_count;

    reg        issue_last_valid;
    reg [6:0]  issue_last_row;
    reg [15:0] issue_last_count;

    reg [15:0] issue_count;

    always @* begin
        if (issue_write_valid && issue_write_row == issue_read_row) begin
            issue_count = issue_write_count;
        end else if (issue_last_valid && issue_last_row == issue_read_row) begin
            issue_count = issue_last_count;
        end else begin
            issue_count = issue_rdata[15:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_read_valid <= 1'b0;
            issue_write_valid <= 1'b0;
            issue_last_valid <= 1'b0;
        end else begin
            issue_read_valid <= event_valid;
            issue_write_valid <= issue_read_valid;
            issue_last_valid <= issue_write_valid && !issue_write_marker;
        end
    end

    always @(posedge clk) begin
        issue_read_marker <= event_marker;
        issue_read_persist <= event_persist;
        issue_read_row <= event_row;
        issue_write_marker <= issue_read_marker;
        issue_write_persist <= issue_read_persist;
        issue_write_row <= issue_read_row;
        issue_write_count <= issue_count + {15'd0, !issue_read_marker};
        issue_last_row <= issue_write_row;
        issue_last_count <= issue_write_count;
    end

    wct_sram_1r1w128x64 u_issue_sram (
        .clk   (clk),
        .ren   (event_valid),
        .raddr (event_row),
        .rdata (issue_rdata),
        .wen   (!sweep_done || (issue_write_valid && !issue_write_marker)),
        .waddr (sweep_done ? issue_write_row : sweep_row),
        .wdata (sweep_done ? {48'd0, issue_write_count} : 64'd0),
        .wmask ({64{1'b1}})
    );

    // Acknowledgment checks
    // Channel c carries DIMM 2c and 2c+1 only, so the channel gives the
    // upper DIMM bit and the field's own upper bit is not used. The open
    // PERSIST of a row is older than every queued one, so it takes the
    // acknowledgment if it has none yet, and otherwise the DIMM's queued
    // list does.
    wire [1:0]   ack_present;
    wire [4:0]   ack_group [0:1];
    wire [6:0]   ack_row [0:1];
    wire [1:0]   ack_online;
    wire [1:0]   ack_taken;
    wire [1:0]   ack_open;
    wire [1:0]   ack_queued;
    wire [1:0]   ack_accepted;
    wire [1:0]   ack_dropped;
    wire [3:0]   queued_match;
    wire [3:0]   queued_acked;
    wire [127:0] acknowledged_row;

    assign ack_present = {prs1_valid, prs0_valid};
    assign ack_group[0] = prs0_group;
    assign ack_group[1] = prs1_group;
    assign ack_row[0] = {1'b0, prs0_dimm[0], prs0_group};
    assign ack_row[1] = {1'b1, prs1_dimm[0], prs1_group};
    assign ack_online = {online[{1'b1, prs1_dimm[0]}], online[{1'b0, prs0_dimm[0]}]};
    assign ack_taken = ack_present & ack_online;
    assign ack_open = {|acknowledged_row[127:64], |acknowledged_row[63:0]};
    assign ack_queued = {queued_match[{1'b1, prs1_dimm[0]}], queued_match[{1'b0, prs0_dimm[0]}]};
    assign ack_accepted = ack_taken & (ack_open | ack_queued);
    assign ack_dropped = ack_present & ~ack_accepted;

    always @(posedge clk) begin
        if (!rst_n) begin
            err_offline <= 1'b0;
            err_no_persist <= 1'b0;
            drop_count <= 2'd0;
        end else begin
            err_offline <= |(ack_present & ~ack_online);
            err_no_persist <= |(ack_taken & ~ack_accepted);
            drop_count <= {1'b0, ack_dropped[0]} + {1'b0, ack_dropped[1]};
        end
    end

    // Queued PERSIST requests
    genvar d;
    generate
        for (d = 0; d < 4; d = d + 1) begin : g_persist
            wct_group_persist u_persist (
                .clk        (clk),
                .rst_n      (rst_n),
                .push       (fl_req_valid && fl_req_persist && fl_req_dimm == d),
                .push_group (fl_req_group),
                .take       (event_persist && event_row[6:5] == d),
                .take_group (event_row[4:0]),
                .take_acked (queued_acked[d]),
                .ack_valid  (ack_taken[d / 2] && ack_row[d / 2][5] == (d % 2 == 1) && !ack_open[d / 2]),
                .ack_group  (ack_group[d / 2]),
                .ack_match  (queued_match[d])
            );
        end
    endgenerate

    // Completion macro access
    // A marker takes the completion macro ahead of the fold, which then
    // waits a cycle with its row held.
    reg        fold_valid;
    reg [6:0]  fold_row;

    wire       access_marker = issue_write_valid && issue_write_marker;
    wire       access_fold = fold_valid && !access_marker;
    wire       access_valid = access_marker || access_fold;
    wire [6:0] access_row = access_marker ? issue_write_row : fold_row;

    // Completion state read
    // State bits: [15:0] completion count, [31:16] target, [32] open,
    // [33] PERSIST.
    wire [63:0]  done_rdata;
    wire [7:0]   pending_row [0:127];
    wire [127:0] acked_row;
    wire [127:0] nonzero_row;
    wire [127:0] overflow_row;

    reg        done_read_valid;
    reg        done_read_marker;
    reg        done_read_persist;
    reg [6:0]  done_read_row;
    reg [15:0] done_read_target;

    reg        done_test_valid;
    reg        done_test_marker;
    reg        done_test_persist;
    reg [6:0]  done_test_row;
    reg [15:0] done_test_target;
    reg [7:0]  done_test_pending;
    reg        done_test_acked;
    reg [33:0] done_test_state;
    reg        done_test_follow;

    reg        done_write_valid;
    reg [6:0]  done_write_row;
    reg [33:0] done_write_state;
    reg        done_write_blocked;

    reg        done_last_valid;
    reg [6:0]  done_last_row;
    reg [33:0] done_last_state;

    reg [33:0] read_state;

    always @* begin
        if (done_write_valid && done_write_row == done_read_row) begin
            read_state = done_write_state;
        end else if (done_last_valid && done_last_row == done_read_row) begin
            read_state = done_last_state;
        end else begin
            read_state = done_rdata[33:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            done_read_valid <= 1'b0;
            done_test_valid <= 1'b0;
        end else begin
            done_read_valid <= access_valid;
            done_test_valid <= done_read_valid;
        end
    end

    always @(posedge clk) begin
        done_read_marker <= access_marker;
        done_read_persist <= issue_write_persist;
        done_read_row <= access_row;
        done_read_target <= issue_write_count;

        done_test_marker <= done_read_marker;
        done_test_persist <= done_read_persist;
        done_test_row <= done_read_row;
        done_test_target <= done_read_target;
        done_test_pending <= pending_row[done_read_row];
        done_test_acked <= acked_row[done_read_row];
        done_test_state <= read_state;
        done_test_follow <= done_test_valid && done_test_row == done_read_row;
    end

    // Fold and count test
    // The operation just ahead on the same row is still computing when this
    // one reads, so its result is taken here, one stage later.
    wire        done_space;
    wire [33:0] base_state = done_test_follow ? done_write_state : done_test_state;
    wire [15:0] test_count = base_state[15:0] + {8'd0, done_test_pending};
    wire [15:0] test_target = done_test_marker ? done_test_target : base_state[31:16];
    wire        test_persist = done_test_marker ? done_test_persist : base_state[33];
    wire        test_open = done_test_marker || base_state[32];
    wire        test_ready = done_test_valid && test_open && test_count == test_target && (!test_persist || done_test_acked);
    wire        test_complete = test_ready && done_space;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_write_valid <= 1'b0;
            done_event_valid <= 1'b0;
            done_write_blocked <= 1'b0;
            done_last_valid <= 1'b0;
        end else begin
            done_write_valid <= done_test_valid;
            done_event_valid <= test_complete;
            done_write_blocked <= test_ready && !done_space;
            done_last_valid <= done_write_valid;
        end
    end

    always @(posedge clk) begin
        done_write_row <= done_test_row;
        done_write_state <= {test_persist, test_open && !test_complete, test_target, test_count};
        done_last_row <= done_write_row;
        done_last_state <= done_write_state;
    end

    assign done_event_dimm = done_write_row[6:5];
    assign done_event_group = done_write_row[4:0];

    wct_sram_1r1w128x64 u_done_sram (
        .clk   (clk),
        .ren   (access_valid),
        .raddr (access_row),
        .rdata (done_rdata),
        .wen   (!sweep_done || done_write_valid),
        .waddr (sweep_done ? done_write_row : sweep_row),
        .wdata (sweep_done ? {30'd0, done_write_state} : 64'd0),
        .wmask ({64{1'b1}})
    );

    // Row decoders
    function [127:0] decode_row;
        input [6:0] row;
        reg [7:0]  upper;
        reg [15:0] lower;
        integer    k;
        begin
            upper = 8'd1 << row[6:4];
            lower = 16'd1 << row[3:0];
            for (k = 0; k < 128; k = k + 1) begin
                decode_row[k] = upper[k / 16] && lower[k % 16];
            end
        end
    endfunction

    wire [127:0] taken_onehot = decode_row(done_read_row) & {128{done_read_valid}};
    wire [127:0] opened_onehot = decode_row(event_row) & {128{event_valid && event_persist}};
    wire [127:0] written_onehot = decode_row(done_write_row);
    wire [127:0] closed_onehot = written_onehot & {128{done_event_valid && done_write_state[33]}};
    wire [127:0] blocked_onehot = written_onehot & {128{done_write_blocked}};
    wire [127:0] cmp_onehot = (decode_row(cmp0_row) & {128{cmp0_valid}}) | (decode_row(cmp1_row) & {128{cmp1_valid}});
    wire [127:0] ack_onehot = (decode_row(ack_row[0]) & {128{ack_taken[0]}}) | (decode_row(ack_row[1]) & {128{ack_taken[1]}});

    // Row flags and pending counts
    // The fold takes a row's pending count in its read stage, and the count
    // then restarts from the completion of that cycle. The acked flag is
    // still set in the cycle of a PERSIST done, so an acknowledgment in that
    // cycle counts for the next PERSIST of the group.
    genvar r;
    generate
        for (r = 0; r < 128; r = r + 1) begin : g_row
            reg  [7:0] pending;
            reg        recheck;
            reg        persist_open;
            reg        acked;

            wire taken = taken_onehot[r];
            wire counted = cmp_onehot[r];
            wire closed = closed_onehot[r];
            wire acknowledged = ack_onehot[r] && persist_open && !acked;

            assign pending_row[r] = pending;
            assign acked_row[r] = acked;
            assign acknowledged_row[r] = acknowledged;
            assign nonzero_row[r] = pending != 8'd0 || recheck;
            assign overflow_row[r] = counted && !taken && pending == 8'd255;

            always @(posedge clk) begin
                if (!rst_n) begin
                    pending <= 8'd0;
                    recheck <= 1'b0;
                    persist_open <= 1'b0;
                    acked <= 1'b0;
                end else begin
                    if (taken) begin
                        pending <= {7'd0, counted};
                    end else if (counted && pending != 8'd255) begin
                        pending <= pending + 8'd1;
                    end
                    recheck <= (recheck && !taken) || acknowledged || blocked_onehot[r];
                    persist_open <= opened_onehot[r] || (persist_open && !closed);
                    if (opened_onehot[r]) begin
                        acked <= queued_acked[r / 32];
                    end else begin
                        acked <= (acked || acknowledged) && !closed;
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            err_pending_overflow <= 1'b0;
        end else begin
            err_pending_overflow <= |overflow_row;
        end
    end

    // Round-robin fold pick
    function [127:0] rows_after;
        input [6:0] row;
        reg [7:0]  upper_after;
        reg [7:0]  upper_same;
        reg [15:0] lower_after;
        integer    k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                upper_after[k] = k[2:0] > row[6:4];
                upper_same[k] = k[2:0] == row[6:4];
            end
            for (k = 0; k < 16; k = k + 1) begin
                lower_after[k] = k[3:0] > row[3:0];
            end
            for (k = 0; k < 128; k = k + 1) begin
                rows_after[k] = upper_after[k / 16] || (upper_same[k / 16] && lower_after[k % 16]);
            end
        end
    endfunction

    // Lowest set bit by pairwise choice
    function [7:0] first_set;
        input [127:0] bits;
        reg [127:0] found;
        reg [895:0] index;
        integer     level;
        integer     node;
        begin
            found = bits;
            index = 896'd0;
            for (level = 0; level < 7; level = level + 1) begin
                for (node = 0; node < (64 >> level); node = node + 1) begin
                    if (found[2 * node]) begin
                        index[7 * node +: 7] = index[14 * node +: 7];
                    end else begin
                        index[7 * node +: 7] = index[14 * node + 7 +: 7] | (7'd1 << level);
                    end
                    found[node] = found[2 * node] || found[2 * node + 1];
                end
            end
            first_set = {found[0], index[6:0]};
        end
    endfunction

    wire [7:0] pick_after = first_set(nonzero_row & rows_after(fold_row));
    wire [7:0] pick_any = first_set(nonzero_row);

    always @(posedge clk) begin
        if (!rst_n) begin
            fold_valid <= 1'b0;
            fold_row <= 7'd0;
        end else if (!fold_valid || access_fold) begin
            fold_valid <= pick_any[7];
            if (pick_after[7]) begin
                fold_row <= pick_after[6:0];
            end else if (pick_any[7]) begin
                fold_row <= pick_any[6:0];
            end
        end
    end

    // Done queue
    wct_group_done_queue u_done_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (done_event_valid),
        .push_row  (done_write_row),
        .space     (done_space),
        .out_valid (sch_fl_done_valid),
        .out_row   ({sch_fl_done_dimm, sch_fl_done_group}),
        .out_ready (sch_fl_done_ready)
    );

endmodule
