// Hazard unit with both lookup ports offering in every cycle
//
// We keep 16 writes in flight, retire one every RETIRE cycles and insert a
// new line in its place, and aim a share of the lookups at lines that stay
// in flight for at least 100 more cycles. Every lookup must be answered
// once, a lookup of such a line must be blocked and any other clear, and
// every blocked read must be released once, after its write's removal and
// within RELEASE_BOUND cycles of it. The ports see the hazard unit's room
// through the same two registers as in the block.
`timescale 1ns/1ps

module replay_saturate_tb;

    localparam LINES         = 16;
    localparam RETIRE        = 40;
    localparam CYCLES        = 20000;
    localparam RELEASE_BOUND = 200;
    localparam ANSWER_BOUND  = 200;

    integer hit_percent;
    integer seed;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.588 clk = ~clk;

    // Hazard unit
    reg         ins_valid = 1'b0;
    reg  [39:0] ins_addr = 40'd0;
    reg  [4:0]  ins_token = 5'd0;
    reg         lk0_valid = 1'b0;
    reg  [39:0] lk0_addr = 40'd0;
    reg  [5:0]  lk0_tag = 6'd0;
    reg         lk1_valid = 1'b0;
    reg  [39:0] lk1_addr = 40'd0;
    reg  [5:0]  lk1_tag = 6'd0;
    reg         rm0_valid = 1'b0;
    reg  [11:0] rm0_loc = 12'd0;
    reg  [39:0] rm0_addr = 40'd0;
    wire [2:0]  rm0_bank;
    wire [2:0]  rm0_fold;

    wire        ins_room;
    wire        lk0_room;
    wire        lk1_room;
    wire        ins_done_valid;
    wire [4:0]  ins_done_token;
    wire [11:0] ins_done_loc;
    wire        lk0_rsp_valid;
    wire [5:0]  lk0_rsp_tag;
    wire        lk0_rsp_block;
    wire        lk1_rsp_valid;
    wire [5:0]  lk1_rsp_tag;
    wire        lk1_rsp_block;
    wire        rel_valid;
    wire        rel_port;
    wire [5:0]  rel_tag;
    wire        sweep_done;
    wire [6:0]  cam_high;

    // Removal key as the ID table stores it
    wct_hazard_hash u_remove_hash (
        .addr      (rm0_addr),
        .bank0     (rm0_bank),
        .set0      (),
        .bank1     (),
        .set1      (),
        .fold0_low (rm0_fold)
    );

    wct_hazard u_hazard (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .ins_valid      (ins_valid),
        .ins_addr       (ins_addr),
        .ins_token      (ins_token),
        .lk0_valid      (lk0_valid),
        .lk0_addr       (lk0_addr),
        .lk0_tag        (lk0_tag),
        .lk1_valid      (lk1_valid),
        .lk1_addr       (lk1_addr),
        .lk1_tag        (lk1_tag),
        .rm0_valid      (rm0_valid),
        .rm0_loc        (rm0_loc),
        .rm0_key        ({rm0_addr[15:0], rm0_bank, rm0_fold}),
        .rm1_valid      (1'b0),
        .rm1_loc        (12'd0),
        .rm1_key        (22'd0),
        .ins_room       (ins_room),
        .lk0_room       (lk0_room),
        .lk1_room       (lk1_room),
        .ins_done_valid (ins_done_valid),
        .ins_done_token (ins_done_token),
        .ins_done_loc   (ins_done_loc),
        .lk0_rsp_valid  (lk0_rsp_valid),
        .lk0_rsp_tag    (lk0_rsp_tag),
        .lk0_rsp_block  (lk0_rsp_block),
        .lk1_rsp_valid  (lk1_rsp_valid),
        .lk1_rsp_tag    (lk1_rsp_tag),
        .lk1_rsp_block  (lk1_rsp_block),
        .rel_valid      (rel_valid),
        .rel_port       (rel_port),
        .rel_tag        (rel_tag),
        .sweep_done     (sweep_done),
        .cam_high       (cam_high)
    );

    // Writes in flight, one a token
    reg  [39:0] line_addr    [0:LINES-1];
    reg  [11:0] line_loc     [0:LINES-1];
    reg         line_placed  [0:LINES-1];
    integer     line_retire  [0:LINES-1];

    // Lookups, one a port and tag
    reg         open       [0:127];
    reg         blocked    [0:127];
    integer     target     [0:127];
    integer     removed_at [0:127];
    integer     offered_at [0:127];

    integer now = 0;
    integer cycle;
    integer errors;
    integer lookups;
    integer blocks;
    integer releases;
    integer port1_drops;
    integer both_closed;
    integer release_worst;
    integer answer_worst;
    integer tags_short;

    reg  [1:0] ready;

    function [39:0] random_line;
        input integer unused;
        begin
            random_line = {$urandom, $urandom} & 40'hFF_FFFF_FFFF;
        end
    endfunction

    task fail;
        input string text;
        begin
            errors = errors + 1;
            if (errors <= 10) begin
                $display("ERROR cycle %0d: %0s", now, text);
            end
        end
    endtask

    // A removal reaches every lookup aimed at its line
    task removed;
        input integer line;
        integer k;
        begin
            for (k = 0; k < 128; k = k + 1) begin
                if (open[k] && target[k] == line && removed_at[k] < 0) begin
                    removed_at[k] = now;
                end
            end
        end
    endtask

    // A free tag of a port, or -1
    function integer free_tag;
        input integer port;
        integer start;
        integer k;
        begin
            free_tag = -1;
            start = $urandom % 64;
            for (k = 0; k < 64; k = k + 1) begin
                if (free_tag < 0 && !open[64 * port + (start + k) % 64]) begin
                    free_tag = (start + k) % 64;
                end
            end
        end
    endfunction

    // A line that stays in flight for at least 100 more cycles, or -1
    function integer held_line;
        input integer unused;
        integer start;
        integer k;
        integer i;
        begin
            held_line = -1;
            start = $urandom % LINES;
            for (k = 0; k < LINES; k = k + 1) begin
                i = (start + k) % LINES;
                if (held_line < 0 && line_placed[i] && line_retire[i] > now + 100) begin
                    held_line = i;
                end
            end
        end
    endfunction

    integer i;
    integer p;
    integer t;
    integer line;
    integer next_retire;
    reg     offer;
    reg [39:0] address;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("hit_percent=%d", hit_percent)) hit_percent = 5;
        void'($urandom(seed));
        errors = 0;
        lookups = 0;
        blocks = 0;
        releases = 0;
        port1_drops = 0;
        both_closed = 0;
        release_worst = 0;
        answer_worst = 0;
        tags_short = 0;
        ready = 2'b00;
        for (i = 0; i < 128; i = i + 1) begin
            open[i] = 1'b0;
            blocked[i] = 1'b0;
        end
        for (i = 0; i < LINES; i = i + 1) begin
            line_placed[i] = 1'b0;
        end

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        wait (sweep_done);
        @(posedge clk);

        // First writes
        for (i = 0; i < LINES; i = i + 1) begin
            line_addr[i] = random_line(0);
            line_retire[i] = now + 200 + i * RETIRE;
            ins_valid <= 1'b1;
            ins_addr <= line_addr[i];
            ins_token <= i[4:0];
            @(posedge clk);
        end
        ins_valid <= 1'b0;
        next_retire = 0;

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);

            // Retire the oldest write and insert a new line in its place
            rm0_valid <= 1'b0;
            ins_valid <= 1'b0;
            if (now >= line_retire[next_retire] && line_placed[next_retire] && ins_room) begin
                rm0_valid <= 1'b1;
                rm0_loc <= line_loc[next_retire];
                rm0_addr <= line_addr[next_retire];
                removed(next_retire);
                line_addr[next_retire] = random_line(0);
                line_placed[next_retire] = 1'b0;
                line_retire[next_retire] = now + LINES * RETIRE;
                ins_valid <= 1'b1;
                ins_addr <= line_addr[next_retire];
                ins_token <= next_retire[4:0];
                next_retire = (next_retire + 1) % LINES;
            end

            // Both ports offer whenever the ready they see is high
            for (p = 0; p < 2; p = p + 1) begin
                offer = 1'b0;
                if (ready[p]) begin
                    t = free_tag(p);
                    if (t < 0) begin
                        tags_short = tags_short + 1;
                    end else begin
                        offer = 1'b1;
                        line = ($urandom % 100 < hit_percent) ? held_line(0) : -1;
                        address = (line >= 0) ? line_addr[line] : random_line(0);
                        open[64 * p + t] = 1'b1;
                        blocked[64 * p + t] = 1'b0;
                        target[64 * p + t] = line;
                        removed_at[64 * p + t] = -1;
                        offered_at[64 * p + t] = now;
                        lookups = lookups + 1;
                    end
                end
                if (p == 0) begin
                    lk0_valid <= offer;
                    lk0_addr <= address;
                    lk0_tag <= t[5:0];
                end else begin
                    lk1_valid <= offer;
                    lk1_addr <= address;
                    lk1_tag <= t[5:0];
                end
            end
            if (ready == 2'b01) port1_drops = port1_drops + 1;
            if (ready == 2'b00) both_closed = both_closed + 1;
        end

        // Drain, once the last offers have transferred
        @(negedge clk);
        lk0_valid <= 1'b0;
        lk1_valid <= 1'b0;
        rm0_valid <= 1'b0;
        ins_valid <= 1'b0;
        for (i = 0; i < LINES; i = i + 1) begin
            @(negedge clk);
            if (line_placed[i]) begin
                rm0_valid <= 1'b1;
                rm0_loc <= line_loc[i];
                rm0_addr <= line_addr[i];
                removed(i);
            end else begin
                rm0_valid <= 1'b0;
            end
        end
        @(negedge clk);
        rm0_valid <= 1'b0;
        repeat (RELEASE_BOUND + 100) @(posedge clk);

        for (t = 0; t < 128; t = t + 1) begin
            if (open[t]) begin
                fail($sformatf("port %0d tag %0d never finished (blocked %0d)", t / 64, t % 64, blocked[t]));
            end
        end
        $display("lookups %0d in %0d cycles, blocks %0d, releases %0d, slowest answer %0d cycles, slowest release %0d cycles after its removal",
                 lookups, CYCLES, blocks, releases, answer_worst, release_worst);
        $display("port 1 alone closed %0d cycles, both closed %0d, no free tag %0d", port1_drops, both_closed, tags_short);
        if (errors == 0) begin
            $display("REPLAY SATURATE PASS");
        end else begin
            $display("REPLAY SATURATE FAIL, %0d errors", errors);
        end
        $finish;
    end

    // Ready as the scheduler sees it, two registers after the room
    reg [1:0] room_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            room_seen <= 2'b00;
            ready <= 2'b00;
        end else begin
            room_seen <= {lk1_room, lk0_room};
            ready <= room_seen;
        end
    end

    // Placements, answers and releases
    integer key;
    integer port;

    always @(posedge clk) begin
        now <= now + 1;
        if (rst_n && ins_done_valid) begin
            line_loc[ins_done_token] = ins_done_loc;
            line_placed[ins_done_token] = 1'b1;
        end
        for (port = 0; port < 2; port = port + 1) begin
            if (port == 0 ? lk0_rsp_valid : lk1_rsp_valid) begin
                key = 64 * port + (port == 0 ? lk0_rsp_tag : lk1_rsp_tag);
                if (!open[key] || blocked[key]) begin
                    fail($sformatf("answer for port %0d tag %0d, which has no lookup waiting", port, key % 64));
                end else begin
                    if (now - offered_at[key] > answer_worst) begin
                        answer_worst = now - offered_at[key];
                    end
                    if (now - offered_at[key] > ANSWER_BOUND) begin
                        fail($sformatf("answer for port %0d tag %0d %0d cycles after its offer", port, key % 64,
                                       now - offered_at[key]));
                    end
                    if (port == 0 ? lk0_rsp_block : lk1_rsp_block) begin
                        blocked[key] = 1'b1;
                        blocks = blocks + 1;
                        if (target[key] < 0) begin
                            fail($sformatf("port %0d tag %0d blocked on a line with no write", port, key % 64));
                        end
                    end else begin
                        if (target[key] >= 0 && removed_at[key] < 0) begin
                            fail($sformatf("port %0d tag %0d clear while its write is in flight", port, key % 64));
                        end
                        open[key] = 1'b0;
                    end
                end
            end
        end
        if (rel_valid) begin
            key = 64 * rel_port + rel_tag;
            if (!open[key] || !blocked[key]) begin
                fail($sformatf("release of port %0d tag %0d, which is not blocked", rel_port, rel_tag));
            end else if (removed_at[key] < 0) begin
                fail($sformatf("release of port %0d tag %0d before its write's removal", rel_port, rel_tag));
            end else begin
                if (now - removed_at[key] > release_worst) begin
                    release_worst = now - removed_at[key];
                end
                if (now - removed_at[key] > RELEASE_BOUND) begin
                    fail($sformatf("release of port %0d tag %0d %0d cycles after its removal", rel_port, rel_tag,
                                   now - removed_at[key]));
                end
                open[key] = 1'b0;
                blocked[key] = 1'b0;
                releases = releases + 1;
            end
        end
    end

endmodule
