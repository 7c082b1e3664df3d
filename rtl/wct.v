// Fornax-WCT write-credit and persistence-flush tracker, top level
module wct #(
    parameter HAZARD_BANKS = 8
) (
    // West, scheduler
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        sch_wr_valid,
    output wire [3:0]  sch_wr_ready,
    input  wire [39:0] sch_wr_addr,
    input  wire [1:0]  sch_wr_dimm,
    input  wire [4:0]  sch_wr_group,
    output wire        sch_grant_valid,
    input  wire        sch_grant_ready,
    output wire [9:0]  sch_grant_id,
    input  wire        sch_lk0_valid,
    output wire        sch_lk0_ready,
    input  wire [39:0] sch_lk0_addr,
    input  wire [5:0]  sch_lk0_tag,
    output wire        sch_lk0_rsp_valid,
    output wire [5:0]  sch_lk0_rsp_tag,
    output wire        sch_lk0_rsp_block,
    input  wire        sch_lk1_valid,
    output wire        sch_lk1_ready,
    input  wire [39:0] sch_lk1_addr,
    input  wire [5:0]  sch_lk1_tag,
    output wire        sch_lk1_rsp_valid,
    output wire [5:0]  sch_lk1_rsp_tag,
    output wire        sch_lk1_rsp_block,
    output wire        sch_rel_valid,
    output wire        sch_rel_port,
    output wire [5:0]  sch_rel_tag,
    input  wire        sch_fl_valid,
    output wire [3:0]  sch_fl_ready,
    input  wire [1:0]  sch_fl_dimm,
    input  wire [4:0]  sch_fl_group,
    input  wire        sch_fl_persist,
    output wire        sch_fl_done_valid,
    input  wire        sch_fl_done_ready,
    output wire [1:0]  sch_fl_done_dimm,
    output wire [4:0]  sch_fl_done_group,

    // East, command encoder and channel responses
    output wire        cmd_wr_valid,
    output wire [39:0] cmd_wr_addr,
    output wire [9:0]  cmd_wr_id,
    output wire [4:0]  cmd_wr_group,
    input  wire        dfi_clk,
    input  wire        dfi_rst_n,
    input  wire        dfi_rsp0_valid,
    input  wire [31:0] dfi_rsp0_data,
    input  wire        dfi_rsp1_valid,
    input  wire [31:0] dfi_rsp1_data,

    // South, ring and scan
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [31:0] ring_out_data,
    input  wire        scan_clk,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // Clock roots
    wire clk;
    wire dfi_clock;
    wire ring_clock;

    wct_clock_mux u_core_clock_mux (
        .clk       (core_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (clk)
    );

    wct_clock_mux u_dfi_clock_mux (
        .clk       (dfi_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (dfi_clock)
    );

    wct_clock_mux u_ring_clock_mux (
        .clk       (ring_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (ring_clock)
    );

    // Reset synchronizers
    // dfi_rst_n needs none of its own here, because everything in the dfi
    // domain sits in the response FIFOs, which synchronize the AND of both
    // reset pins on each side.
    wire rst_n;
    wire ring_reset_n;

    wct_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (rst_n)
    );

    wct_reset_sync u_ring_reset_sync (
        .clk       (ring_clock),
        .rst_n_in  (ring_rst_n),
        .rst_n_out (ring_reset_n)
    );

    // Scan chains are stitched in the flow.
    assign scan_out = 16'b0;

    // Port requests
    wire        wr_valid;
    wire [1:0]  wr_dimm;
    wire [39:0] wr_addr;
    wire [4:0]  wr_group;
    wire [4:0]  wr_token;
    wire        fl_valid;
    wire [1:0]  fl_dimm;
    wire [4:0]  fl_group;
    wire        fl_persist;
    wire        lk0_valid;
    wire [39:0] lk0_addr;
    wire [5:0]  lk0_tag;
    wire        lk1_valid;
    wire [39:0] lk1_addr;
    wire [5:0]  lk1_tag;
    wire [15:0] queue_used;

    // Hazard
    wire        ins_room;
    wire        lk0_room;
    wire        lk1_room;
    wire        ins_done_valid;
    wire [4:0]  ins_done_token;
    wire [11:0] ins_done_loc;
    wire        hazard_sweep_done;
    wire [6:0]  cam_high;

    // Grants and markers
    wire [3:0]  idtab_room;
    wire        grant_valid;
    wire [9:0]  grant_id;
    wire [39:0] grant_addr;
    wire [4:0]  grant_group;
    wire [11:0] grant_loc;
    wire        marker_valid;
    wire [1:0]  marker_dimm;
    wire [4:0]  marker_group;
    wire        marker_persist;
    wire        done_event_valid;
    wire [1:0]  done_event_dimm;
    wire [4:0]  done_event_group;
    wire        group_sweep_done;

    // Responses
    wire        rsp0_cmp_valid;
    wire [9:0]  rsp0_cmp_id;
    wire        rsp0_crd_valid;
    wire [1:0]  rsp0_crd_dimm;
    wire [3:0]  rsp0_crd_count;
    wire        rsp0_prs_valid;
    wire [1:0]  rsp0_prs_dimm;
    wire [4:0]  rsp0_prs_group;
    wire        rsp1_cmp_valid;
    wire [9:0]  rsp1_cmp_id;
    wire        rsp1_crd_valid;
    wire [1:0]  rsp1_crd_dimm;
    wire [3:0]  rsp1_crd_count;
    wire        rsp1_prs_valid;
    wire [1:0]  rsp1_prs_dimm;
    wire [4:0]  rsp1_prs_group;
    wire        cmp0_accept_valid;
    wire [9:0]  cmp0_accept_id;
    wire        cmp1_accept_valid;
    wire [9:0]  cmp1_accept_id;
    wire        rm0_valid;
    wire [11:0] rm0_loc;
    wire [21:0] rm0_key;
    wire [6:0]  cmp_row0;
    wire        rm1_valid;
    wire [11:0] rm1_loc;
    wire [21:0] rm1_key;
    wire [6:0]  cmp_row1;

    // Register file
    wire [3:0]  enable;
    wire [3:0]  online;
    wire        lim_wr_valid;
    wire [1:0]  lim_wr_dimm;
    wire [8:0]  lim_wr_value;
    wire [8:0]  limit0;
    wire [8:0]  limit1;
    wire [8:0]  limit2;
    wire [8:0]  limit3;
    wire [8:0]  credit0;
    wire [8:0]  credit1;
    wire [8:0]  credit2;
    wire [8:0]  credit3;
    wire [3:0]  credits_home;
    wire [10:0] in_flight;
    wire [4:0]  fifo_high0;
    wire [4:0]  fifo_high1;

    // Errors and drops
    wire        issue_err_not_in_flight;
    wire        issue_err_credit_over;
    wire        issue_err_offline;
    wire        issue_err_limit_ignored;
    wire [2:0]  issue_drop_count;
    wire        group_err_no_persist;
    wire        group_err_offline;
    wire        group_err_pending_overflow;
    wire [1:0]  group_drop_count;
    wire        resp_err_wrong_channel;
    wire [2:0]  resp_drop_count;
    wire [1:0]  resp_err_fifo_overflow;
    wire        resp_err_dfi_reset;

    // Scheduler ports
    wct_sched_if u_sched_if (
        .clk               (clk),
        .rst_n             (rst_n),
        .sch_wr_valid      (sch_wr_valid),
        .sch_wr_ready      (sch_wr_ready),
        .sch_wr_addr       (sch_wr_addr),
        .sch_wr_dimm       (sch_wr_dimm),
        .sch_wr_group      (sch_wr_group),
        .sch_lk0_valid     (sch_lk0_valid),
        .sch_lk0_ready     (sch_lk0_ready),
        .sch_lk0_addr      (sch_lk0_addr),
        .sch_lk0_tag       (sch_lk0_tag),
        .sch_lk1_valid     (sch_lk1_valid),
        .sch_lk1_ready     (sch_lk1_ready),
        .sch_lk1_addr      (sch_lk1_addr),
        .sch_lk1_tag       (sch_lk1_tag),
        .sch_fl_valid      (sch_fl_valid),
        .sch_fl_ready      (sch_fl_ready),
        .sch_fl_dimm       (sch_fl_dimm),
        .sch_fl_group      (sch_fl_group),
        .sch_fl_persist    (sch_fl_persist),
        .hazard_sweep_done (hazard_sweep_done),
        .group_sweep_done  (group_sweep_done),
        .ins_room          (ins_room),
        .lk0_room          (lk0_room),
        .lk1_room          (lk1_room),
        .queue_used        (queue_used),
        .wr_valid          (wr_valid),
        .wr_dimm           (wr_dimm),
        .wr_addr           (wr_addr),
        .wr_group          (wr_group),
        .fl_valid          (fl_valid),
        .fl_dimm           (fl_dimm),
        .fl_group          (fl_group),
        .fl_persist        (fl_persist),
        .lk0_valid         (lk0_valid),
        .lk0_addr          (lk0_addr),
        .lk0_tag           (lk0_tag),
        .lk1_valid         (lk1_valid),
        .lk1_addr          (lk1_addr),
        .lk1_tag           (lk1_tag)
    );

    // Issue
    wct_issue u_issue (
        .clk               (clk),
        .rst_n             (rst_n),
        .wr_valid          (wr_valid),
        .wr_dimm           (wr_dimm),
        .wr_addr           (wr_addr),
        .wr_group          (wr_group),
        .wr_token          (wr_token),
        .fl_valid          (fl_valid),
        .fl_dimm           (fl_dimm),
        .fl_group          (fl_group),
        .fl_persist        (fl_persist),
        .queue_used        (queue_used),
        .ins_done_valid    (ins_done_valid),
        .ins_done_token    (ins_done_token),
        .ins_done_loc      (ins_done_loc),
        .idtab_room        (idtab_room),
        .grant_valid       (grant_valid),
        .grant_id          (grant_id),
        .grant_addr        (grant_addr),
        .grant_group       (grant_group),
        .grant_loc         (grant_loc),
        .marker_valid      (marker_valid),
        .marker_dimm       (marker_dimm),
        .marker_group      (marker_group),
        .marker_persist    (marker_persist),
        .done_valid        (done_event_valid),
        .done_dimm         (done_event_dimm),
        .done_group        (done_event_group),
        .sch_grant_valid   (sch_grant_valid),
        .sch_grant_ready   (sch_grant_ready),
        .sch_grant_id      (sch_grant_id),
        .rsp0_cmp_valid    (rsp0_cmp_valid),
        .rsp0_cmp_id       (rsp0_cmp_id),
        .rsp0_crd_valid    (rsp0_crd_valid),
        .rsp0_crd_dimm     (rsp0_crd_dimm),
        .rsp0_crd_count    (rsp0_crd_count),
        .rsp1_cmp_valid    (rsp1_cmp_valid),
        .rsp1_cmp_id       (rsp1_cmp_id),
        .rsp1_crd_valid    (rsp1_crd_valid),
        .rsp1_crd_dimm     (rsp1_crd_dimm),
        .rsp1_crd_count    (rsp1_crd_count),
        .cmp0_accept_valid (cmp0_accept_valid),
        .cmp0_accept_id    (cmp0_accept_id),
        .cmp1_accept_valid (cmp1_accept_valid),
        .cmp1_accept_id    (cmp1_accept_id),
        .enable            (enable),
        .online            (online),
        .lim_wr_valid      (lim_wr_valid),
        .lim_wr_dimm       (lim_wr_dimm),
        .lim_wr_value      (lim_wr_value),
        .limit0            (limit0),
        .limit1            (limit1),
        .limit2            (limit2),
        .limit3            (limit3),
        .credit0           (credit0),
        .credit1           (credit1),
        .credit2           (credit2),
        .credit3           (credit3),
        .credits_home      (credits_home),
        .in_flight         (in_flight),
        .err_not_in_flight (issue_err_not_in_flight),
        .err_credit_over   (issue_err_credit_over),
        .err_offline       (issue_err_offline),
        .err_limit_ignored (issue_err_limit_ignored),
        .drop_count        (issue_drop_count)
    );

    // Write-ID table
    wct_idtab #(
        .HAZARD_BANKS (HAZARD_BANKS)
    ) u_idtab (
        .clk               (clk),
        .rst_n             (rst_n),
        .grant_valid       (grant_valid),
        .grant_id          (grant_id),
        .grant_addr        (grant_addr),
        .grant_group       (grant_group),
        .grant_loc         (grant_loc),
        .idtab_room        (idtab_room),
        .cmp0_valid        (rsp0_cmp_valid),
        .cmp1_valid        (rsp1_cmp_valid),
        .cmp0_accept_valid (cmp0_accept_valid),
        .cmp0_accept_id    (cmp0_accept_id),
        .cmp1_accept_valid (cmp1_accept_valid),
        .cmp1_accept_id    (cmp1_accept_id),
        .rm0_valid         (rm0_valid),
        .rm0_loc           (rm0_loc),
        .rm0_key           (rm0_key),
        .cmp_row0          (cmp_row0),
        .rm1_valid         (rm1_valid),
        .rm1_loc           (rm1_loc),
        .rm1_key           (rm1_key),
        .cmp_row1          (cmp_row1)
    );

    // Hazard banks and replay queue
    wct_hazard #(
        .HAZARD_BANKS (HAZARD_BANKS)
    ) u_hazard (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .ins_valid            (wr_valid),
        .ins_addr             (wr_addr),
        .ins_token            (wr_token),
        .lk0_valid            (lk0_valid),
        .lk0_addr             (lk0_addr),
        .lk0_tag              (lk0_tag),
        .lk1_valid            (lk1_valid),
        .lk1_addr             (lk1_addr),
        .lk1_tag              (lk1_tag),
        .rm0_valid            (rm0_valid),
        .rm0_loc              (rm0_loc),
        .rm0_key              (rm0_key),
        .rm1_valid            (rm1_valid),
        .rm1_loc              (rm1_loc),
        .rm1_key              (rm1_key),
        .ins_room             (ins_room),
        .lk0_room             (lk0_room),
        .lk1_room             (lk1_room),
        .ins_done_valid       (ins_done_valid),
        .ins_done_token       (ins_done_token),
        .ins_done_loc         (ins_done_loc),
        .lk0_rsp_valid        (sch_lk0_rsp_valid),
        .lk0_rsp_tag          (sch_lk0_rsp_tag),
        .lk0_rsp_block        (sch_lk0_rsp_block),
        .lk1_rsp_valid        (sch_lk1_rsp_valid),
        .lk1_rsp_tag          (sch_lk1_rsp_tag),
        .lk1_rsp_block        (sch_lk1_rsp_block),
        .rel_valid            (sch_rel_valid),
        .rel_port             (sch_rel_port),
        .rel_tag              (sch_rel_tag),
        .sweep_done           (hazard_sweep_done),
        .cam_high             (cam_high)
    );

    // Write groups
    wct_group u_group (
        .clk                  (clk),
        .rst_n                (rst_n),
        .grant_valid          (grant_valid),
        .grant_id             (grant_id),
        .grant_group          (grant_group),
        .marker_valid         (marker_valid),
        .marker_dimm          (marker_dimm),
        .marker_group         (marker_group),
        .marker_persist       (marker_persist),
        .fl_req_valid         (fl_valid),
        .fl_req_dimm          (fl_dimm),
        .fl_req_group         (fl_group),
        .fl_req_persist       (fl_persist),
        .cmp0_valid           (rm0_valid),
        .cmp0_row             (cmp_row0),
        .cmp1_valid           (rm1_valid),
        .cmp1_row             (cmp_row1),
        .prs0_valid           (rsp0_prs_valid),
        .prs0_dimm            (rsp0_prs_dimm),
        .prs0_group           (rsp0_prs_group),
        .prs1_valid           (rsp1_prs_valid),
        .prs1_dimm            (rsp1_prs_dimm),
        .prs1_group           (rsp1_prs_group),
        .online               (online),
        .sch_fl_done_valid    (sch_fl_done_valid),
        .sch_fl_done_ready    (sch_fl_done_ready),
        .sch_fl_done_dimm     (sch_fl_done_dimm),
        .sch_fl_done_group    (sch_fl_done_group),
        .done_event_valid     (done_event_valid),
        .done_event_dimm      (done_event_dimm),
        .done_event_group     (done_event_group),
        .sweep_done           (group_sweep_done),
        .err_no_persist       (group_err_no_persist),
        .err_offline          (group_err_offline),
        .err_pending_overflow (group_err_pending_overflow),
        .drop_count           (group_drop_count)
    );

    // Response path
    wct_resp u_resp (
        .dfi_clk           (dfi_clock),
        .core_clk          (clk),
        .dfi_rst_n         (dfi_rst_n),
        .core_rst_n        (core_rst_n),
        .rst_n             (rst_n),
        .dfi_rsp0_valid    (dfi_rsp0_valid),
        .dfi_rsp0_data     (dfi_rsp0_data),
        .dfi_rsp1_valid    (dfi_rsp1_valid),
        .dfi_rsp1_data     (dfi_rsp1_data),
        .rsp0_cmp_valid    (rsp0_cmp_valid),
        .rsp0_cmp_id       (rsp0_cmp_id),
        .rsp0_crd_valid    (rsp0_crd_valid),
        .rsp0_crd_dimm     (rsp0_crd_dimm),
        .rsp0_crd_count    (rsp0_crd_count),
        .rsp0_prs_valid    (rsp0_prs_valid),
        .rsp0_prs_dimm     (rsp0_prs_dimm),
        .rsp0_prs_group    (rsp0_prs_group),
        .rsp1_cmp_valid    (rsp1_cmp_valid),
        .rsp1_cmp_id       (rsp1_cmp_id),
        .rsp1_crd_valid    (rsp1_crd_valid),
        .rsp1_crd_dimm     (rsp1_crd_dimm),
        .rsp1_crd_count    (rsp1_crd_count),
        .rsp1_prs_valid    (rsp1_prs_valid),
        .rsp1_prs_dimm     (rsp1_prs_dimm),
        .rsp1_prs_group    (rsp1_prs_group),
        .err_wrong_channel (resp_err_wrong_channel),
        .drop_count        (resp_drop_count),
        .err_fifo_overflow (resp_err_fifo_overflow),
        .err_dfi_reset     (resp_err_dfi_reset),
        .fifo_high0        (fifo_high0),
        .fifo_high1        (fifo_high1)
    );

    // Command port
    wct_cmd_if u_cmd_if (
        .clk          (clk),
        .rst_n        (rst_n),
        .grant_valid  (grant_valid),
        .grant_id     (grant_id),
        .grant_addr   (grant_addr),
        .grant_group  (grant_group),
        .cmd_wr_valid (cmd_wr_valid),
        .cmd_wr_addr  (cmd_wr_addr),
        .cmd_wr_id    (cmd_wr_id),
        .cmd_wr_group (cmd_wr_group)
    );

    // Event counts for the register file
    // The response unit counts its drops one cycle ahead of the issue and
    // group units, so its count is delayed to line up with theirs. The sum
    // then never passes the six fields of two words.
    reg [2:0] resp_drop_late;

    always @(posedge clk) begin
        if (!rst_n) begin
            resp_drop_late <= 3'd0;
        end else begin
            resp_drop_late <= resp_drop_count;
        end
    end

    wire [2:0]  drop_count = resp_drop_late + issue_drop_count + {1'b0, group_drop_count};
    wire [1:0]  lookups_taken = {lk1_valid, lk0_valid};
    wire [1:0]  blocks = {sch_lk1_rsp_valid && sch_lk1_rsp_block, sch_lk0_rsp_valid && sch_lk0_rsp_block};
    wire [1:0]  completions = {cmp1_accept_valid, cmp0_accept_valid};
    wire        sweep_done = hazard_sweep_done && group_sweep_done;

    wire [10:0] err = {
        group_err_pending_overflow,
        1'b0,  // bit 9, removals never overflow
        resp_err_dfi_reset,
        resp_err_fifo_overflow,
        issue_err_limit_ignored,
        resp_err_wrong_channel,
        issue_err_offline || group_err_offline,
        group_err_no_persist,
        issue_err_credit_over,
        issue_err_not_in_flight
    };

    // Ring node and register file
    wct_ring u_ring (
        .ring_clk       (ring_clock),
        .core_clk       (clk),
        .ring_rst_n     (ring_rst_n),
        .core_rst_n     (core_rst_n),
        .node_rst_n     (ring_reset_n),
        .rst_n          (rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .limit0         (limit0),
        .limit1         (limit1),
        .limit2         (limit2),
        .limit3         (limit3),
        .credit0        (credit0),
        .credit1        (credit1),
        .credit2        (credit2),
        .credit3        (credit3),
        .credits_home   (credits_home),
        .sweep_done     (sweep_done),
        .err            (err),
        .drop_count     (drop_count),
        .write_granted  (grant_valid),
        .lookups_taken  (lookups_taken),
        .blocks         (blocks),
        .completions    (completions),
        .cam_high       (cam_high),
        .fifo_high0     (fifo_high0),
        .fifo_high1     (fifo_high1),
        .in_flight      (in_flight),
        .enable         (enable),
        .online         (online),
        .lim_wr_valid   (lim_wr_valid),
        .lim_wr_dimm    (lim_wr_dimm),
        .lim_wr_value   (lim_wr_value)
    );

endmodule
