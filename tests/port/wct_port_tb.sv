// Directed port cases, each read from a case file in tests/cases
module wct_port_tb;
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

  wct_port_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  wct_scoreboard u_scoreboard (.*);

  assign test_mode = 1'b0;
  assign scan_en = 1'b0;

  initial scan_in = '0;

  // Settings, from the case file unless noted
  string case_file = "";
  string test = "";
  int    seed = 1;               // plusarg
  int    wait_bound = -1;        // plusarg, from the interface, section Lookups
  bit    trace = 0;              // plusarg
  int    banks = 8;
  int    copies = 0;
  int    fill_sets = 0;
  int    probe_every = 100;
  int    completion_gap = 4;
  int    bank_a = 1;
  int    bank_b = 2;
  int    bank_other = 3;
  int    pattern_cycles = 1500;
  int    meet_at = 300;
  int    writes = 100;
  int    blocked = 18;
  int    other_every = 3;
  int    gap_first = 2;
  int    gap_last = 2;
  int    repeats = 4;
  int    burst = 3;
  int    quiet_cycles = 40;
  int    limit0 = 195;
  int    limit1 = 90;
  int    lookup_every = 4;
  int    completion_min = 60;
  int    completion_max = 200;
  int    watchdog_us = 500;
  int    skip_every = 0;
  int    min_grants = -1;
  int    max_closed = -1;

  int    checks_failed = 0;

  // Transfer, answer and release of every lookup
  typedef struct {
    int          port;
    int          tag;
    logic [39:0] line;
    longint      transfer;
    longint      answer;
    bit          block;
  } result_t;

  longint      cycle = 0;
  bit          open[2][64];
  logic [39:0] open_line[2][64];
  longint      open_at[2][64];
  int          answer_count[2][64];
  bit          answer_block[2][64];
  bit          read_held[2][64];
  logic [39:0] held_line[2][64];
  int          release_count[2][64];
  longint      release_at[2][64];
  result_t     results[$];
  longint      answers[2] = '{0, 0};
  longint      blocks[2] = '{0, 0};
  longint      releases[2] = '{0, 0};
  longint      stray_releases = 0;

  // Releases of reads of the hot line while copies of it are still out
  logic [39:0] hot_line = '0;
  int          copies_left = 0;
  longint      last_copy_at = -1;
  longint      last_release_at = -1;
  int          early_releases = 0;
  string       first_early = "";

  always @(posedge core_clk)
    if (core_rst_n && !u_scoreboard.sweep_wait) begin
      cycle++;
      if (sch_lk0_rsp_valid) note_answer(0, sch_lk0_rsp_tag, sch_lk0_rsp_block);
      if (sch_lk1_rsp_valid) note_answer(1, sch_lk1_rsp_tag, sch_lk1_rsp_block);
      if (sch_rel_valid) note_release(sch_rel_port, sch_rel_tag);
      if (sch_lk0_valid && sch_lk0_ready) note_transfer(0, sch_lk0_tag, sch_lk0_addr);
      if (sch_lk1_valid && sch_lk1_ready) note_transfer(1, sch_lk1_tag, sch_lk1_addr);
    end

  function automatic void note_transfer(int p, int tag, logic [39:0] line);
    if (trace) $display("TRACE %0d lk%0d transfer tag %0d line %h banks %0d and %0d", cycle, p, tag, line,
                        bank_of(line), other_bank(bank_of(line)));
    open[p][tag] = 1;
    open_line[p][tag] = line;
    open_at[p][tag] = cycle;
    meet_watch(p, line);
  endfunction

  function automatic void note_answer(int p, int tag, bit block);
    result_t r;
    if (trace) $display("TRACE %0d lk%0d answer tag %0d block %b", cycle, p, tag, block);
    answers[p]++;
    answer_count[p][tag]++;
    answer_block[p][tag] = block;
    if (!open[p][tag]) return;
    r.port = p;
    r.tag = tag;
    r.line = open_line[p][tag];
    r.transfer = open_at[p][tag];
    r.answer = cycle;
    r.block = block;
    results.push_back(r);
    open[p][tag] = 0;
    if (block) begin
      blocks[p]++;
      read_held[p][tag] = 1;
      held_line[p][tag] = r.line;
    end
  endfunction

  function automatic void note_release(int p, int tag);
    if (trace) $display("TRACE %0d release port %0d tag %0d", cycle, p, tag);
    releases[p]++;
    release_count[p][tag]++;
    release_at[p][tag] = cycle;
    if (!read_held[p][tag]) begin
      stray_releases++;
      return;
    end
    read_held[p][tag] = 0;
    if (held_line[p][tag] == hot_line) last_release_at = cycle;
    if (held_line[p][tag] == hot_line && copies_left > 0) begin
      early_releases++;
      if (first_early == "")
        first_early = $sformatf("cycle %0d: read (%0d, %0d) released with %0d copies of %h not yet completed",
                                cycle, p, tag, copies_left, hot_line);
    end
  endfunction

  // Lookups without a result, reads held
  function automatic int open_lookups();
    int n = 0;
    for (int p = 0; p < 2; p++)
      for (int g = 0; g < 64; g++) n += int'(open[p][g]);
    return n;
  endfunction

  function automatic int held_reads();
    int n = 0;
    for (int p = 0; p < 2; p++)
      for (int g = 0; g < 64; g++) n += int'(read_held[p][g]);
    return n;
  endfunction

  // Hazard banks of choice 0 and choice 1
  function automatic int bank_of(logic [39:0] line);
    logic [9:0] h0 = line[9:0] ^ fold0(line[39:10]);
    int b = h0[2:0];
    return b >= HAZARD_BANKS ? b - HAZARD_BANKS : b;
  endfunction

  function automatic int other_bank(int bank);
    return (bank + 4) % HAZARD_BANKS;
  endfunction

  function automatic logic [39:0] line_in_bank(int bank);
    return line_in(bank, $urandom_range(0, 127), $urandom_range(0, 127));
  endfunction

  // Common steps

  task automatic cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  // A pass criterion, printed whichever way it goes
  function automatic void check(string name, bit ok, string detail);
    $display("CHECK %s %s: %s", name, ok ? "pass" : "FAIL", detail);
    if (!ok) begin
      checks_failed++;
      model.fail($sformatf("check %s failed: %s", name, detail));
    end
  endfunction

  task automatic power_on();
    int sweeps = u_scoreboard.sweep_count;
    #(45.0 + $urandom_range(0, 1000) / 100.0);
    u_clocks.dfi_rst_n = 1'b1;
    #(12.0 + $urandom_range(0, 500) / 100.0);
    u_clocks.ring_rst_n = 1'b1;
    #($urandom_range(0, 500) / 100.0);
    u_clocks.core_rst_n = 1'b1;
    wait (u_scoreboard.sweep_count > sweeps);
    cycles(20);
    u_ring.enumerate($urandom_range(1, 200));
  endtask

  // Full credits on every DIMM
  task automatic configure();
    for (int d = 0; d < 4; d++) u_ring.write_reg(REG_LIMIT0 + d, 256);
    u_ring.write_reg(REG_CONTROL, 4'hF);
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic hold_completions(input bit hold);
    for (int d = 0; d < 4; d++) u_dimm.hold_completions[d] = hold;
  endtask

  function automatic int held_writes();
    int n = 0;
    for (int d = 0; d < 4; d++) n += u_dimm.held[d].size();
    return n;
  endfunction

  // Offered writes all transferred, count of them granted
  task automatic wait_writes_held(input int count);
    int waited = 0;
    while (!u_sched.writes_idle() || held_writes() < count) begin
      cycles(1);
      if (++waited > 8000) begin
        model.fail($sformatf("%0d of %0d writes reached the DIMMs", held_writes(), count));
        return;
      end
    end
  endtask

  function automatic int hot_held();
    int n = 0;
    for (int d = 0; d < 4; d++)
      foreach (u_dimm.held[d][i]) n += int'(id_line[u_dimm.held[d][i]] == hot_line);
    return n;
  endfunction

  // A held write of the hot line, drawn among every DIMM's, completes now
  // with its credit. It counts as gone from here, ahead of the tracker.
  task automatic complete_random();
    int pick;
    int id = -1;
    if (hot_held() == 0) begin
      model.fail("no held write of the hot line to complete");
      return;
    end
    pick = $urandom_range(0, hot_held() - 1);
    for (int d = 0; d < 4 && id < 0; d++)
      foreach (u_dimm.held[d][i])
        if (id_line[u_dimm.held[d][i]] == hot_line) begin
          if (pick == 0) begin
            id = u_dimm.held[d][i];
            u_dimm.held[d].delete(i);
            break;
          end
          pick--;
        end
    copies_left--;
    if (copies_left == 0) last_copy_at = cycle;
    u_dimm.post(id / 512, u_dimm.completion_word(id, 1));
  endtask

  // Cycles from posting the last copy's completion to the last release of a
  // read of the hot line, negative when that release came earlier
  function automatic int release_after_last();
    return last_copy_at < 0 || last_release_at < 0 ? -1 : int'(last_release_at - last_copy_at);
  endfunction

  // Line of every write ID at its command
  logic [39:0] id_line[1024];

  always @(posedge core_clk)
    if (cmd_wr_valid) id_line[cmd_wr_id] = cmd_wr_addr;

  // One lookup with a given tag, until its answer
  task automatic lookup_answer(input int p, input logic [39:0] line, input int tag, output bit block);
    int seen = answer_count[p][tag];
    int waited = 0;
    u_sched.push_lookup_tag(p, line, tag);
    while (answer_count[p][tag] == seen && waited < RESPONSE_DEADLINE) begin
      cycles(1);
      waited++;
    end
    block = answer_count[p][tag] > seen && answer_block[p][tag];
    if (answer_count[p][tag] == seen)
      model.fail($sformatf("lookup port %0d tag %0d not answered in %0d cycles", p, tag, RESPONSE_DEADLINE));
  endtask

  task automatic wait_results(input int limit_cycles, output int waited);
    waited = 0;
    while (!(u_sched.lookups_idle() && open_lookups() == 0) && waited < limit_cycles) begin
      cycles(1);
      waited++;
    end
  endtask

  task automatic wait_released(input int limit_cycles, output int waited);
    waited = 0;
    while (held_reads() > 0 && waited < limit_cycles) begin
      cycles(1);
      waited++;
    end
  endtask

  // Let every offer transfer and every response come back, then check that
  // nothing is left over and that every lookup was answered once
  task automatic drain(input string name);
    int waited = 0;
    u_sched.stop_random();
    hold_completions(0);
    for (int d = 0; d < 4; d++) u_dimm.release_held(d, 1024, 1, 0.0);
    while (!(u_sched.lookups_idle() && u_sched.writes_idle() && u_dimm.drained() && model.idle()) &&
           waited < 6000) begin
      cycles(1);
      waited++;
      if (waited % 64 == 0)
        for (int d = 0; d < 4; d++) u_dimm.release_held(d, 1024, 1, 0.0);
    end
    cycles(PROCESS_CYCLES + 40);
    model.check_drained($realtime);
    for (int p = 0; p < 2; p++)
      check($sformatf("%s_answers%0d", name, p), answers[p] == u_sched.accepted[p] && blocks[p] == releases[p],
            $sformatf("port %0d: %0d lookups transferred, %0d answered, %0d blocked, %0d released", p,
                      u_sched.accepted[p], answers[p], blocks[p], releases[p]));
    check($sformatf("%s_stray", name), stray_releases == 0,
          $sformatf("%0d releases with no blocked read held", stray_releases));
  endtask

  `include "wct_port_hot_line.svh"
  `include "wct_port_starve.svh"
  `include "wct_port_fetch.svh"
  `include "wct_port_queued.svh"
  `include "wct_port_contest.svh"

  // Case file of key=value lines and # comments

  function automatic bit is_number(string value);
    if (value.len() == 0) return 0;
    for (int i = 0; i < value.len(); i++)
      if (value[i] < "0" || value[i] > "9") return 0;
    return 1;
  endfunction

  function automatic void set_number(string key, string value, ref int target);
    if (!is_number(value)) model.fail($sformatf("case file: %s=%s is not a number", key, value));
    else target = value.atoi();
  endfunction

  function automatic void setting(string key, string value);
    case (key)
      "test":           test = value;
      "banks":          set_number(key, value, banks);
      "copies":         set_number(key, value, copies);
      "fill_sets":      set_number(key, value, fill_sets);
      "probe_every":    set_number(key, value, probe_every);
      "completion_gap": set_number(key, value, completion_gap);
      "bank_a":         set_number(key, value, bank_a);
      "bank_b":         set_number(key, value, bank_b);
      "bank_other":     set_number(key, value, bank_other);
      "pattern_cycles": set_number(key, value, pattern_cycles);
      "meet_at":        set_number(key, value, meet_at);
      "writes":         set_number(key, value, writes);
      "blocked":        set_number(key, value, blocked);
      "other_every":    set_number(key, value, other_every);
      "gap_first":      set_number(key, value, gap_first);
      "gap_last":       set_number(key, value, gap_last);
      "repeats":        set_number(key, value, repeats);
      "burst":          set_number(key, value, burst);
      "quiet_cycles":   set_number(key, value, quiet_cycles);
      "limit0":         set_number(key, value, limit0);
      "limit1":         set_number(key, value, limit1);
      "lookup_every":   set_number(key, value, lookup_every);
      "completion_min": set_number(key, value, completion_min);
      "completion_max": set_number(key, value, completion_max);
      "watchdog_us":    set_number(key, value, watchdog_us);
      "skip_every":     set_number(key, value, skip_every);
      "min_grants":     set_number(key, value, min_grants);
      "max_closed":     set_number(key, value, max_closed);
      default:          model.fail($sformatf("case file: unknown key %s", key));
    endcase
  endfunction

  function automatic bit read_case(string path);
    int    fd;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      model.fail($sformatf("cannot read case file %s", path));
      return 0;
    end
    while ($fgets(line, fd) > 0) begin
      int split = -1;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r" ||
                                line[line.len() - 1] == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      for (int i = 0; i < line.len() && split < 0; i++)
        if (line[i] == "=") split = i;
      if (split < 1 || split == line.len() - 1) model.fail($sformatf("case file: unparsed line '%s'", line));
      else setting(line.substr(0, split - 1), line.substr(split + 1, line.len() - 1));
    end
    $fclose(fd);
    return model.errors == 0;
  endfunction

  // Case selection, watchdog and run
  initial begin
    if ($value$plusargs("case=%s", case_file)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if (!$value$plusargs("wait_bound=%d", wait_bound)) wait_bound = -1;
    if ($test$plusargs("trace")) trace = 1;
    void'($urandom(seed));
    model.banks = HAZARD_BANKS;
    model.error_limit = 100;
    #0;
    model.tcore = u_clocks.core_period;

    if (case_file == "") begin
      model.fail("no case file given (+case=FILE)");
      model.finish();
    end
    if (!read_case(case_file)) model.finish();
    model.test_name = test;
    $display("port case: %s, test %s, seed %0d, %0d banks, wait bound %0d cycles", case_file, test, seed,
             HAZARD_BANKS, wait_bound);

    // The bound is the interface's figure, so a run without it must not pass
    if (wait_bound <= 0) begin
      check("wait_bound", 0, "no lookup wait bound given (+wait_bound=N, N above 0)");
      model.finish();
    end

    if (banks != HAZARD_BANKS) begin
      check("banks", 0, $sformatf("the case needs %0d banks, the binary is built at %0d", banks, HAZARD_BANKS));
      model.finish();
    end
    if (!(test inside {"hot_line", "starve_slot", "starve_relookup", "starve_repeat", "fetch_after_read",
                       "queued_relookup", "queued_insert", "queued_pair", "queued_overtake", "queued_late",
                       "write_contest"})) begin
      model.fail($sformatf("unknown test %s", test));
      model.finish();
    end

    fork
      begin
        #(watchdog_us * 1000.0);
        model.fail($sformatf("watchdog: %s did not finish in %0d us", test, watchdog_us));
        model.finish();
      end
      begin
        power_on();
        case (test)
          "hot_line":         test_hot_line();
          "starve_slot":      test_starve_slot();
          "starve_relookup":  test_starve_relookup();
          "starve_repeat":    test_starve_repeat();
          "fetch_after_read": test_fetch_after_read();
          "queued_relookup":  test_queued_relookup();
          "queued_insert":    test_queued_insert();
          "queued_pair":      test_queued_pair();
          "queued_overtake":  test_queued_overtake();
          "queued_late":      test_queued_late();
          "write_contest":    test_write_contest();
          default: ;
        endcase
        cycles(PIPE_CYCLES + 8);
        $display("lookups %0d blocks %0d releases %0d grants %0d completions %0d checks failed %0d",
                 model.lookups_total, model.blocks_total, model.releases_total, model.grants_total,
                 model.completions_total, checks_failed);
        model.finish();
      end
    join_none
  end

endmodule
