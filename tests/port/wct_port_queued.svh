// Reads queued behind other reads of one bank, cases of the port bench

  // Longest wait from transfer to result among results[from:$] and the
  // lookups still open, over every line
  function automatic int longest_wait(int from, output int count, output string where);
    int worst = -1;
    count = 0;
    where = "none";
    for (int i = from; i < results.size(); i++) begin
      count++;
      if (results[i].answer - results[i].transfer > worst) begin
        worst = results[i].answer - results[i].transfer;
        where = $sformatf("port %0d tag %0d line %h from cycle %0d", results[i].port, results[i].tag,
                          results[i].line, results[i].transfer);
      end
    end
    for (int p = 0; p < 2; p++)
      for (int g = 0; g < 64; g++) begin
        if (!open[p][g]) continue;
        count++;
        if (cycle - open_at[p][g] > worst) begin
          worst = cycle - open_at[p][g];
          where = $sformatf("port %0d tag %0d line %h from cycle %0d, still without a result", p, g,
                            open_line[p][g], open_at[p][g]);
        end
      end
    return worst;
  endfunction

  // Lookups among results[from:$] whose banks include bank
  function automatic int lookups_in_bank(int from, int bank);
    int n = 0;
    for (int i = from; i < results.size(); i++)
      n += int'(bank_of(results[i].line) == bank || other_bank(bank_of(results[i].line)) == bank);
    return n;
  endfunction

  function automatic void report_wait(string name, int from, int bank);
    int    count;
    int    worst;
    string where;
    worst = longest_wait(from, count, where);
    $display("FIGURE %s_lookups %0d", name, count);
    $display("FIGURE %s_bank_lookups %0d", name, lookups_in_bank(from, bank));
    $display("FIGURE %s_worst_wait %0d", name, worst);
    $display("FIGURE %s_wait_bound %0d", name, wait_bound);
    check({name, "_reached"}, lookups_in_bank(from, bank) > 0,
          $sformatf("%0d of %0d lookups read bank %0d", lookups_in_bank(from, bank), count, bank));
    check({name, "_wait"}, worst >= 0 && worst <= wait_bound,
          $sformatf("longest wait from transfer to result %0d cycles (%s) over %0d lookups, bound %0d",
                    worst, where, count, wait_bound));
  endfunction

  // Input A. Writes of the hot line are in flight and blocked reads of it
  // are held. One copy then completes every completion_gap cycles, and each
  // completion wakes every held read, whose re-lookups keep both banks of
  // the line busy. Meanwhile the two ports take turns offering a fresh line
  // of the same two banks every lookup_every cycles.
  task automatic test_queued_relookup();
    int start;
    int waited;
    int initial_blocks;
    bit running = 1;

    $display("port case: queued_relookup passes when every lookup has its result within %0d cycles of its transfer and every blocked read is released once after the last copy",
             wait_bound);
    hot_line = line_in_bank(bank_a);
    copies_left = writes;
    configure();
    hold_completions(1);
    for (int i = 0; i < writes; i++) u_sched.push_write(i % 4, hot_line, 4);
    cycles(300);
    wait_writes_held(writes);

    start = results.size();
    for (int i = 0; i < blocked; i++) u_sched.push_lookup_tag(i % 2, hot_line, i / 2);
    cycles(200);
    initial_blocks = blocks[0] + blocks[1];
    check("queued_relookup_blocked", initial_blocks == blocked,
          $sformatf("%0d of %0d reads of %h (banks %0d and %0d) answered block with %0d writes in flight",
                    initial_blocks, blocked, hot_line, bank_a, other_bank(bank_a), writes));

    fork
      begin
        for (int k = 0; k < writes; k++) begin
          complete_random();
          cycles(completion_gap);
        end
        running = 0;
      end
      begin
        int c = 0;
        int n = 0;
        while (running) begin
          if (c % lookup_every == 0) u_sched.push_lookup(n++ % 2, line_in_bank(bank_a));
          cycles(1);
          c++;
        end
      end
    join
    wait_results(3000, waited);
    wait_released(RELEASE_DEADLINE, waited);

    report_wait("queued_relookup", start, bank_a);
    $display("FIGURE queued_relookup_release_after_last %0d", release_after_last());
    check("queued_relookup_held", early_releases == 0 && held_reads() == 0,
          $sformatf("%0d reads released before the last copy completed%s, %0d still held",
                    early_releases, first_early == "" ? "" : {", first at ", first_early}, held_reads()));
    drain("queued_relookup");
  endtask

  // Input B. A write is offered in every cycle, each to a fresh line that
  // has bank_a as one of its two banks, so every insert takes that bank.
  // Completions come completion_min to completion_max cycles after the
  // command. The two ports take turns offering a fresh line of bank_a every
  // lookup_every cycles.
  task automatic test_queued_insert();
    int start;
    int waited;
    int partner = -1;
    int written = 0;

    $display("port case: queued_insert passes when every lookup has its result within %0d cycles of its transfer",
             wait_bound);
    configure();
    for (int d = 0; d < 4; d++) begin
      u_dimm.latency_min[d] = completion_min * model.tcore;
      u_dimm.latency_max[d] = completion_max * model.tcore;
    end

    // choice-0 bank whose choice 1 is bank_a
    for (int b = 0; b < HAZARD_BANKS; b++)
      if (other_bank(b) == bank_a) partner = b;

    start = results.size();
    for (int c = 0; c < pattern_cycles; c++) begin
      if (u_sched.write_queue.size() == 0) begin
        logic [39:0] line;
        do line = line_in_bank($urandom_range(0, 1) ? bank_a : partner);
        while (model.line_held(line));
        u_sched.push_write($urandom_range(0, 3), line, $urandom_range(0, 31));
        written++;
      end
      if (c % lookup_every == 0) u_sched.push_lookup((c / lookup_every) % 2, line_in_bank(bank_a));
      cycles(1);
    end
    wait_results(3000, waited);

    $display("FIGURE queued_insert_writes %0d", written);
    $display("FIGURE queued_insert_partner_bank %0d", partner);
    check("queued_insert_writes", u_sched.write_accepted >= pattern_cycles / 2,
          $sformatf("%0d writes transferred in %0d cycles", u_sched.write_accepted, pattern_cycles));
    report_wait("queued_insert", start, bank_a);
    drain("queued_insert");
  endtask

  // Input C. No writes. Both ports offer a fresh line of the pair bank_a
  // and its partner in every cycle.
  task automatic test_queued_pair();
    int start;
    int waited;

    $display("port case: queued_pair passes when every lookup has its result within %0d cycles of its transfer",
             wait_bound);
    configure();
    start = results.size();
    for (int c = 0; c < pattern_cycles; c++) begin
      for (int p = 0; p < 2; p++)
        if (u_sched.backlog(p) < 2) u_sched.push_lookup(p, line_in_bank(bank_a));
      cycles(1);
    end
    wait_results(3000, waited);

    report_wait("queued_pair", start, bank_a);
    drain("queued_pair");
  endtask

  // Input D. Port 0 offers a fresh line in every cycle, of bank_a except
  // in the side cycles. Port 1 offers burst lines of bank_a from cycle
  // meet_at. From eight cycles later it offers a line of bank_a in every
  // eighth cycle and, four cycles after each, a line of bank_b, and those
  // are the side cycles, in which port 0 offers bank_b too. Only the side
  // cycles leave bank_a free of slot reads. The waiting reads of bank_b
  // share a path group with those of bank_a and move its round-robin
  // pointer, so a free cycle can go to a later read of bank_a while the
  // oldest one waits, and each such path read clears the bank's count.
  task automatic test_queued_overtake();
    int start;
    int waited;

    $display("port case: queued_overtake passes when every lookup has its result within %0d cycles of its transfer",
             wait_bound);
    configure();
    start = results.size();
    for (int c = 0; c < pattern_cycles; c++) begin
      int phase = (c - meet_at) % 8;
      bit side = c >= meet_at + 8 && phase == 4;
      bit port1_turn = (c >= meet_at && c < meet_at + burst) || (c >= meet_at + 8 && phase inside {0, 4});

      if (u_sched.backlog(0) < 2) u_sched.push_lookup(0, line_in_bank(side ? bank_b : bank_a));
      if (port1_turn && u_sched.backlog(1) < 2) u_sched.push_lookup(1, line_in_bank(side ? bank_b : bank_a));
      cycles(1);
    end
    wait_results(3000, waited);

    report_wait("queued_overtake", start, bank_a);
    drain("queued_overtake");
  endtask

  // Input E. For burst cycles from meet_at both ports offer a fresh line of
  // bank_a, so every port-1 read of that stretch loses both banks to port 0
  // and waits for the spare paths. Port 0 then falls silent and port 1
  // offers a fresh line of bank_b in every cycle until pattern_cycles. The
  // prompt answers of bank_b take port 1 ahead of the late answers of
  // bank_a, which leave one at a time through the port's sixteen-cycle drop.
  task automatic test_queued_late();
    int start;
    int waited;

    $display("port case: queued_late passes when every lookup has its result within %0d cycles of its transfer",
             wait_bound);
    configure();
    start = results.size();
    for (int c = 0; c < pattern_cycles; c++) begin
      bit crowd = c >= meet_at && c < meet_at + burst;

      if (crowd && u_sched.backlog(0) < 2) u_sched.push_lookup(0, line_in_bank(bank_a));
      if (c >= meet_at && u_sched.backlog(1) < 2) u_sched.push_lookup(1, line_in_bank(crowd ? bank_a : bank_b));
      cycles(1);
    end
    wait_results(3000, waited);

    report_wait("queued_late", start, bank_a);
    drain("queued_late");
  endtask
