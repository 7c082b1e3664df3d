// Directed lookup cases, included in the probe top

  // Ready edges of the lookup ports
  bit     ready_before[2] = '{0, 0};
  longint closed_at[2] = '{-1, -1};
  longint reopened_at[2] = '{-1, -1};
  longint closed_together = 0;
  longint closed_together_waiting = 0;
  longint first_ready[2] = '{-1, -1};
  bit     valid_at_first_ready[2] = '{0, 0};
  bit     watch_first_ready = 0;

  always @(posedge core_clk) begin
    bit ready[2];
    bit valid[2];
    ready[0] = sch_lk0_ready;
    ready[1] = sch_lk1_ready;
    valid[0] = sch_lk0_valid;
    valid[1] = sch_lk1_valid;
    if (core_rst_n) begin
      for (int p = 0; p < 2; p++) begin
        if (ready_before[p] && !ready[p] && closed_at[p] < 0) closed_at[p] = u_scoreboard.cycle;
        if (!ready_before[p] && ready[p] && closed_at[p] >= 0 && reopened_at[p] < 0)
          reopened_at[p] = u_scoreboard.cycle;
        if (watch_first_ready && ready[p] && first_ready[p] < 0) begin
          first_ready[p] = u_scoreboard.cycle;
          valid_at_first_ready[p] = valid[p];
        end
      end
      if (ready_before[0] && ready_before[1] && !ready[0] && !ready[1]) begin
        closed_together++;
        if (valid[0] && valid[1]) closed_together_waiting++;
      end
    end
    ready_before[0] = core_rst_n && ready[0];
    ready_before[1] = core_rst_n && ready[1];
  end

  function automatic void edges_restart();
    for (int p = 0; p < 2; p++) begin
      closed_at[p] = -1;
      reopened_at[p] = -1;
    end
    closed_together = 0;
    closed_together_waiting = 0;
  endfunction

  task automatic wait_lookups_done(input int limit_cycles, output int waited);
    waited = 0;
    while (!(u_sched.lookups_idle() && model.blocked_reads() == 0 &&
             model.outstanding_lookups(0) + model.outstanding_lookups(1) == 0) && waited < limit_cycles) begin
      cycles(1);
      waited++;
    end
  endtask

  // One held write completes now, on its own channel
  task automatic complete_one(input int dimm);
    real t;
    int id = u_dimm.take_held(dimm);
    if (id < 0) begin
      model.fail($sformatf("no held write of DIMM %0d to complete", dimm));
      return;
    end
    u_dimm.present(dimm / 2, u_dimm.completion_word(id, 1), t);
  endtask

  // Port 0 asks for 60 lines with writes in flight, more reads than the
  // replay store holds, while port 1 offers lookups on fresh lines.
  // Once the writes complete, every blocked read must be released and the
  // ports must take lookups as fast as before.
  task automatic test_replay_full();
    logic [39:0] lines[48];
    snapshot_t   filled;
    snapshot_t   full;
    real         rate_before;
    real         rate_after;
    longint      port1_offered;
    longint      port1_accepted;
    int          waited;

    configure();
    capacity("before", rate_before);
    hold_completions(1);
    foreach (lines[i]) begin
      lines[i] = random_line();
      u_sched.push_write(i % 4, lines[i], i % 32);
    end
    wait_writes_held(48);
    cycles(20);

    monitor_restart();
    edges_restart();
    filled = snapshot();
    for (int i = 0; i < 60; i++) u_sched.push_lookup(0, lines[i % 48]);
    u_sched.lookup_percent[1] = lookup_percent;
    cycles(400);
    u_sched.lookup_percent[1] = 0;
    full = snapshot();
    port1_offered = full.offered[1] - filled.offered[1];
    port1_accepted = full.accepted[1] - filled.accepted[1];
    $display("FIGURE replay_full_blocked_held %0d", model.blocked_reads());
    $display("FIGURE replay_full_port0_accepted %0d", full.accepted[0] - filled.accepted[0]);
    $display("FIGURE replay_full_port0_waiting %0d", full.waiting[0] - filled.waiting[0]);
    $display("FIGURE replay_full_port1_offered %0d", port1_offered);
    $display("FIGURE replay_full_port1_accepted %0d", port1_accepted);
    $display("FIGURE replay_full_port1_waiting %0d", full.waiting[1] - filled.waiting[1]);
    check("replay_full_reached", full.backlog[0] > 0 && full.waiting[0] > filled.waiting[0],
          $sformatf("port 0 not ready in %0d cycles with an offer waiting, %0d offers left, %0d reads blocked",
                    full.waiting[0] - filled.waiting[0], full.backlog[0], model.blocked_reads()));
    check("replay_full_blocked", blocks[0] == full.accepted[0] - filled.accepted[0],
          $sformatf("%0d of %0d transferred lookups on held lines answered block", blocks[0],
                    full.accepted[0] - filled.accepted[0]));

    release_completions();
    hold_completions(0);
    wait_lookups_done(3000, waited);
    $display("FIGURE replay_full_empty_after_cycles %0d", waited);
    check("replay_full_drained", u_sched.lookups_idle() && model.blocked_reads() == 0,
          $sformatf("%0d offers left and %0d reads blocked %0d cycles after the completions",
                    u_sched.backlog(0) + u_sched.backlog(1), model.blocked_reads(), waited));
    drain(3000);
    check_answers("replay_full");

    stray_check("replay_full");

    // The interface bounds the answer only for lookups that meet no bank
    // conflict, which the ports do not show, so the case sets no latency
    // limit of its own. The locked model's 200 cycles still apply.
    $display("FIGURE replay_full_answer_latency_max %0d", model.latency_max);
    capacity("after", rate_after);
    check("replay_full_capacity", rate_after >= min_capacity,
          $sformatf("%0.1f a kcycle after, %0.1f before, limit %0.1f", rate_after, rate_before, min_capacity));
  endtask

  // A core reset in the middle of random traffic with blocked reads held.
  // The lookup offers stay on the ports through the reset and the sweep and
  // must transfer on the first edge at which their port is ready.
  task automatic test_core_reset();
    int     sweeps;
    int     held_at_reset;
    int     waited;
    real    rate_after;
    real    t_release;
    longint release_cycle;

    configure();
    u_sched.hit_percent = 5;
    u_sched.write_on = 1;
    u_sched.lookup_percent[0] = lookup_percent;
    u_sched.lookup_percent[1] = lookup_percent;
    cycles(1200 + $urandom_range(0, 100));
    #($urandom_range(0, 1000) / 1000.0);

    held_at_reset = model.blocked_reads();
    $display("FIGURE core_reset_blocked_held %0d", held_at_reset);
    $display("FIGURE core_reset_in_flight %0d", model.in_flight);
    sweeps = u_scoreboard.sweep_count;
    watch_first_ready = 0;
    fork
      u_clocks.core_reset(40.0 + $urandom_range(0, 2000) / 100.0);
      begin
        #0.1;
        u_sched.write_on = 0;
      end
    join
    t_release = $realtime;
    release_cycle = u_scoreboard.cycle;
    monitor_restart();
    first_ready[0] = -1;
    first_ready[1] = -1;
    watch_first_ready = 1;
    wait_sweep(sweeps);
    cycles(SWEEP_DEADLINE);
    watch_first_ready = 0;
    // No port is ready during the 128-cycle sweep. The interface gives no
    // latest cycle, so the upper end is the locked model's sweep deadline.
    for (int p = 0; p < 2; p++) begin
      $display("FIGURE core_reset_port%0d_ready_after %0d", p, first_ready[p] - release_cycle);
      check($sformatf("core_reset_ready%0d", p),
            first_ready[p] >= release_cycle + SWEEP_CYCLES && first_ready[p] <= release_cycle + SWEEP_DEADLINE,
            $sformatf("port %0d ready %0d cycles after the release, expected %0d to %0d", p,
                      first_ready[p] - release_cycle, SWEEP_CYCLES, SWEEP_DEADLINE));
      check($sformatf("core_reset_held_offer%0d", p), valid_at_first_ready[p],
            $sformatf("port %0d %0s an offer waiting at its first ready edge", p,
                      valid_at_first_ready[p] ? "had" : "did not have"));
    end
    check("core_reset_held", held_at_reset > 0,
          $sformatf("%0d blocked reads held when the reset started", held_at_reset));

    // Old responses drain to the offline DIMMs before they are enabled again
    u_sched.lookup_percent[0] = 0;
    u_sched.lookup_percent[1] = 0;
    waited = 0;
    while (!u_dimm.drained() && waited < 20000) begin
      cycles(1);
      waited++;
    end
    cycles(200);
    configure();
    u_sched.write_on = 1;
    u_sched.lookup_percent[0] = lookup_percent;
    u_sched.lookup_percent[1] = lookup_percent;
    cycles(1500);
    drain(6000);
    check_answers("core_reset");
    stray_check("core_reset");
    check("core_reset_traffic", u_sched.accepted[0] > 0 && u_sched.accepted[1] > 0 && blocks[0] + blocks[1] > 0,
          $sformatf("after the reset %0d and %0d lookups transferred, %0d blocked", u_sched.accepted[0],
                    u_sched.accepted[1], blocks[0] + blocks[1]));

    capacity("after_reset", rate_after);
    check("core_reset_capacity", rate_after >= min_capacity,
          $sformatf("%0.1f a kcycle, limit %0.1f", rate_after, min_capacity));
  endtask

  task automatic wait_offers(input string name, input int limit_cycles);
    int waited = 0;
    while (!u_sched.lookups_idle() && waited < limit_cycles) begin
      cycles(1);
      waited++;
    end
    if (!u_sched.lookups_idle())
      check(name, 0, $sformatf("%0d and %0d offers still waiting after %0d cycles", u_sched.backlog(0),
                               u_sched.backlog(1), limit_cycles));
    cycles(PIPE_CYCLES);
  endtask

  // A line with writes in flight on the given DIMMs, completions held
  task automatic line_in_flight(input logic [3:0] dimms, output logic [39:0] line);
    int count = 0;
    line = random_line();
    for (int d = 0; d < 4; d++)
      if (dimms[d]) begin
        u_sched.push_write(d, line, 8 + d);
        count++;
      end
    wait_writes_held(held_writes() + count);
    cycles(20);
  endtask

  // Lookups on one line with a write to it in flight, back to back on one
  // port, on both ports together, across the completion, and with a second
  // write to the line still in flight after the first completes. Each step
  // ends with its own writes complete, to keep the blocked reads few.
  task automatic test_same_line();
    logic [39:0] line;
    snapshot_t   s;
    longint      blocked;
    longint      released;
    int          waited;

    configure();
    hold_completions(1);
    monitor_restart();

    // one port, twelve in a row
    line_in_flight(4'b0001, line);
    s = snapshot();
    model.strict_latency = 1;
    repeat (12) u_sched.push_lookup(0, line);
    wait_offers("same_line_one_port_offers", 200);
    model.strict_latency = 0;
    $display("FIGURE same_line_one_port_waiting %0d", u_sched.waiting[0] - s.waiting[0]);
    $display("FIGURE same_line_one_port_latency_max %0d", model.latency_max);
    check("same_line_one_port", blocks[0] == 12 && answers[0] == 12 && model.latency_max <= LOOKUP_LATENCY,
          $sformatf("%0d of 12 answered, %0d blocked, latency max %0d cycles", answers[0], blocks[0],
                    model.latency_max));
    complete_one(0);
    wait_lookups_done(RELEASE_DEADLINE, waited);
    check("same_line_one_port_released", releases[0] == 12,
          $sformatf("%0d of 12 released %0d cycles after the completion", releases[0], waited));

    // both ports, ten each on the same edges
    line_in_flight(4'b0010, line);
    s = snapshot();
    blocked = blocks[0] + blocks[1];
    released = releases[0] + releases[1];
    repeat (10) begin
      u_sched.push_lookup(0, line);
      u_sched.push_lookup(1, line);
    end
    wait_offers("same_line_both_ports_offers", 400);
    $display("FIGURE same_line_both_ports_waiting %0d",
             u_sched.waiting[0] + u_sched.waiting[1] - s.waiting[0] - s.waiting[1]);
    check("same_line_both_ports", blocks[0] + blocks[1] - blocked == 20,
          $sformatf("%0d of 20 blocked", blocks[0] + blocks[1] - blocked));
    complete_one(1);
    wait_lookups_done(RELEASE_DEADLINE, waited);
    check("same_line_both_ports_released", releases[0] + releases[1] - released == 20,
          $sformatf("%0d of 20 released %0d cycles after the completion", releases[0] + releases[1] - released,
                    waited));

    // the write completes in the middle of a burst on both ports
    line_in_flight(4'b0100, line);
    blocked = blocks[0] + blocks[1];
    released = releases[0] + releases[1];
    repeat (16) begin
      u_sched.push_lookup(0, line);
      u_sched.push_lookup(1, line);
    end
    cycles(6);
    complete_one(2);
    wait_offers("same_line_completion_offers", 400);
    wait_lookups_done(RELEASE_DEADLINE, waited);
    $display("FIGURE same_line_completion_blocked %0d", blocks[0] + blocks[1] - blocked);
    check("same_line_completion", model.blocked_reads() == 0 &&
          releases[0] + releases[1] - released == blocks[0] + blocks[1] - blocked,
          $sformatf("%0d of 32 blocked, %0d released", blocks[0] + blocks[1] - blocked,
                    releases[0] + releases[1] - released));

    // well after the completion the line is clear
    cycles(2 * BLOCK_WINDOW);
    blocked = blocks[0] + blocks[1];
    repeat (4) begin
      u_sched.push_lookup(0, line);
      u_sched.push_lookup(1, line);
    end
    wait_offers("same_line_clear_offers", 200);
    check("same_line_clear", blocks[0] + blocks[1] == blocked,
          $sformatf("%0d of 8 blocked with no write in flight", blocks[0] + blocks[1] - blocked));

    // two writes to the line, and only the first completes
    line_in_flight(4'b1001, line);
    blocked = blocks[0] + blocks[1];
    released = releases[0] + releases[1];
    repeat (8) begin
      u_sched.push_lookup(0, line);
      u_sched.push_lookup(1, line);
    end
    wait_offers("same_line_second_write_offers", 400);
    complete_one(0);
    cycles(RELEASE_DEADLINE);
    check("same_line_second_write", releases[0] + releases[1] == released &&
          blocks[0] + blocks[1] - blocked == 16,
          $sformatf("%0d of 16 blocked, %0d released while the second write was in flight",
                    blocks[0] + blocks[1] - blocked, releases[0] + releases[1] - released));
    complete_one(3);
    wait_lookups_done(RELEASE_DEADLINE, waited);
    check("same_line_second_write_released", releases[0] + releases[1] - released == 16,
          $sformatf("%0d of 16 released %0d cycles after the second completion",
                    releases[0] + releases[1] - released, waited));
    drain(3000);
    check_answers("same_line");
  endtask

  // Both ports offer lookups on lines with writes in flight in every cycle
  // until the tracker closes them. The case needs both ports to close on the
  // same edge with an offer waiting on each. The writes then complete one at
  // a time, and each port must take its waiting offers again.
  task automatic test_ports_closing();
    logic [39:0] lines[8];
    longint      accepted_at_close[2];
    longint      start_cycle;
    longint      complete_cycle;
    int          completions_to_reopen[2];
    int          waited;
    real         rate_after;

    configure();
    hold_completions(1);
    foreach (lines[i]) begin
      lines[i] = random_line();
      u_sched.push_write(i % 4, lines[i], 4);
    end
    wait_writes_held(8);
    cycles(20);

    monitor_restart();
    edges_restart();
    start_cycle = u_scoreboard.cycle;
    for (int i = 0; i < 64; i++) begin
      u_sched.push_lookup(0, lines[i % 8]);
      u_sched.push_lookup(1, lines[(i + 3) % 8]);
    end
    waited = 0;
    while (!(closed_at[0] >= 0 && closed_at[1] >= 0) && waited < 400) begin
      cycles(1);
      waited++;
    end
    cycles(100);
    for (int p = 0; p < 2; p++) begin
      accepted_at_close[p] = u_sched.accepted[p];
      $display("FIGURE ports_closing_port%0d_closed_after %0d", p,
               closed_at[p] < 0 ? -1 : closed_at[p] - start_cycle);
      $display("FIGURE ports_closing_port%0d_accepted %0d", p, accepted_at_close[p]);
    end
    $display("FIGURE ports_closing_blocked_held %0d", model.blocked_reads());
    $display("FIGURE ports_closing_together %0d", closed_together_waiting);
    $display("FIGURE ports_closing_ready_after_100 %b%b", sch_lk1_ready, sch_lk0_ready);
    check("ports_closing_reached", closed_together_waiting > 0,
          $sformatf("both ports closed on one edge with offers waiting %0d times, port 0 %0s, port 1 %0s",
                    closed_together_waiting, closed_at[0] < 0 ? "never closed" : "closed",
                    closed_at[1] < 0 ? "never closed" : "closed"));

    // writes complete one at a time, 40 cycles apart
    completions_to_reopen[0] = -1;
    completions_to_reopen[1] = -1;
    for (int k = 0; k < 8; k++) begin
      complete_one(k % 4);
      complete_cycle = u_scoreboard.cycle;
      cycles(40);
      for (int p = 0; p < 2; p++)
        if (completions_to_reopen[p] < 0 && u_sched.accepted[p] > accepted_at_close[p])
          completions_to_reopen[p] = k + 1;
    end
    cycles(RELEASE_DEADLINE - 40);
    for (int p = 0; p < 2; p++) begin
      $display("FIGURE ports_closing_port%0d_completions_to_reopen %0d", p, completions_to_reopen[p]);
      check($sformatf("ports_closing_reopen%0d", p), u_sched.accepted[p] > accepted_at_close[p],
            $sformatf("port %0d took %0d lookups once all 8 writes had completed", p,
                      u_sched.accepted[p] - accepted_at_close[p]));
    end

    hold_completions(0);
    wait_lookups_done(4000, waited);
    drain(3000);
    check_answers("ports_closing");
    capacity("after", rate_after);
    check("ports_closing_capacity", rate_after >= min_capacity,
          $sformatf("%0.1f a kcycle, limit %0.1f", rate_after, min_capacity));
  endtask
