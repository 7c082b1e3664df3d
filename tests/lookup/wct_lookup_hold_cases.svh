// Directed cases for lookup admission with a hold store, ports only

  // Answers and releases per port and tag
  // The outputs of one edge are read at the falling edge and counted against
  // the next rising edge, so a stray release is reported here before the
  // locked model reaches it (the model aborts on a release for a read it has
  // already closed).
  int     answer_count[2][64];
  bit     answer_block[2][64];
  longint answer_at[2][64];
  int     release_count[2][64];
  longint release_at[2][64];
  bit     read_held[2][64];
  longint stray_releases = 0;
  longint release_events[$];

  always @(negedge core_clk)
    if (core_rst_n && !u_scoreboard.sweep_wait) begin
      automatic longint edge_cycle = u_scoreboard.cycle + 1;
      if (sch_lk0_rsp_valid) note_answer(0, sch_lk0_rsp_tag, sch_lk0_rsp_block, edge_cycle);
      if (sch_lk1_rsp_valid) note_answer(1, sch_lk1_rsp_tag, sch_lk1_rsp_block, edge_cycle);
      if (sch_rel_valid) begin
        automatic int p = sch_rel_port;
        automatic int tag = sch_rel_tag;
        release_count[p][tag]++;
        release_at[p][tag] = edge_cycle;
        release_events.push_back(edge_cycle);
        if (!read_held[p][tag]) begin
          stray_releases++;
          check("stray_release", 0, $sformatf("cycle %0d: release of port %0d tag %0d with no blocked read held",
                                              edge_cycle, p, tag));
        end
        read_held[p][tag] = 0;
      end
    end

  always @(negedge core_rst_n)
    for (int p = 0; p < 2; p++)
      for (int g = 0; g < 64; g++) read_held[p][g] = 0;

  function automatic void note_answer(int p, int tag, bit block, longint at);
    answer_count[p][tag]++;
    answer_block[p][tag] = block;
    answer_at[p][tag] = at;
    if (block) read_held[p][tag] = 1;
  endfunction

  // Line of every write ID at its command
  logic [39:0] id_line[1024];

  always @(posedge core_clk)
    if (cmd_wr_valid) id_line[cmd_wr_id] = cmd_wr_addr;

  // Ready runs at the rising edge, counted while ready_watch is set
  bit     ready_watch = 0;
  longint low_cycles[2];
  longint only1_low;
  longint only1_runs;
  longint only1_long_runs;
  longint only1_close_runs;
  longint only1_run_start = -1;
  longint only1_last_start = -1000;
  int     only1_run_length = 0;
  longint first_long_run = -1;
  longint first_close_run = -1;

  always @(posedge core_clk)
    if (ready_watch && core_rst_n && !u_scoreboard.sweep_wait) begin
      automatic bit only1 = !sch_lk1_ready && sch_lk0_ready;
      if (!sch_lk0_ready) low_cycles[0]++;
      if (!sch_lk1_ready) low_cycles[1]++;
      if (only1) begin
        only1_low++;
        if (only1_run_length == 0) begin
          only1_runs++;
          if (u_scoreboard.cycle - only1_last_start < 8) begin
            only1_close_runs++;
            if (first_close_run < 0) first_close_run = u_scoreboard.cycle;
          end
          only1_last_start = u_scoreboard.cycle;
        end
        only1_run_length++;
        if (only1_run_length == 2) begin
          only1_long_runs++;
          if (first_long_run < 0) first_long_run = u_scoreboard.cycle - 1;
        end
      end else begin
        only1_run_length = 0;
      end
    end

  function automatic void ready_restart();
    low_cycles[0] = 0;
    low_cycles[1] = 0;
    only1_low = 0;
    only1_runs = 0;
    only1_long_runs = 0;
    only1_close_runs = 0;
    only1_run_length = 0;
    only1_last_start = -1000;
    first_long_run = -1;
    first_close_run = -1;
  endfunction

  // Bank of choice 0 at 8 banks
  function automatic int bank_of(logic [39:0] line);
    logic [9:0] h0 = line[9:0] ^ fold0(line[39:10]);
    return h0[2:0];
  endfunction

  function automatic logic [39:0] line_in_bank(int bank);
    return line_in(bank, $urandom_range(0, 127), $urandom_range(0, 127));
  endfunction

  // A write that the DIMM keeps until the bench presents its completion
  task automatic write_held(input int dimm, input logic [39:0] line);
    int count = held_writes();
    u_sched.push_write(dimm, line, 4);
    wait_writes_held(count + 1);
  endtask

  // One lookup with the given tag, until its answer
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

  // Takes the held write of this line off its DIMM's list
  function automatic int take_line(int dimm, logic [39:0] line);
    foreach (u_dimm.held[dimm][i])
      if (id_line[u_dimm.held[dimm][i]] == line) begin
        int id = u_dimm.held[dimm][i];
        u_dimm.held[dimm].delete(i);
        return id;
      end
    return -1;
  endfunction

  // Completions of two held writes on the two channels, the second gap dfi
  // cycles after the first. Each cycle returned is the core cycle at which
  // the tracker samples the word.
  task automatic present_two(input int dimm_a, input logic [39:0] line_a, input int dimm_b,
                             input logic [39:0] line_b, input int gap,
                             output longint at_a, output longint at_b);
    int id_a = take_line(dimm_a, line_a);
    int id_b = take_line(dimm_b, line_b);
    if (id_a < 0 || id_b < 0) begin
      model.fail($sformatf("no held write of %h on DIMM %0d or of %h on DIMM %0d", line_a, dimm_a, line_b, dimm_b));
      return;
    end
    @(negedge dfi_clk);
    fork
      present_after(dimm_a / 2, id_a, gap < 0 ? -gap : 0, at_a);
      present_after(dimm_b / 2, id_b, gap > 0 ? gap : 0, at_b);
    join
  endtask

  task automatic present_one(input int dimm, input logic [39:0] line, output longint at);
    int id = take_line(dimm, line);
    if (id < 0) begin
      model.fail($sformatf("no held write of %h on DIMM %0d", line, dimm));
      return;
    end
    @(negedge dfi_clk);
    present_after(dimm / 2, id, 0, at);
  endtask

  task automatic present_after(input int ch, input int id, input int delay, output longint at);
    repeat (delay) @(negedge dfi_clk);
    u_dimm.post(ch, u_dimm.completion_word(id, 1));
    @(posedge dfi_clk);
    @(posedge dfi_clk);
    at = u_scoreboard.cycle;
  endtask

  task automatic wait_release(input int p, input int tag, input int count, input int limit_cycles);
    int waited = 0;
    while (release_count[p][tag] < count && waited < limit_cycles) begin
      cycles(1);
      waited++;
    end
  endtask

  function automatic void clear_counts(int p, int tag);
    answer_count[p][tag] = 0;
    release_count[p][tag] = 0;
    release_at[p][tag] = -1;
  endfunction

  function automatic void stray_check(string name);
    check($sformatf("%s_stray", name), stray_releases == 0,
          $sformatf("%0d releases with no blocked read held", stray_releases));
  endfunction

  // LA-1. A held read of line A is woken by the completion of A's only
  // write while three inserts go to A's choice-0 bank, and a read of line D,
  // whose write stays in flight, transfers k cycles after that completion.
  // The inserts start s cycles after it. (0, 5) must be released once, and
  // (1, 7) only after D's write completes.
  task automatic test_hold_double_relookup();
    int     runs = 0;
    int     bad_a = 0;
    int     bad_d = 0;
    int     not_blocked = 0;
    string  first_bad = "";
    bit     block;

    configure();
    u_dimm.hold_completions[0] = 1;
    u_dimm.hold_completions[2] = 1;
    monitor_restart();

    for (int s = 2; s <= 16; s += 2)
      for (int k = 0; k <= 30; k++) begin
        logic [39:0] line_a = random_line();
        logic [39:0] line_d = random_line();
        logic [39:0] inserts[3];
        longint      at_a;
        longint      at_d;
        longint      posted;
        runs++;
        clear_counts(0, 5);
        clear_counts(1, 7);
        foreach (inserts[i]) inserts[i] = line_in_bank(bank_of(line_a));

        write_held(0, line_a);
        lookup_answer(0, line_a, 5, block);
        write_held(2, line_d);
        if (!block) not_blocked++;

        posted = u_scoreboard.cycle;
        fork
          present_one(0, line_a, at_a);
          for (int t = 0; t <= (k > s + 2 ? k : s + 2); t++) begin
            if (t == k) u_sched.push_lookup_tag(1, line_d, 7);
            if (t >= s && t < s + 3) u_sched.push_write(1 + 2 * (t % 2), inserts[t - s], 6);
            cycles(1);
          end
        join
        wait_release(0, 5, 1, RELEASE_DEADLINE);
        cycles(40);
        if (release_count[0][5] != 1 || release_count[1][7] != 0 || answer_count[1][7] != 1 || !answer_block[1][7]) begin
          bad_a++;
          if (first_bad == "")
            first_bad = $sformatf("s %0d k %0d: A's completion at cycle %0d, (0, 5) released %0d times (last %0d), (1, 7) answered %0d times block %b at %0d, released %0d times before D's completion",
                                  s, k, at_a, release_count[0][5], release_at[0][5], answer_count[1][7],
                                  answer_block[1][7], answer_at[1][7], release_count[1][7]);
        end

        present_one(2, line_d, at_d);
        wait_release(1, 7, 1, RELEASE_DEADLINE);
        cycles(8);
        if (release_count[1][7] != 1 || release_at[1][7] < at_d || release_count[0][5] != 1) begin
          bad_d++;
          if (first_bad == "")
            first_bad = $sformatf("s %0d k %0d: D's completion at cycle %0d, (1, 7) released %0d times (last %0d), (0, 5) %0d times",
                                  s, k, at_d, release_count[1][7], release_at[1][7], release_count[0][5]);
        end
      end

    $display("FIGURE hold_double_relookup_runs %0d", runs);
    $display("FIGURE hold_double_relookup_bad_before_d %0d", bad_a);
    $display("FIGURE hold_double_relookup_bad_after_d %0d", bad_d);
    $display("lookup probe: hold_double_relookup passes when every run releases (0, 5) once and (1, 7) once, only after D's completion");
    check("hold_double_relookup_blocked", not_blocked == 0,
          $sformatf("%0d of %0d lookups of A answered clear with A's write in flight", not_blocked, runs));
    check("hold_double_relookup", bad_a + bad_d == 0,
          $sformatf("%0d of %0d runs wrong%s", bad_a + bad_d, runs, first_bad == "" ? "" : {", first: ", first_bad}));
    stray_check("hold_double_relookup");
    drain(3000);
    check_answers("hold_double_relookup");
  endtask

  // LA-2. Two writes to one line on the two channels, completed d dfi
  // cycles apart for d of 0 to 24, with the read of the line held.
  task automatic test_two_removals_sweep();
    int    bad = 0;
    int    not_blocked = 0;
    int    worst = 0;
    string first_bad = "";
    bit    block;

    configure();
    u_dimm.hold_completions[0] = 1;
    u_dimm.hold_completions[2] = 1;
    monitor_restart();

    for (int d = 0; d <= 24; d++) begin
      logic [39:0] line = random_line();
      longint      at_1;
      longint      at_2;
      int          latency;
      clear_counts(0, d);
      write_held(0, line);
      write_held(2, line);
      lookup_answer(0, line, d, block);
      if (!block) not_blocked++;
      present_two(0, line, 2, line, d, at_1, at_2);
      wait_release(0, d, 1, RELEASE_DEADLINE);
      cycles(40);
      latency = release_count[0][d] > 0 ? int'(release_at[0][d] - at_2) : -1;
      if (latency > worst) worst = latency;
      $display("FIGURE two_removals_d%0d_release_after %0d", d, latency);
      if (release_count[0][d] != 1 || latency < 1 || latency > 40) begin
        bad++;
        if (first_bad == "")
          first_bad = $sformatf("d %0d: completions sampled at cycles %0d and %0d, %0d releases, last at %0d",
                                d, at_1, at_2, release_count[0][d], release_at[0][d]);
      end
    end

    $display("FIGURE two_removals_release_after_max %0d", worst);
    $display("lookup probe: two_removals_sweep passes when every d gives one release, 1 to 40 cycles after the second completion");
    check("two_removals_blocked", not_blocked == 0,
          $sformatf("%0d of 25 lookups answered clear with two writes in flight", not_blocked));
    check("two_removals_sweep", bad == 0,
          $sformatf("%0d of 25 gaps wrong%s", bad, first_bad == "" ? "" : {", first: ", first_bad}));
    stray_check("two_removals");
    drain(3000);
    check_answers("two_removals");
  endtask

  // LA-3. 23 reads blocked on writes queued for the disabled DIMM 1 and a
  // read of line G fill the hold store. A read E of line B, written on DIMM
  // 0 and DIMM 2, then stays in its queue entry. With fresh lookups on both
  // ports in every cycle, B's DIMM 0 write completes and G's write d dfi
  // cycles later, d from -4 to 16.
  task automatic test_move_during_relookup();
    logic [39:0] queued_lines[8];
    int          bad = 0;
    int          not_blocked = 0;
    string       first_bad = "";
    bit          block;
    int          waited;

    configure();
    write_reg(REG_CONTROL, 4'b1101);
    repeat (8) @(posedge ring_clk);
    u_dimm.hold_completions[0] = 1;
    u_dimm.hold_completions[2] = 1;
    monitor_restart();

    foreach (queued_lines[i]) begin
      queued_lines[i] = random_line();
      u_sched.push_write(1, queued_lines[i], 2);
    end
    wait (u_sched.writes_idle());
    cycles(20);
    for (int i = 0; i < 23; i++) begin
      lookup_answer(i % 2, queued_lines[i % 8], 20 + i / 2, block);
      if (!block) not_blocked++;
    end

    for (int d = -4; d <= 16; d++) begin
      logic [39:0] line_g = random_line();
      logic [39:0] line_b = random_line();
      longint      at_b1;
      longint      at_g;
      longint      at_b2;
      clear_counts(0, 9);
      clear_counts(1, 5);
      write_held(2, line_g);
      lookup_answer(0, line_g, 9, block);
      if (!block) not_blocked++;
      write_held(0, line_b);
      write_held(2, line_b);
      lookup_answer(1, line_b, 5, block);
      if (!block) not_blocked++;

      u_sched.hit_percent = 0;
      u_sched.lookup_percent[0] = 100;
      u_sched.lookup_percent[1] = 100;
      cycles(20);
      present_two(0, line_b, 2, line_g, d, at_b1, at_g);
      wait_release(0, 9, 1, RELEASE_DEADLINE);
      cycles(60);
      if (release_count[0][9] != 1 || release_count[1][5] != 0) begin
        bad++;
        if (first_bad == "")
          first_bad = $sformatf("d %0d: B's first completion at %0d, G's at %0d, G (0, 9) released %0d times, E (1, 5) %0d times before B's second completion",
                                d, at_b1, at_g, release_count[0][9], release_count[1][5]);
      end
      present_one(2, line_b, at_b2);
      wait_release(1, 5, 1, RELEASE_DEADLINE);
      cycles(20);
      if (release_count[1][5] != 1 || release_at[1][5] < at_b2) begin
        bad++;
        if (first_bad == "")
          first_bad = $sformatf("d %0d: B's second completion at %0d, E (1, 5) released %0d times, last at %0d",
                                d, at_b2, release_count[1][5], release_at[1][5]);
      end
      u_sched.lookup_percent[0] = 0;
      u_sched.lookup_percent[1] = 0;
      wait_offers("move_during_relookup_offers", 2000);
    end

    $display("FIGURE move_during_relookup_blocked_held %0d", model.blocked_reads());
    $display("lookup probe: move_during_relookup passes when every fresh lookup is answered once with its own tag, G is released once and E once after B's second completion");
    check("move_during_relookup_blocked", not_blocked == 0,
          $sformatf("%0d lookups on lines in flight answered clear", not_blocked));
    check("move_during_relookup", bad == 0,
          $sformatf("%0d of 42 steps wrong%s", bad, first_bad == "" ? "" : {", first: ", first_bad}));

    write_reg(REG_CONTROL, 4'hF);
    hold_completions(0);
    wait_lookups_done(4000, waited);
    stray_check("move_during_relookup");
    drain(4000);
    check_answers("move_during_relookup");
  endtask

  // LA-4. Reads (0, 1) of line A and (1, 2) of line B held, their writes
  // completed on the two channels gap dfi cycles apart, and one insert into
  // A's choice-0 bank s cycles after the first completion is posted.
  task automatic test_two_releases_one_cycle();
    int    runs = 0;
    int    bad = 0;
    int    not_blocked = 0;
    int    adjacent = 0;
    string first_bad = "";
    bit    block;

    configure();
    u_dimm.hold_completions[0] = 1;
    u_dimm.hold_completions[2] = 1;
    monitor_restart();

    for (int gap = 0; gap <= 3; gap++)
      for (int s = 0; s <= 23; s++) begin
        logic [39:0] line_a = random_line();
        logic [39:0] line_b = random_line();
        logic [39:0] insert = line_in_bank(bank_of(line_a));
        longint      at_a;
        longint      at_b;
        runs++;
        clear_counts(0, 1);
        clear_counts(1, 2);
        write_held(0, line_a);
        write_held(2, line_b);
        lookup_answer(0, line_a, 1, block);
        if (!block) not_blocked++;
        lookup_answer(1, line_b, 2, block);
        if (!block) not_blocked++;
        fork
          present_two(0, line_a, 2, line_b, gap, at_a, at_b);
          begin
            cycles(s);
            u_sched.push_write(1, insert, 3);
          end
        join
        wait_release(0, 1, 1, RELEASE_DEADLINE);
        wait_release(1, 2, 1, RELEASE_DEADLINE);
        cycles(20);
        if (release_count[0][1] == 1 && release_count[1][2] == 1 &&
            (release_at[0][1] - release_at[1][2] == 1 || release_at[1][2] - release_at[0][1] == 1))
          adjacent++;
        if (release_count[0][1] != 1 || release_count[1][2] != 1) begin
          bad++;
          if (first_bad == "")
            first_bad = $sformatf("gap %0d s %0d: completions at %0d and %0d, (0, 1) released %0d times at %0d, (1, 2) %0d times at %0d",
                                  gap, s, at_a, at_b, release_count[0][1], release_at[0][1],
                                  release_count[1][2], release_at[1][2]);
        end
      end

    $display("FIGURE two_releases_runs %0d", runs);
    $display("FIGURE two_releases_adjacent_cycles %0d", adjacent);
    $display("lookup probe: two_releases_one_cycle passes when every run gives both releases once and releases equal blocks");
    check("two_releases_blocked", not_blocked == 0,
          $sformatf("%0d of %0d lookups answered clear with their write in flight", not_blocked, 2 * runs));
    check("two_releases_one_cycle", bad == 0,
          $sformatf("%0d of %0d runs lost or repeated a release%s", bad, runs,
                    first_bad == "" ? "" : {", first: ", first_bad}));
    stray_check("two_releases");
    drain(3000);
    check_answers("two_releases");
  endtask

  // LA-5. Both ports offer in every cycle while one held read, and later 24
  // held reads of one line, are woken by their write's completion.
  task automatic test_relookup_wait_bound();
    logic [39:0] line = random_line();
    longint      at;
    longint      first;
    longint      last;
    int          tags[$];
    int          released;
    int          repeated;
    bit          block;

    configure();
    u_dimm.hold_completions[0] = 1;
    monitor_restart();

    // one held read
    clear_counts(0, 11);
    write_held(0, line);
    lookup_answer(0, line, 11, block);
    u_sched.hit_percent = 0;
    u_sched.lookup_percent[0] = 100;
    u_sched.lookup_percent[1] = 100;
    cycles(60);
    ready_restart();
    ready_watch = 1;
    present_one(0, line, at);
    wait_release(0, 11, 1, RELEASE_DEADLINE);
    cycles(4);
    ready_watch = 0;
    $display("FIGURE relookup_one_release_after %0d", release_count[0][11] > 0 ? release_at[0][11] - at : -1);
    $display("FIGURE relookup_one_port0_low %0d", low_cycles[0]);
    $display("FIGURE relookup_one_port1_low %0d", low_cycles[1]);
    $display("lookup probe: relookup_wait_bound passes when port 1 is low for one cycle, port 0 never, for one woken read, and 24 woken reads drop port 1 in single cycles at least 8 apart, never port 0");
    check("relookup_one_blocked", block, "the read of the line in flight answered block");
    check("relookup_one_released", release_count[0][11] == 1,
          $sformatf("released %0d times", release_count[0][11]));
    check("relookup_one_port1", low_cycles[1] == 1 && only1_runs == 1,
          $sformatf("port 1 low in %0d cycles (%0d runs) between the completion at cycle %0d and the release at %0d",
                    low_cycles[1], only1_runs, at, release_at[0][11]));
    check("relookup_one_port0", low_cycles[0] == 0,
          $sformatf("port 0 low in %0d cycles", low_cycles[0]));
    u_sched.lookup_percent[0] = 0;
    u_sched.lookup_percent[1] = 0;
    wait_offers("relookup_wait_bound_offers", 400);

    // 24 held reads of one line
    line = random_line();
    write_held(0, line);
    for (int i = 0; i < 24; i++) begin
      clear_counts(0, 30 + i);
      tags.push_back(30 + i);
      u_sched.push_lookup_tag(0, line, 30 + i);
    end
    wait_offers("relookup_wait_bound_held", 400);
    cycles(20);
    u_sched.lookup_percent[0] = 100;
    u_sched.lookup_percent[1] = 100;
    cycles(60);
    ready_restart();
    ready_watch = 1;
    present_one(0, line, at);
    foreach (tags[i]) wait_release(0, tags[i], 1, 2000);
    cycles(4);
    ready_watch = 0;
    released = 0;
    repeated = 0;
    first = -1;
    last = -1;
    foreach (tags[i]) begin
      if (release_count[0][tags[i]] > 0) released++;
      if (release_count[0][tags[i]] > 1) repeated++;
      if (release_count[0][tags[i]] > 0) begin
        if (first < 0 || release_at[0][tags[i]] < first) first = release_at[0][tags[i]];
        if (release_at[0][tags[i]] > last) last = release_at[0][tags[i]];
      end
    end
    $display("FIGURE relookup_24_first_release_after %0d", first < 0 ? -1 : first - at);
    $display("FIGURE relookup_24_last_release_after %0d", last < 0 ? -1 : last - at);
    $display("FIGURE relookup_24_port0_low %0d", low_cycles[0]);
    $display("FIGURE relookup_24_port1_drops %0d", only1_runs);
    $display("FIGURE relookup_24_port1_low %0d", low_cycles[1]);
    check("relookup_24_released", released == 24 && repeated == 0,
          $sformatf("%0d of 24 released, %0d more than once", released, repeated));
    check("relookup_24_port1", only1_long_runs == 0 && only1_close_runs == 0 && only1_runs <= 24,
          $sformatf("%0d drops of port 1 after the completion at cycle %0d, %0d longer than a cycle (first at %0d), %0d less than 8 cycles after the one before (first at %0d)",
                    only1_runs, at, only1_long_runs, first_long_run, only1_close_runs, first_close_run));
    check("relookup_24_port0", low_cycles[0] == 0, $sformatf("port 0 low in %0d cycles", low_cycles[0]));
    u_sched.lookup_percent[0] = 0;
    u_sched.lookup_percent[1] = 0;
    stray_check("relookup_wait_bound");
    drain(3000);
    check_answers("relookup_wait_bound");
  endtask

  // LA-6. At 6 banks lines 0x28 and 0x2E share bank, set and tag, at 7 banks
  // 0x28 and 0x2F. A write to one blocks a read of the other, and its
  // completion must release that read.
  task automatic test_alias_release(input int banks);
    logic [39:0] lines[2];
    bit          block[2];
    longint      at;
    int          bad = 0;

    lines[0] = 40'h28;
    lines[1] = banks == 6 ? 40'h2E : 40'h2F;
    $display("lookup probe: alias_release_banks%0d passes when a write to one line of an alias pair blocks a read of the other and its completion releases that read once",
             banks);
    if (HAZARD_BANKS != banks) begin
      check($sformatf("alias_release_banks%0d_build", banks), 0,
            $sformatf("the binary is built at %0d banks", HAZARD_BANKS));
      return;
    end
    configure();
    u_dimm.hold_completions[0] = 1;
    monitor_restart();

    for (int i = 0; i < 2; i++) begin
      clear_counts(i, 3);
      write_held(0, lines[i]);
      lookup_answer(i, lines[1 - i], 3, block[i]);
      present_one(0, lines[i], at);
      wait_release(i, 3, 1, RELEASE_DEADLINE);
      cycles(40);
      $display("FIGURE alias_release_%0d_blocked %0d", i, block[i]);
      $display("FIGURE alias_release_%0d_release_after %0d", i, release_count[i][3] > 0 ? release_at[i][3] - at : -1);
      check($sformatf("alias_release_%0d_blocked", i), block[i],
            $sformatf("write to %h, read of %h on port %0d answered %s", lines[i], lines[1 - i], i,
                      block[i] ? "block" : "clear"));
      check($sformatf("alias_release_%0d", i), !block[i] || (release_count[i][3] == 1 && release_at[i][3] > at),
            $sformatf("write to %h completed at cycle %0d, read (%0d, 3) released %0d times, last at %0d",
                      lines[i], at, i, release_count[i][3], release_at[i][3]));
    end
    stray_check("alias_release");
    drain(3000);
    check_answers("alias_release");
  endtask

  // LA-8. Random traffic with writes at one a cycle, lookups first on both
  // ports in every cycle, then at 75% on each port independently
  task automatic test_both_ports_every_cycle();
    int percent[2] = '{100, lookup_percent};

    configure();
    u_sched.hit_percent = hit_percent;
    u_sched.write_on = 1;
    $display("lookup probe: both_ports_every_cycle passes when lookups at 100%% are taken at 1,500 a kcycle or more, lookups at 75%% lose no offer, and port 1 drops no more often than reads are released");

    foreach (percent[n]) begin
      snapshot_t first;
      snapshot_t last;
      longint    accepted;
      longint    offered;
      longint    released;
      longint    gap[2];
      real       rate;
      string     name = $sformatf("both_ports_%0d", percent[n]);
      u_sched.lookup_percent[0] = 0;
      u_sched.lookup_percent[1] = 0;
      wait_offers($sformatf("%s_backlog", name), 20000);
      u_sched.lookup_percent[0] = percent[n];
      u_sched.lookup_percent[1] = percent[n];
      cycles(warmup);
      first = snapshot();
      released = model.releases_total;
      ready_restart();
      ready_watch = 1;
      cycles(window);
      ready_watch = 0;
      last = snapshot();
      released = model.releases_total - released;
      accepted = last.accepted[0] + last.accepted[1] - first.accepted[0] - first.accepted[1];
      offered = last.offered[0] + last.offered[1] - first.offered[0] - first.offered[1];
      rate = per_kcycle(accepted, window);
      for (int p = 0; p < 2; p++)
        gap[p] = (last.offered[p] - first.offered[p]) - (last.accepted[p] - first.accepted[p]);
      $display("FIGURE %s_lookups_per_kcycle %0.1f", name, rate);
      $display("FIGURE %s_offered_per_kcycle %0.1f", name, per_kcycle(offered, window));
      $display("FIGURE %s_writes_per_kcycle %0.1f", name, per_kcycle(last.grants - first.grants, window));
      $display("FIGURE %s_blocks %0d", name, last.blocks - first.blocks);
      $display("FIGURE %s_releases %0d", name, released);
      $display("FIGURE %s_port0_low %0d", name, low_cycles[0]);
      $display("FIGURE %s_port1_low %0d", name, low_cycles[1]);
      $display("FIGURE %s_port1_drops %0d", name, only1_runs);
      $display("FIGURE %s_backlog_end %0d", name, last.backlog[0] + last.backlog[1]);
      if (percent[n] == 100)
        check($sformatf("%s_rate", name), rate >= 1500.0,
              $sformatf("%0.1f a kcycle taken, limit 1500.0", rate));
      else
        check($sformatf("%s_rate", name), gap[0] <= max_backlog && gap[1] <= max_backlog &&
              last.backlog[0] <= max_backlog && last.backlog[1] <= max_backlog,
              $sformatf("%0.1f a kcycle taken of %0.1f offered, %0d and %0d offers short, backlog %0d and %0d at the end, limit %0d",
                        rate, per_kcycle(offered, window), gap[0], gap[1], last.backlog[0], last.backlog[1], max_backlog));
      check($sformatf("%s_drops", name), only1_runs <= released,
            $sformatf("%0d cycles with port 1 alone not ready, %0d reads released in the window", only1_runs, released));
    end
    drain(6000);
    check_answers("both_ports");
  endtask

  // LA-9. Inside every cycle the lookup valids, lines and tags are flipped
  // and put back, and neither lookup ready may follow them.
  longint probes = 0;
  longint probe_changes = 0;
  longint probe_low[2] = '{0, 0};
  string  first_change = "";
  bit     probing = 0;

  always @(posedge core_clk)
    if (probing && core_rst_n) begin
      logic seen_ready[2];
      #0.3;
      seen_ready[0] = sch_lk0_ready;
      seen_ready[1] = sch_lk1_ready;
      probes++;
      if (!seen_ready[0]) probe_low[0]++;
      if (!seen_ready[1]) probe_low[1]++;
      for (int step = 0; step < 4; step++) begin
        case (step)
          0: u_sched.flip_valid(0);
          1: u_sched.flip_valid(1);
          2: begin
            u_sched.flip_valid(0);
            u_sched.flip_valid(1);
          end
          default: begin
            u_sched.sch_lk0_addr = ~u_sched.sch_lk0_addr;
            u_sched.sch_lk1_tag = ~u_sched.sch_lk1_tag;
          end
        endcase
        #0.02;
        if (sch_lk0_ready !== seen_ready[0] || sch_lk1_ready !== seen_ready[1]) begin
          probe_changes++;
          if (first_change == "") begin
            first_change = $sformatf("cycle %0d step %0d: ready %b%b before, %b%b after the flip",
                                     u_scoreboard.cycle, step, seen_ready[1], seen_ready[0], sch_lk1_ready, sch_lk0_ready);
            check("ready_from_registers_first", 0, first_change);
          end
        end
        case (step)
          0: u_sched.flip_valid(0);
          1: u_sched.flip_valid(1);
          2: begin
            u_sched.flip_valid(0);
            u_sched.flip_valid(1);
          end
          default: begin
            u_sched.sch_lk0_addr = ~u_sched.sch_lk0_addr;
            u_sched.sch_lk1_tag = ~u_sched.sch_lk1_tag;
          end
        endcase
        #0.02;
      end
    end

  task automatic test_ready_from_registers();
    logic [39:0] lines[8];
    int          waited;

    configure();
    $display("lookup probe: ready_from_registers passes when no flip of a lookup input within a cycle changes either lookup ready, with each ready seen low at least once");
    probing = 1;
    u_sched.hit_percent = 5;
    u_sched.write_on = 1;
    u_sched.lookup_percent[0] = lookup_percent;
    u_sched.lookup_percent[1] = lookup_percent;
    cycles(1500);
    u_sched.stop_random();
    wait (u_sched.writes_idle());

    // close the ports with blocked reads
    hold_completions(1);
    foreach (lines[i]) begin
      lines[i] = random_line();
      u_sched.push_write(i % 4, lines[i], 4);
    end
    wait_writes_held(8);
    for (int i = 0; i < 64; i++) begin
      u_sched.push_lookup(0, lines[i % 8]);
      u_sched.push_lookup(1, lines[(i + 3) % 8]);
    end
    cycles(300);
    release_completions();
    hold_completions(0);
    wait_lookups_done(4000, waited);
    probing = 0;
    $display("FIGURE ready_from_registers_probes %0d", probes);
    $display("FIGURE ready_from_registers_port0_low %0d", probe_low[0]);
    $display("FIGURE ready_from_registers_port1_low %0d", probe_low[1]);
    check("ready_from_registers_reached", probes > 1000 && probe_low[0] > 0 && probe_low[1] > 0,
          $sformatf("%0d cycles probed, port 0 low in %0d, port 1 low in %0d", probes, probe_low[0], probe_low[1]));
    check("ready_from_registers", probe_changes == 0,
          $sformatf("%0d flips changed a ready%s", probe_changes, first_change == "" ? "" : {", first: ", first_change}));
    drain(3000);
    check_answers("ready_from_registers");
  endtask

  // LA-10. Lookup ready judged from the ports. A queue entry is held by a
  // lookup without its answer, by a blocked read until it moves to the hold
  // store (one a cycle from the cycle after its answer), by a blocked read in
  // place once more than 24 are blocked, and by a re-lookup, which needs a
  // blocked read whose write has completed. When that bound stayed below 16
  // in the last four cycles,
  // the queue of 24 has its seven spare entries and two arrivals free, so
  // port 0 must be ready, and port 1 may fall only for single cycles, at
  // least eight cycles apart, while a blocked read is held.
  localparam int HOLD_ENTRIES = 24;
  localparam int ROOM_OUTSTANDING = 16;

  function automatic int queue_bound(output int blocked);
    int unanswered = 0;
    int woken = 0;
    blocked = 0;
    for (int p = 0; p < 2; p++)
      for (int g = 0; g < 64; g++) begin
        wct_lookup l = model.lookups[p][g];
        if (l == null) continue;
        if (!l.answered) unanswered++;
        else if (l.blocked) begin
          blocked++;
          foreach (l.prior[i])
            if (l.prior[i].completed) begin
              woken++;
              break;
            end
        end
      end
    return unanswered + (blocked > HOLD_ENTRIES ? blocked - HOLD_ENTRIES : 0) + woken;
  endfunction

  bit     rule_watch = 0;
  int     moves_waiting = 0;
  int     outstanding_recent[4] = '{0, 0, 0, 0};
  int     blocked_recent[4] = '{0, 0, 0, 0};
  longint rule_cycles = 0;
  longint rule_room_cycles = 0;
  longint port0_unexplained = 0;
  longint port1_drops = 0;
  longint port1_long = 0;
  longint port1_close = 0;
  longint port1_unheld = 0;
  longint port1_last_drop = -1000;
  int     port1_run = 0;
  string  port0_first = "";
  string  port1_first = "";

  always @(posedge core_clk)
    if (rule_watch && core_rst_n && !u_scoreboard.sweep_wait) begin
      automatic int most = 0;
      automatic int held = 0;
      bit  room;
      for (int i = 3; i > 0; i--) begin
        outstanding_recent[i] = outstanding_recent[i - 1];
        blocked_recent[i] = blocked_recent[i - 1];
      end
      if (moves_waiting > 0) moves_waiting--;
      moves_waiting += int'(sch_lk0_rsp_valid && sch_lk0_rsp_block) + int'(sch_lk1_rsp_valid && sch_lk1_rsp_block);
      outstanding_recent[0] = queue_bound(blocked_recent[0]) + moves_waiting;
      foreach (outstanding_recent[i]) begin
        if (outstanding_recent[i] > most) most = outstanding_recent[i];
        if (blocked_recent[i] > held) held = blocked_recent[i];
      end
      room = most >= ROOM_OUTSTANDING;
      rule_cycles++;
      if (room) rule_room_cycles++;
      if (!room && !sch_lk0_ready) begin
        port0_unexplained++;
        if (port0_first == "")
          port0_first = $sformatf("cycle %0d: port 0 not ready with at most %0d queue entries taken", u_scoreboard.cycle, most);
      end
      if (!room && !sch_lk1_ready) begin
        port1_run++;
        if (port1_run == 1) begin
          port1_drops++;
          if (u_scoreboard.cycle - port1_last_drop < 8) begin
            port1_close++;
            if (port1_first == "")
              port1_first = $sformatf("cycle %0d: port 1 not ready %0d cycles after its drop at %0d, with at most %0d queue entries taken",
                                      u_scoreboard.cycle, u_scoreboard.cycle - port1_last_drop, port1_last_drop, most);
          end
          if (held == 0) port1_unheld++;
          port1_last_drop = u_scoreboard.cycle;
        end else if (port1_run == 2) begin
          port1_long++;
          if (port1_first == "")
            port1_first = $sformatf("cycle %0d: port 1 not ready for a second cycle with at most %0d queue entries taken",
                                   u_scoreboard.cycle, most);
        end
      end else begin
        port1_run = 0;
      end
    end

  task automatic test_port0_ready_rule();
    logic [39:0] lines[16];
    logic [39:0] line;
    longint      at;
    int          waited;
    bit          block;

    configure();
    $display("lookup probe: port0_ready_rule passes when port 0 is never low and port 1 only low for single cycles at least 8 apart while a read is held, whenever fewer than %0d queue entries can have been taken in the last four cycles",
             ROOM_OUTSTANDING);
    rule_watch = 1;

    // random traffic, both ports in every cycle and then at 75%
    u_sched.hit_percent = hit_percent;
    u_sched.write_on = 1;
    u_sched.lookup_percent[0] = 100;
    u_sched.lookup_percent[1] = 100;
    cycles(2000);
    u_sched.lookup_percent[0] = lookup_percent;
    u_sched.lookup_percent[1] = lookup_percent;
    cycles(2000);
    u_sched.stop_random();
    wait (u_sched.writes_idle());
    wait_offers("port0_ready_rule_offers", 2000);

    // single woken reads under full offers
    u_dimm.hold_completions[0] = 1;
    u_sched.hit_percent = 0;
    for (int i = 0; i < 10; i++) begin
      line = random_line();
      write_held(0, line);
      lookup_answer(0, line, 40 + i, block);
      u_sched.lookup_percent[0] = 100;
      u_sched.lookup_percent[1] = 100;
      cycles(30);
      present_one(0, line, at);
      wait_release(0, 40 + i, 1, RELEASE_DEADLINE);
      cycles(10);
      u_sched.lookup_percent[0] = 0;
      u_sched.lookup_percent[1] = 0;
      wait_offers("port0_ready_rule_woken_offers", 400);
    end

    // blocked reads beyond the store
    hold_completions(1);
    foreach (lines[i]) begin
      lines[i] = random_line();
      u_sched.push_write(i % 4, lines[i], 4);
    end
    wait_writes_held(16);
    for (int i = 0; i < 48; i++) begin
      u_sched.push_lookup(0, lines[i % 16]);
      u_sched.push_lookup(1, lines[(i + 5) % 16]);
    end
    cycles(300);
    for (int k = 0; k < 16; k++) begin
      complete_one(k % 4);
      cycles(20);
    end
    hold_completions(0);
    wait_lookups_done(4000, waited);
    rule_watch = 0;

    $display("FIGURE port0_ready_rule_cycles %0d", rule_cycles);
    $display("FIGURE port0_ready_rule_room_cycles %0d", rule_room_cycles);
    $display("FIGURE port0_ready_rule_port1_drops %0d", port1_drops);
    check("port0_ready_rule_reached", port1_drops > 0 && rule_room_cycles > 0,
          $sformatf("%0d drops of port 1 alone, %0d cycles where the queue could lack room", port1_drops, rule_room_cycles));
    check("port0_ready_rule_port0", port0_unexplained == 0,
          $sformatf("port 0 not ready in %0d cycles without a shortage of room%s", port0_unexplained,
                    port0_first == "" ? "" : {", first: ", port0_first}));
    check("port0_ready_rule_port1", port1_long == 0 && port1_close == 0 && port1_unheld == 0,
          $sformatf("port 1: %0d runs longer than a cycle, %0d drops less than 8 cycles apart, %0d with no read held%s",
                    port1_long, port1_close, port1_unheld, port1_first == "" ? "" : {", first: ", port1_first}));
    drain(3000);
    check_answers("port0_ready_rule");
  endtask
