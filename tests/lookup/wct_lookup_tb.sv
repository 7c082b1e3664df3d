// Lookup rate probe with random offers held until they transfer, and directed lookup cases
module wct_lookup_tb;
  import wct_ref_model_pkg::*;

  parameter int HAZARD_BANKS = 8;

  logic        core_clk;
  logic        core_rst_n;
  logic        dfi_clk;
  logic        dfi_rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic        sch_wr_valid;
  logic [3:0]  sch_wr_ready;
  logic [39:0] sch_wr_addr;
  logic [1:0]  sch_wr_dimm;
  logic [4:0]  sch_wr_group;
  logic        sch_grant_valid;
  logic        sch_grant_ready;
  logic [9:0]  sch_grant_id;
  logic        sch_lk0_valid;
  logic        sch_lk0_ready;
  logic [39:0] sch_lk0_addr;
  logic [5:0]  sch_lk0_tag;
  logic        sch_lk0_rsp_valid;
  logic [5:0]  sch_lk0_rsp_tag;
  logic        sch_lk0_rsp_block;
  logic        sch_lk1_valid;
  logic        sch_lk1_ready;
  logic [39:0] sch_lk1_addr;
  logic [5:0]  sch_lk1_tag;
  logic        sch_lk1_rsp_valid;
  logic [5:0]  sch_lk1_rsp_tag;
  logic        sch_lk1_rsp_block;
  logic        sch_rel_valid;
  logic        sch_rel_port;
  logic [5:0]  sch_rel_tag;
  logic        sch_fl_valid;
  logic [3:0]  sch_fl_ready;
  logic [1:0]  sch_fl_dimm;
  logic [4:0]  sch_fl_group;
  logic        sch_fl_persist;
  logic        sch_fl_done_valid;
  logic        sch_fl_done_ready;
  logic [1:0]  sch_fl_done_dimm;
  logic [4:0]  sch_fl_done_group;
  logic        cmd_wr_valid;
  logic [39:0] cmd_wr_addr;
  logic [9:0]  cmd_wr_id;
  logic [4:0]  cmd_wr_group;
  logic        dfi_rsp0_valid;
  logic [31:0] dfi_rsp0_data;
  logic        dfi_rsp1_valid;
  logic [31:0] dfi_rsp1_data;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  wct_tb_clocks u_clocks (
    .core_clk   (core_clk),
    .dfi_clk    (dfi_clk),
    .ring_clk   (ring_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .dfi_rst_n  (dfi_rst_n),
    .ring_rst_n (ring_rst_n)
  );

`ifdef WCT_BANKS_OVERRIDE
  wct #(.HAZARD_BANKS(HAZARD_BANKS)) dut (.*);
`else
  wct dut (.*);
`endif

  wct_lookup_sched u_sched (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .sch_wr_valid      (sch_wr_valid),
    .sch_wr_ready      (sch_wr_ready),
    .sch_wr_addr       (sch_wr_addr),
    .sch_wr_dimm       (sch_wr_dimm),
    .sch_wr_group      (sch_wr_group),
    .sch_grant_ready   (sch_grant_ready),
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
    .sch_fl_done_ready (sch_fl_done_ready)
  );

  wct_dimm_model u_dimm (
    .core_clk       (core_clk),
    .dfi_clk        (dfi_clk),
    .cmd_wr_valid   (cmd_wr_valid),
    .cmd_wr_addr    (cmd_wr_addr),
    .cmd_wr_id      (cmd_wr_id),
    .cmd_wr_group   (cmd_wr_group),
    .dfi_rsp0_valid (dfi_rsp0_valid),
    .dfi_rsp0_data  (dfi_rsp0_data),
    .dfi_rsp1_valid (dfi_rsp1_valid),
    .dfi_rsp1_data  (dfi_rsp1_data)
  );

  wct_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  wct_scoreboard u_scoreboard (.*);

  assign test_mode = 1'b0;
  assign scan_en = 1'b0;

  initial scan_in = '0;

  // Settings, all plusargs
  string test = "rate";
  int    seed = 1;
  int    warmup = 800;
  int    window = 4000;
  int    lookup_percent = 75;
  int    hit_percent = 2;
  real   latency_min = 380.0;
  real   latency_max = 420.0;
  int    max_backlog = 1;
  real   min_writes = 1000.0;
  real   min_capacity = 1500.0;
  int    capacity_cycles = 400;

  // Port monitor of our own, beside the reference model
  longint answers[2] = '{0, 0};
  longint blocks[2] = '{0, 0};
  longint releases[2] = '{0, 0};
  longint ready_low[2] = '{0, 0};
  int     checks_failed = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (sch_lk0_rsp_valid) begin
        answers[0]++;
        if (sch_lk0_rsp_block) blocks[0]++;
      end
      if (sch_lk1_rsp_valid) begin
        answers[1]++;
        if (sch_lk1_rsp_block) blocks[1]++;
      end
      if (sch_rel_valid) releases[sch_rel_port]++;
      if (!sch_lk0_ready) ready_low[0]++;
      if (!sch_lk1_ready) ready_low[1]++;
    end
  end

  // Port events, one line each, with +trace
  bit trace = 0;

  always @(posedge core_clk)
    if (trace && core_rst_n) begin
      if (sch_lk0_valid && sch_lk0_ready) $display("TRACE %0d lk0 transfer tag %0d addr %h", u_scoreboard.cycle, sch_lk0_tag, sch_lk0_addr);
      if (sch_lk1_valid && sch_lk1_ready) $display("TRACE %0d lk1 transfer tag %0d addr %h", u_scoreboard.cycle, sch_lk1_tag, sch_lk1_addr);
      if (sch_lk0_rsp_valid) $display("TRACE %0d lk0 answer tag %0d block %b", u_scoreboard.cycle, sch_lk0_rsp_tag, sch_lk0_rsp_block);
      if (sch_lk1_rsp_valid) $display("TRACE %0d lk1 answer tag %0d block %b", u_scoreboard.cycle, sch_lk1_rsp_tag, sch_lk1_rsp_block);
      if (sch_rel_valid) $display("TRACE %0d release port %0d tag %0d", u_scoreboard.cycle, sch_rel_port, sch_rel_tag);
      if (cmd_wr_valid) $display("TRACE %0d cmd_wr id %h addr %h", u_scoreboard.cycle, cmd_wr_id, cmd_wr_addr);
      if (sch_lk0_ready !== ready_seen[0] || sch_lk1_ready !== ready_seen[1])
        $display("TRACE %0d ready %b%b", u_scoreboard.cycle, sch_lk1_ready, sch_lk0_ready);
      ready_seen[0] = sch_lk0_ready;
      ready_seen[1] = sch_lk1_ready;
    end

  logic ready_seen[2];

  function automatic void monitor_restart();
    for (int p = 0; p < 2; p++) begin
      answers[p] = 0;
      blocks[p] = 0;
      releases[p] = 0;
      u_sched.accepted[p] = 0;
    end
  endfunction

  // Common steps

  task automatic cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  function automatic logic [39:0] random_line();
    return {$urandom, $urandom} & 40'hFF_FFFF_FFFF;
  endfunction

  // A pass criterion, printed whichever way it goes
  function automatic void check(string name, bit ok, string detail);
    $display("CHECK %s %s: %s", name, ok ? "pass" : "FAIL", detail);
    if (!ok) begin
      checks_failed++;
      model.fail($sformatf("check %s failed: %s", name, detail));
    end
  endfunction

  task automatic write_reg(input int register, input logic [31:0] data);
    bit ok;
    u_ring.write_reg(register, data, ok);
  endtask

  task automatic wait_sweep(input int count);
    wait (u_scoreboard.sweep_count > count);
  endtask

  task automatic power_on();
    int sweeps = u_scoreboard.sweep_count;
    #(45.0 + $urandom_range(0, 1000) / 100.0);
    u_clocks.dfi_rst_n = 1'b1;
    #(12.0 + $urandom_range(0, 500) / 100.0);
    u_clocks.ring_rst_n = 1'b1;
    #($urandom_range(0, 500) / 100.0);
    u_clocks.core_rst_n = 1'b1;
    wait_sweep(sweeps);
    cycles(4);
    u_ring.enumerate($urandom_range(1, 200));
  endtask

  // Full credits on every DIMM, so that writes can issue at one a cycle
  task automatic configure();
    for (int d = 0; d < 4; d++) write_reg(REG_LIMIT0 + d, 256);
    write_reg(REG_CONTROL, 4'hF);
    repeat (8) @(posedge ring_clk);
    for (int d = 0; d < 4; d++) begin
      u_dimm.latency_min[d] = latency_min;
      u_dimm.latency_max[d] = latency_max;
    end
  endtask

  task automatic hold_completions(input bit hold);
    for (int d = 0; d < 4; d++) u_dimm.hold_completions[d] = hold;
  endtask

  function automatic void release_completions();
    for (int d = 0; d < 4; d++) u_dimm.release_held(d, 1024, 1, 0.0);
  endfunction

  task automatic wait_writes_held(input int count);
    int waited = 0;
    while (!u_sched.writes_idle() || held_writes() < count) begin
      cycles(1);
      if (++waited > 4000) begin
        model.fail($sformatf("%0d of %0d writes reached the DIMMs", held_writes(), count));
        return;
      end
    end
  endtask

  function automatic int held_writes();
    int n = 0;
    for (int d = 0; d < 4; d++) n += u_dimm.held[d].size();
    return n;
  endfunction

  // Stop new traffic, let every offer transfer and every response come back,
  // then check that no lookup, write or release is left over
  task automatic drain(input int limit_cycles);
    int waited = 0;
    u_sched.stop_random();
    hold_completions(0);
    while (!(u_sched.lookups_idle() && u_sched.writes_idle() && u_dimm.drained() && model.idle()) &&
           waited < limit_cycles) begin
      cycles(1);
      waited++;
      if (waited % 64 == 0) release_completions();
    end
    cycles(PROCESS_CYCLES + 40);
    for (int p = 0; p < 2; p++)
      if (u_sched.backlog(p) > 0)
        model.fail($sformatf("%0d lookup offers of port %0d never transferred", u_sched.backlog(p), p));
    model.check_drained($realtime);
  endtask

  // Every transfer answered once, every block released once, since the last
  // restart of the monitor
  function automatic void check_answers(string name);
    for (int p = 0; p < 2; p++) begin
      check($sformatf("%s_answers%0d", name, p), answers[p] == u_sched.accepted[p],
            $sformatf("port %0d: %0d lookups transferred, %0d answered", p, u_sched.accepted[p], answers[p]));
      check($sformatf("%s_releases%0d", name, p), releases[p] == blocks[p],
            $sformatf("port %0d: %0d blocked, %0d released", p, blocks[p], releases[p]));
    end
  endfunction

  // Both ports offered a lookup on a random line in every cycle, with no
  // write in flight. Returns lookups transferred a kcycle.
  task automatic capacity(input string name, output real rate);
    longint taken = u_sched.accepted[0] + u_sched.accepted[1];
    u_sched.hit_percent = 0;
    u_sched.lookup_percent[0] = 100;
    u_sched.lookup_percent[1] = 100;
    cycles(capacity_cycles);
    rate = (u_sched.accepted[0] + u_sched.accepted[1] - taken) * 1000.0 / capacity_cycles;
    u_sched.lookup_percent[0] = 0;
    u_sched.lookup_percent[1] = 0;
    wait (u_sched.lookups_idle());
    cycles(LOOKUP_LATENCY + 4);
    $display("FIGURE %s_capacity_per_kcycle %0.1f", name, rate);
  endtask

  // Counters at one edge, so that a window is the difference of two
  typedef struct {
    longint offered[2];
    longint accepted[2];
    longint waiting[2];
    longint grants;
    longint blocks;
    longint write_waiting;
    int     backlog[2];
  } snapshot_t;

  function automatic snapshot_t snapshot();
    snapshot_t s;
    for (int p = 0; p < 2; p++) begin
      s.offered[p] = u_sched.offered[p];
      s.accepted[p] = u_sched.accepted[p];
      s.waiting[p] = u_sched.waiting[p];
      s.backlog[p] = u_sched.backlog(p);
    end
    s.grants = u_scoreboard.grant_events;
    s.write_waiting = u_sched.write_waiting;
    s.blocks = model.blocks_total;
    return s;
  endfunction

  function automatic real per_kcycle(longint count, int length);
    return count * 1000.0 / length;
  endfunction

  `include "wct_lookup_cases.svh"
  `include "wct_lookup_hold_cases.svh"

  // Random traffic at the set rates, measured over one window after the
  // warm-up
  task automatic test_rate();
    snapshot_t first;
    snapshot_t last;
    longint offered;
    longint accepted;
    real writes;

    configure();
    u_sched.hit_percent = hit_percent;
    u_sched.write_on = 1;
    u_sched.lookup_percent[0] = lookup_percent;
    u_sched.lookup_percent[1] = lookup_percent;
    cycles(warmup);

    first = snapshot();
    u_sched.backlog_peak[0] = 0;
    u_sched.backlog_peak[1] = 0;
    cycles(window);
    last = snapshot();

    offered = last.offered[0] + last.offered[1] - first.offered[0] - first.offered[1];
    accepted = last.accepted[0] + last.accepted[1] - first.accepted[0] - first.accepted[1];
    writes = per_kcycle(last.grants - first.grants, window);
    $display("FIGURE lookups_accepted_per_kcycle %0.1f", per_kcycle(accepted, window));
    $display("FIGURE lookups_offered_per_kcycle %0.1f", per_kcycle(offered, window));
    $display("FIGURE lookup_backlog_end %0d", last.backlog[0] + last.backlog[1]);
    for (int p = 0; p < 2; p++) begin
      $display("FIGURE lookup%0d_backlog_start %0d", p, first.backlog[p]);
      $display("FIGURE lookup%0d_backlog_end %0d", p, last.backlog[p]);
      $display("FIGURE lookup%0d_backlog_peak %0d", p, u_sched.backlog_peak[p]);
      $display("FIGURE lookup%0d_not_ready_waiting %0d", p, last.waiting[p] - first.waiting[p]);
    end
    $display("FIGURE writes_per_kcycle %0.1f", writes);
    $display("FIGURE write_not_ready_waiting %0d", last.write_waiting - first.write_waiting);
    $display("FIGURE blocks_in_window %0d", last.blocks - first.blocks);
    $display("FIGURE window_cycles %0d", window);

    // One offer a port may be on its way at the window end, so the backlog
    // is allowed that much.
    for (int p = 0; p < 2; p++) begin
      longint gap = (last.offered[p] - first.offered[p]) - (last.accepted[p] - first.accepted[p]);
      check($sformatf("lookup%0d_rate", p), gap <= max_backlog && last.backlog[p] <= max_backlog,
            $sformatf("%0d offered, %0d accepted, backlog %0d at the end, limit %0d",
                      last.offered[p] - first.offered[p], last.accepted[p] - first.accepted[p],
                      last.backlog[p], max_backlog));
    end
    check("writes_rate", writes >= min_writes,
          $sformatf("%0.1f a kcycle, limit %0.1f", writes, min_writes));
    check("tags", u_sched.tag_stalls[0] + u_sched.tag_stalls[1] == 0,
          $sformatf("%0d offers waited for a free tag", u_sched.tag_stalls[0] + u_sched.tag_stalls[1]));

    drain(6000);
    check_answers("rate");
  endtask

  // Test selection, watchdog and run
  initial begin
    real watchdog_ns;
    real value;
    if ($value$plusargs("test=%s", test)) ;
    if ($test$plusargs("trace")) trace = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("warmup=%d", warmup)) ;
    if ($value$plusargs("window=%d", window)) ;
    if ($value$plusargs("lookup_percent=%d", lookup_percent)) ;
    if ($value$plusargs("hit_percent=%d", hit_percent)) ;
    if ($value$plusargs("latency_min_ns=%f", value)) latency_min = value;
    if ($value$plusargs("latency_max_ns=%f", value)) latency_max = value;
    if ($value$plusargs("max_backlog=%d", max_backlog)) ;
    if ($value$plusargs("min_writes=%f", value)) min_writes = value;
    if ($value$plusargs("min_capacity=%f", value)) min_capacity = value;
    if ($value$plusargs("capacity_cycles=%d", capacity_cycles)) ;
    void'($urandom(seed));
    model.banks = HAZARD_BANKS;
    model.test_name = test;
    #0;
    model.tcore = u_clocks.core_period;
    $display("lookup probe: test %s seed %0d warmup %0d window %0d lookups %0d%% hits %0d%% latency %0.0f to %0.0f ns",
             test, seed, warmup, window, lookup_percent, hit_percent, latency_min, latency_max);

    case (test)
      "rate":          watchdog_ns = (warmup + window + 12000) * model.tcore + 5000.0;
      "replay_full":   watchdog_ns = 60000.0;
      "core_reset":    watchdog_ns = 60000.0;
      "same_line":     watchdog_ns = 40000.0;
      "ports_closing": watchdog_ns = 40000.0;
      "hold_double_relookup", "two_removals_sweep", "move_during_relookup", "two_releases_one_cycle",
      "relookup_wait_bound", "alias_release_banks6", "alias_release_banks7", "both_ports_every_cycle",
      "ready_from_registers", "port0_ready_rule":
                       watchdog_ns = 200000.0;
      default: begin
        model.fail($sformatf("unknown test %s", test));
        model.finish();
      end
    endcase
    if (window < 1 || warmup < 0 || lookup_percent < 0 || lookup_percent > 100) begin
      model.fail("window, warm-up or lookup percentage out of range");
      model.finish();
    end

    fork
      begin
        #(watchdog_ns);
        model.fail($sformatf("watchdog: %s did not finish in %0.0f ns", test, watchdog_ns));
        model.finish();
      end
      begin
        power_on();
        case (test)
          "rate":          test_rate();
          "replay_full":   test_replay_full();
          "core_reset":    test_core_reset();
          "same_line":     test_same_line();
          "ports_closing": test_ports_closing();
          "hold_double_relookup":   test_hold_double_relookup();
          "two_removals_sweep":     test_two_removals_sweep();
          "move_during_relookup":   test_move_during_relookup();
          "two_releases_one_cycle": test_two_releases_one_cycle();
          "relookup_wait_bound":    test_relookup_wait_bound();
          "alias_release_banks6":   test_alias_release(6);
          "alias_release_banks7":   test_alias_release(7);
          "both_ports_every_cycle": test_both_ports_every_cycle();
          "ready_from_registers":   test_ready_from_registers();
          "port0_ready_rule":       test_port0_ready_rule();
          default: ;
        endcase
        cycles(PIPE_CYCLES + 8);
        $display("lookups %0d blocks %0d releases %0d grants %0d completions %0d checks failed %0d",
                 model.lookups_total, model.blocks_total, model.releases_total, model.grants_total,
                 model.completions_total, checks_failed);
        $display("lookup latency max %0d cycles, %0d over %0d", model.latency_max, model.latency_over,
                 LOOKUP_LATENCY);
        model.finish();
      end
    join_none
  end

endmodule
