// Response path from the two channels into the core domain. Each channel's
// words pass through its own dfi-to-core FIFO, which the core side drains at
// one word a cycle with no stall. The decoder splits every word into its
// completion, credit and persist fields and drops each field whose DIMM
// belongs to the other channel.
module wct_resp (
    input  wire        dfi_clk,
    input  wire        core_clk,
    input  wire        dfi_rst_n,
    input  wire        core_rst_n,
    input  wire        rst_n,

    input  wire        dfi_rsp0_valid,
    input  wire [31:0] dfi_rsp0_data,
    input  wire        dfi_rsp1_valid,
    input  wire [31:0] dfi_rsp1_data,

    output reg         rsp0_cmp_valid,
    output reg  [9:0]  rsp0_cmp_id,
    output reg         rsp0_crd_valid,
    output reg  [1:0]  rsp0_crd_dimm,
    output reg  [3:0]  rsp0_crd_count,
    output reg         rsp0_prs_valid,
    output reg  [1:0]  rsp0_prs_dimm,
    output reg  [4:0]  rsp0_prs_group,

    output reg         rsp1_cmp_valid,
    output reg  [9:0]  rsp1_cmp_id,
    output reg         rsp1_crd_valid,
    output reg  [1:0]  rsp1_crd_dimm,
    output reg  [3:0]  rsp1_crd_count,
    output reg         rsp1_prs_valid,
    output reg  [1:0]  rsp1_prs_dimm,
    output reg  [4:0]  rsp1_prs_group,

    output reg         err_wrong_channel,
    output reg  [2:0]  drop_count,
    output wire [1:0]  err_fifo_overflow,
    output reg         err_dfi_reset,
    output reg  [4:0]  fifo_high0,
    output reg  [4:0]  fifo_high1
);

    // FIFO resets
    // Both sides of both FIFOs are reset when either pin is low, so that a
    // reset of one domain alone empties the FIFOs.
    wire both_pins_rst_n = dfi_rst_n & core_rst_n;
    wire fifo_wr_rst_n;
    wire fifo_rd_rst_n;

    wct_reset_sync u_wr_reset_sync (
        .clk       (dfi_clk),
        .rst_n_in  (both_pins_rst_n),
        .rst_n_out (fifo_wr_rst_n)
    );

    wct_reset_sync u_rd_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (both_pins_rst_n),
        .rst_n_out (fifo_rd_rst_n)
    );

    // Response FIFOs
    // Bits 5:0 of a response word carry nothing, so they are not stored.
    wire        fifo0_valid;
    wire [25:0] fifo0_data;
    wire        fifo0_overflow;
    wire [4:0]  fifo0_high;
    wire        fifo1_valid;
    wire [25:0] fifo1_data;
    wire        fifo1_overflow;
    wire [4:0]  fifo1_high;

    wct_cdc_fifo #(.WIDTH(26)) u_fifo0 (
        .wr_clk       (dfi_clk),
        .wr_rst_n     (fifo_wr_rst_n),
        .wr_valid     (dfi_rsp0_valid),
        .wr_data      (dfi_rsp0_data[31:6]),
        .rd_clk       (core_clk),
        .rd_rst_n     (fifo_rd_rst_n),
        .rd_valid     (fifo0_valid),
        .rd_data      (fifo0_data),
        .rd_overflow  (fifo0_overflow),
        .rd_high      (fifo0_high)
    );

    wct_cdc_fifo #(.WIDTH(26)) u_fifo1 (
        .wr_clk       (dfi_clk),
        .wr_rst_n     (fifo_wr_rst_n),
        .wr_valid     (dfi_rsp1_valid),
        .wr_data      (dfi_rsp1_data[31:6]),
        .rd_clk       (core_clk),
        .rd_rst_n     (fifo_rd_rst_n),
        .rd_valid     (fifo1_valid),
        .rd_data      (fifo1_data),
        .rd_overflow  (fifo1_overflow),
        .rd_high      (fifo1_high)
    );

    // Word fields
    wire [31:6] word0 = fifo0_data;
    wire [31:6] word1 = fifo1_data;

    wire cmp0 = fifo0_valid & word0[31];
    wire crd0 = fifo0_valid & word0[20];
    wire prs0 = fifo0_valid & word0[13];
    wire cmp1 = fifo1_valid & word1[31];
    wire crd1 = fifo1_valid & word1[20];
    wire prs1 = fifo1_valid & word1[13];

    // Channel check
    // Channel 0 carries DIMM 0 and 1 and channel 1 carries DIMM 2 and 3, so
    // the top DIMM bit must equal the channel number.
    wire cmp0_wrong = cmp0 & word0[30];
    wire crd0_wrong = crd0 & word0[19];
    wire prs0_wrong = prs0 & word0[12];
    wire cmp1_wrong = cmp1 & ~word1[30];
    wire crd1_wrong = crd1 & ~word1[19];
    wire prs1_wrong = prs1 & ~word1[12];

    wire [2:0] wrong0 = {2'd0, cmp0_wrong} + {2'd0, crd0_wrong} + {2'd0, prs0_wrong};
    wire [2:0] wrong1 = {2'd0, cmp1_wrong} + {2'd0, crd1_wrong} + {2'd0, prs1_wrong};

    // Field registers
    always @(posedge core_clk) begin
        if (!rst_n) begin
            rsp0_cmp_valid <= 1'b0;
            rsp0_crd_valid <= 1'b0;
            rsp0_prs_valid <= 1'b0;
            rsp1_cmp_valid <= 1'b0;
            rsp1_crd_valid <= 1'b0;
            rsp1_prs_valid <= 1'b0;
            err_wrong_channel <= 1'b0;
            drop_count <= 3'd0;
        end else begin
            rsp0_cmp_valid <= cmp0 & ~cmp0_wrong;
            rsp0_crd_valid <= crd0 & ~crd0_wrong;
            rsp0_prs_valid <= prs0 & ~prs0_wrong;
            rsp1_cmp_valid <= cmp1 & ~cmp1_wrong;
            rsp1_crd_valid <= crd1 & ~crd1_wrong;
            rsp1_prs_valid <= prs1 & ~prs1_wrong;
            err_wrong_channel <= (wrong0 != 3'd0) | (wrong1 != 3'd0);
            drop_count <= wrong0 + wrong1;
        end
    end

    always @(posedge core_clk) begin
        rsp0_cmp_id <= word0[30:21];
        rsp0_crd_dimm <= word0[19:18];
        rsp0_crd_count <= word0[17:14];
        rsp0_prs_dimm <= word0[12:11];
        rsp0_prs_group <= word0[10:6];
        rsp1_cmp_id <= word1[30:21];
        rsp1_crd_dimm <= word1[19:18];
        rsp1_crd_count <= word1[17:14];
        rsp1_prs_dimm <= word1[12:11];
        rsp1_prs_group <= word1[10:6];
    end

    // Overflow and high-water marks
    // The marks are kept here under the core reset, so a dfi reset empties
    // the FIFOs without clearing them.
    assign err_fifo_overflow = {fifo1_overflow, fifo0_overflow};

    always @(posedge core_clk) begin
        if (!rst_n) begin
            fifo_high0 <= 5'd0;
            fifo_high1 <= 5'd0;
        end else begin
            if (fifo0_high > fifo_high0) begin
                fifo_high0 <= fifo0_high;
            end
            if (fifo1_high > fifo_high1) begin
                fifo_high1 <= fifo1_high;
            end
        end
    end

    // FIFO reset seen from the running core
    // A FIFO reset counts only once the core has been out of reset for a
    // cycle, because the FIFO and core reset synchronizers can release one
    // cycle apart after a core reset alone.
    wire fifo_in_reset = ~fifo_rd_rst_n;
    reg  core_running;
    reg  fifo_reset_seen;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            core_running <= 1'b0;
            fifo_reset_seen <= 1'b0;
            err_dfi_reset <= 1'b0;
        end else begin
            core_running <= 1'b1;
            fifo_reset_seen <= fifo_in_reset & (fifo_reset_seen | core_running);
            err_dfi_reset <= fifo_reset_seen & ~fifo_in_reset;
        end
    end

endmodule
