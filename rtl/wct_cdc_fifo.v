// Sixteen-word FIFO from the write clock to the read clock, with Gray pointers
// crossing through synchronizers. Words stay in write-domain flops, and the
// read side takes one only once the synchronized write pointer shows it
// written. Both sides must be reset together, and the fill high-water
// mark and overflow events are carried to the read side as well.
module wct_cdc_fifo #(
    parameter WIDTH = 32
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_valid,
    input  wire [WIDTH-1:0] wr_data,

    input  wire             rd_clk,
    input  wire             rd_rst_n,
    output reg              rd_valid,
    output reg  [WIDTH-1:0] rd_data,
    output reg              rd_overflow,
    output wire [4:0]       rd_high
);

    function [4:0] from_gray;
        input [4:0] value;
        integer bit_index;
        begin
            from_gray[4] = value[4];
            for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1) begin
                from_gray[bit_index] = from_gray[bit_index + 1] ^ value[bit_index];
            end
        end
    endfunction

    // Pointer crossings
    reg  [4:0] wr_bin;
    reg  [4:0] wr_gray;
    reg  [4:0] rd_bin;
    reg  [4:0] rd_gray;
    wire [4:0] wr_gray_synced;
    wire [4:0] rd_gray_synced;

    wct_sync #(.WIDTH(5)) u_wr_ptr_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_synced)
    );

    wct_sync #(.WIDTH(5)) u_rd_ptr_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_synced)
    );

    // Input register
    reg             in_valid;
    reg [WIDTH-1:0] in_data;

    always @(posedge wr_clk) begin
        if (!wr_rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= wr_valid;
        end
    end

    always @(posedge wr_clk) begin
        in_data <= wr_data;
    end

    // Write side fill level
    wire [4:0] used = wr_bin - from_gray(rd_gray_synced);
    wire       full = used[4];
    wire       write = in_valid & ~full;
    wire       overflow = in_valid & full;

    // Word storage
    reg [WIDTH-1:0] words [0:15];

    always @(posedge wr_clk) begin
        if (write) begin
            words[wr_bin[3:0]] <= in_data;
        end
    end

    // Write pointer
    wire [4:0] wr_bin_next = wr_bin + 5'd1;
    wire [4:0] wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

    always @(posedge wr_clk) begin
        if (!wr_rst_n) begin
            wr_bin <= 5'd0;
            wr_gray <= 5'd0;
        end else if (write) begin
            wr_bin <= wr_bin_next;
            wr_gray <= wr_gray_next;
        end
    end

    // High-water mark
    // The fill level grows by at most one word a cycle, so the mark steps by
    // one and its Gray code can cross like a pointer.
    reg  [4:0] high_bin;
    reg  [4:0] high_gray;
    wire [4:0] high_bin_next = high_bin + 5'd1;
    wire [4:0] high_gray_next = high_bin_next ^ (high_bin_next >> 1);

    always @(posedge wr_clk) begin
        if (!wr_rst_n) begin
            high_bin <= 5'd0;
            high_gray <= 5'd0;
        end else if (used > high_bin) begin
            high_bin <= high_bin_next;
            high_gray <= high_gray_next;
        end
    end

    // Overflow toggle
    // Overflows within four write cycles of a flip are merged into it. The
    // toggle then holds for 5 ns, over four read cycles, so no flip is missed.
    reg       overflow_toggle;
    reg [1:0] overflow_hold;

    always @(posedge wr_clk) begin
        if (!wr_rst_n) begin
            overflow_toggle <= 1'b0;
            overflow_hold <= 2'd0;
        end else if (overflow && overflow_hold == 2'd0) begin
            overflow_toggle <= ~overflow_toggle;
            overflow_hold <= 2'd3;
        end else if (overflow_hold != 2'd0) begin
            overflow_hold <= overflow_hold - 2'd1;
        end
    end

    // Read side
    wire [4:0] rd_bin_next = rd_bin + 5'd1;
    wire [4:0] rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);
    wire       not_empty = rd_gray != wr_gray_synced;

    always @(posedge rd_clk) begin
        if (!rd_rst_n) begin
            rd_bin <= 5'd0;
            rd_gray <= 5'd0;
            rd_valid <= 1'b0;
        end else begin
            rd_valid <= not_empty;
            if (not_empty) begin
                rd_bin <= rd_bin_next;
                rd_gray <= rd_gray_next;
            end
        end
    end

    // Words are taken only behind the synchronized write pointer.
    always @(posedge rd_clk) begin
        if (not_empty) begin
            rd_data <= words[rd_bin[3:0]];
        end
    end

    // Overflow and high-water mark in the read domain
    wire       overflow_synced;
    wire [4:0] high_gray_synced;
    reg        overflow_seen;

    wct_sync u_overflow_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (overflow_toggle),
        .q     (overflow_synced)
    );

    wct_sync #(.WIDTH(5)) u_high_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (high_gray),
        .q     (high_gray_synced)
    );

    always @(posedge rd_clk) begin
        if (!rd_rst_n) begin
            overflow_seen <= 1'b0;
            rd_overflow <= 1'b0;
        end else begin
            overflow_seen <= overflow_synced;
            rd_overflow <= overflow_synced ^ overflow_seen;
        end
    end

    assign rd_high = from_gray(high_gray_synced);

endmodule
