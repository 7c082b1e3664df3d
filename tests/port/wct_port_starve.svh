// Starved bank reads, cases of the port bench

  function automatic bit shares_banks(logic [39:0] line, logic [39:0] other);
    int first = bank_of(line);
    int second = bank_of(other);
    return first == second || first == other_bank(second) || other_bank(first) == second ||
           other_bank(first) == other_bank(second);
  endfunction

  // Longest wait from transfer to result among results[from:$] and the
  // lookups still open, selected by port (-1 for both) and by whether they
  // share a bank with the hot line (-1 for either)
  function automatic int worst_wait(int from, int port, int sharing, output int count, output string where);
    int worst = -1;
    count = 0;
    where = "none";
    for (int i = from; i < results.size(); i++) begin
      result_t r = results[i];
      if (port >= 0 && r.port != port) continue;
      if (sharing >= 0 && shares_banks(r.line, hot_line) != sharing) continue;
      if (r.line == hot_line) continue;
      count++;
      if (r.answer - r.transfer > worst) begin
        worst = r.answer - r.transfer;
        where = $sformatf("port %0d tag %0d line %h from cycle %0d", r.port, r.tag, r.line, r.transfer);
      end
    end
    for (int p = 0; p < 2; p++)
      for (int g = 0; g < 64; g++) begin
        if (!open[p][g] || (port >= 0 && p != port)) continue;
        if (sharing >= 0 && shares_banks(open_line[p][g], hot_line) != sharing) continue;
        count++;
        if (cycle - open_at[p][g] > worst) begin
          worst = cycle - open_at[p][g];
          where = $sformatf("port %0d tag %0d line %h from cycle %0d, still without a result", p, g,
                            open_line[p][g], open_at[p][g]);
        end
      end
    return worst;
  endfunction

  // Input A, the lookup of port 1 that meets a port-0 lookup on its banks
  logic [39:0] meet_line = '0;
  bit          meet_armed = 0;
  longint      meet_cycle = -1;
  bit          meet_shared = 0;
  longint      port0_cycle = -1;
  logic [39:0] port0_line = '0;

  function automatic void meet_watch(int p, logic [39:0] line);
    if (p == 0) begin
      port0_cycle = cycle;
      port0_line = line;
    end else if (meet_armed && meet_cycle < 0 && line == meet_line) begin
      meet_cycle = cycle;
      meet_shared = port0_cycle == cycle && shares_banks(port0_line, line);
    end
  endfunction

  // Input A. Port 0 offers a fresh line of bank_a in every cycle, port 1 a
  // fresh line of bank_b in every third cycle, and at cycle meet_at (a
  // multiple of three) a line of bank_a instead, on the same edge as port 0.
  // With no write in flight every lookup is answered clear, and each must be
  // answered within wait_bound cycles although port 0 keeps up its pattern.
  // The lookups of bank_b meet no conflict and keep the six-cycle bound.
  task automatic test_starve_slot();
    int    start;
    int    waited;
    int    count;
    int    worst;
    int    port0_worst;
    int    port1_worst;
    int    meet_wait;
    string where;
    string unused;

    $display("port case: starve_slot passes when every lookup has its result within %0d cycles of its transfer", wait_bound);
    configure();

    // hot_line only marks the banks of port 0 here
    hot_line = line_in_bank(bank_a);
    meet_line = line_in_bank(bank_a);
    meet_armed = 1;
    start = results.size();

    for (int c = 0; c < pattern_cycles; c++) begin
      if (u_sched.backlog(0) < 2) u_sched.push_lookup(0, line_in_bank(bank_a));
      if (c % 3 == 0) u_sched.push_lookup(1, c == meet_at ? meet_line : line_in_bank(bank_b));
      cycles(1);
    end
    wait_results(3000, waited);
    meet_wait = -1;
    foreach (results[i])
      if (results[i].port == 1 && results[i].line == meet_line) meet_wait = results[i].answer - results[i].transfer;

    worst = worst_wait(start, -1, -1, count, where);
    port0_worst = worst_wait(start, 0, -1, count, unused);
    port1_worst = worst_wait(start, 1, 0, count, unused);
    $display("FIGURE starve_slot_lookups %0d", results.size() - start);
    $display("FIGURE starve_slot_meet_cycle %0d", meet_cycle);
    $display("FIGURE starve_slot_meet_wait %0d", meet_wait);
    $display("FIGURE starve_slot_port0_worst_wait %0d", port0_worst);
    $display("FIGURE starve_slot_port1_other_worst_wait %0d", port1_worst);
    $display("FIGURE starve_slot_worst_wait %0d", worst);
    $display("FIGURE starve_slot_wait_bound %0d", wait_bound);
    check("starve_slot_met", meet_cycle >= 0 && meet_shared,
          meet_cycle < 0 ? "the lookup of port 1 on the banks of port 0 never transferred" :
          $sformatf("the lookup of port 1 on banks %0d and %0d transferred at cycle %0d %s", bank_a,
                    other_bank(bank_a), meet_cycle,
                    meet_shared ? "with a port-0 lookup on the same banks" : "without a port-0 lookup on its banks"));
    check("starve_slot_wait", worst >= 0 && worst <= wait_bound,
          $sformatf("longest wait %0d cycles (%s), the meeting lookup %0d cycles, with port 0 kept busy for %0d cycles, bound %0d",
                    worst, where, meet_wait, pattern_cycles, wait_bound));

    // port 1 on its own banks meets no conflict
    check("starve_slot_prompt", port1_worst <= LOOKUP_LATENCY,
          $sformatf("lookups of port 1 on banks %0d and %0d answered in at most %0d cycles, limit %0d", bank_b,
                    other_bank(bank_b), port1_worst, LOOKUP_LATENCY));
    drain("starve_slot");
  endtask

  // Input B. Writes of the hot line are in flight and blocked reads of it
  // are held. One copy then completes every completion_gap cycles, and each
  // completion wakes every held read. Meanwhile port 1 offers lookups of
  // lines of bank_b, one at a time, and port 0 a lookup of a line of
  // bank_other every other_every cycles. Every lookup must be answered
  // within wait_bound cycles, and those of bank_other within six.
  task automatic test_starve_relookup();
    int    initial_blocks;
    int    start;
    int    waited;
    int    shared_count;
    int    other_count;
    int    shared_worst;
    int    other_worst;
    string shared_where;
    string other_where;
    bit    running = 1;

    $display("port case: starve_relookup passes when every lookup has its result within %0d cycles of its transfer and every blocked read is released once after the last copy",
             wait_bound);
    hot_line = line_in_bank(bank_a);
    copies_left = writes;
    configure();
    hold_completions(1);
    for (int i = 0; i < writes; i++) u_sched.push_write(i % 4, hot_line, 4);
    wait_writes_held(writes);
    cycles(40);

    for (int i = 0; i < blocked; i++) u_sched.push_lookup_tag(i % 2, hot_line, i / 2);
    wait_results(400, waited);
    initial_blocks = blocks[0] + blocks[1];
    check("starve_relookup_blocked", initial_blocks == blocked,
          $sformatf("%0d of %0d reads of %h (banks %0d and %0d) answered block with %0d writes in flight",
                    initial_blocks, blocked, hot_line, bank_a, other_bank(bank_a), writes));

    start = results.size();
    fork
      begin
        for (int k = 0; k < writes; k++) begin
          complete_random();
          cycles(completion_gap);
        end
        running = 0;
      end
      begin
        int n = 0;
        while (running) begin
          int tag = 40 + n % 20;
          int seen = answer_count[1][tag];
          u_sched.push_lookup_tag(1, line_in_bank(bank_b), tag);
          while (running && answer_count[1][tag] == seen) cycles(1);
          cycles(2);
          n++;
        end
      end
      begin
        int c = 0;
        while (running) begin
          if (c % other_every == 0) u_sched.push_lookup(0, line_in_bank(bank_other));
          cycles(1);
          c++;
        end
      end
    join
    wait_results(3000, waited);
    wait_released(RELEASE_DEADLINE, waited);

    shared_worst = worst_wait(start, -1, 1, shared_count, shared_where);
    other_worst = worst_wait(start, -1, 0, other_count, other_where);
    $display("FIGURE starve_relookup_shared_lookups %0d", shared_count);
    $display("FIGURE starve_relookup_shared_worst_wait %0d", shared_worst);
    $display("FIGURE starve_relookup_other_lookups %0d", other_count);
    $display("FIGURE starve_relookup_other_worst_wait %0d", other_worst);
    $display("FIGURE starve_relookup_worst_wait %0d", shared_worst > other_worst ? shared_worst : other_worst);
    $display("FIGURE starve_relookup_wait_bound %0d", wait_bound);
    $display("FIGURE starve_relookup_release_after_last %0d", release_after_last());
    check("starve_relookup_reached", shared_count > 0 && other_count > 0,
          $sformatf("%0d lookups sharing a bank with the line, %0d in other banks", shared_count, other_count));
    check("starve_relookup_wait", shared_worst <= wait_bound && other_worst <= wait_bound,
          $sformatf("longest wait %0d cycles sharing a bank with the line (%s), %0d in other banks (%s), bound %0d",
                    shared_worst, shared_where, other_worst, other_where, wait_bound));
    check("starve_relookup_prompt", other_worst <= LOOKUP_LATENCY,
          $sformatf("lookups on banks %0d and %0d answered in at most %0d cycles, limit %0d", bank_other,
                    other_bank(bank_other), other_worst, LOOKUP_LATENCY));
    check("starve_relookup_held", early_releases == 0 && held_reads() == 0,
          $sformatf("%0d reads released before the last copy completed%s, %0d still held",
                    early_releases, first_early == "" ? "" : {", first at ", first_early}, held_reads()));
    drain("starve_relookup");
  endtask

  // Edges from the transfer of a lookup whose read loses its bank to slot
  // reads until the port shows both lookup readies low. The read waits from
  // the second edge (port register, then the slot read it loses), and the
  // bank count steps at edges 3 to 17, so bank_starved is high in the
  // sixteenth waiting cycle. lk0_room and lk1_room fall at edge 18 and the
  // ready flops at edge 19, so edge 20 is the first to take them low. The
  // interface gives no figure for this, so the count is the RTL's.
  localparam int GUARD_DELAY = 20;

  // Ready seen low after a transfer
  bit     guard_watch = 0;
  longint ready_low_at[2] = '{-1, -1};

  // A ready read at the falling edge is the value that the next rising edge
  // takes, so it counts for the edge after the present cycle. Sampling here
  // avoids racing the rising-edge block that advances the cycle count.
  always @(negedge core_clk)
    if (core_rst_n && guard_watch && meet_cycle >= 0) begin
      if (!sch_lk0_ready && ready_low_at[0] < 0) ready_low_at[0] = cycle + 1;
      if (!sch_lk1_ready && ready_low_at[1] < 0) ready_low_at[1] = cycle + 1;
    end

  // Bank whose partner is the given bank
  function automatic int bank_behind(int bank);
    for (int b = 0; b < HAZARD_BANKS; b++)
      if (other_bank(b) == bank) return b;
    return -1;
  endfunction

  // Input C. For each hazard bank in turn and repeats times, port 0 offers
  // in every cycle a fresh line whose choice-1 bank is that bank, and after
  // meet_at cycles port 1 offers one line whose choice-0 bank it is, on the
  // same edge as port 0. Port 0 goes on until that lookup has its result,
  // and both ports then stay idle for quiet_cycles, long enough for the
  // guard to let go. The read of port 1 loses the bank to a slot read of
  // port 0 in every cycle, so only the bank guard lets it through, and a
  // fall within the first sixteen cycles would come from something else.
  // With six banks the two lookups share that bank alone and the other
  // read of port 1 goes out from its slot. With eight they share both
  // banks, and since a bank and its partner are always taken together
  // their counts run in step, so the readies fall if either guard works.
  task automatic test_starve_repeat();
    int    start;
    int    waited;
    int    fired = 0;
    int    answered = 0;
    int    worst = -1;
    int    firing = 0;

    $display("port case: starve_repeat passes when, %0d times on each bank, both lookup readies fall at most %0d cycles after the transfer of a lookup whose read waits for that bank, and that lookup has its result within %0d cycles",
             repeats, GUARD_DELAY, wait_bound);
    configure();
    start = results.size();

    for (int bank = 0; bank < HAZARD_BANKS; bank++) begin
      int busy_bank = bank_behind(bank);

      for (int n = 0; n < repeats; n++) begin
        int    tag = firing % 64;
        int    seen = answer_count[1][tag];
        int    delay[2];
        int    wait_cycles = -1;
        bit    block = 0;
        bit    fell;
        string label = $sformatf("bank %0d firing %0d", bank, n + 1);

        // Stream of port 0
        meet_line = line_in_bank(bank);
        meet_cycle = -1;
        meet_armed = 1;
        ready_low_at = '{-1, -1};
        guard_watch = 1;
        for (int c = 0; c < meet_at; c++) begin
          if (u_sched.backlog(0) < 2) u_sched.push_lookup(0, line_in_bank(busy_bank));
          cycles(1);
        end

        // Waiting lookup
        u_sched.push_lookup_tag(1, meet_line, tag);
        waited = 0;
        while (answer_count[1][tag] == seen && waited < RESPONSE_DEADLINE) begin
          if (u_sched.backlog(0) < 2) u_sched.push_lookup(0, line_in_bank(busy_bank));
          cycles(1);
          waited++;
        end
        meet_armed = 0;
        guard_watch = 0;

        // Quiet gap
        wait_results(400, waited);
        cycles(quiet_cycles);

        foreach (results[i])
          if (i >= start && results[i].port == 1 && results[i].line == meet_line) begin
            wait_cycles = results[i].answer - results[i].transfer;
            block = results[i].block;
          end
        for (int p = 0; p < 2; p++)
          delay[p] = meet_cycle < 0 || ready_low_at[p] < 0 ? -1 : int'(ready_low_at[p] - meet_cycle);
        fell = delay[0] > 16 && delay[0] <= GUARD_DELAY && delay[1] > 16 && delay[1] <= GUARD_DELAY;

        $display("FIGURE starve_repeat_bank%0d_firing%0d_lk0_fall %0d", bank, n + 1, delay[0]);
        $display("FIGURE starve_repeat_bank%0d_firing%0d_lk1_fall %0d", bank, n + 1, delay[1]);
        $display("FIGURE starve_repeat_bank%0d_firing%0d_wait %0d", bank, n + 1, wait_cycles);
        check("starve_repeat_met", meet_cycle >= 0 && meet_shared,
              meet_cycle < 0 ? $sformatf("%s: the lookup of port 1 never transferred", label) :
              $sformatf("%s: the lookup of port 1 on banks %0d and %0d transferred at cycle %0d %s", label, bank,
                        other_bank(bank), meet_cycle,
                        meet_shared ? "with a port-0 lookup on the same bank" : "without a port-0 lookup on its bank"));
        check("starve_repeat_fall", fell,
              $sformatf("%s: sch_lk0_ready low %0d and sch_lk1_ready low %0d cycles after the transfer (-1 never), within 17 to %0d",
                        label, delay[0], delay[1], GUARD_DELAY));
        check("starve_repeat_result", wait_cycles >= 0 && wait_cycles <= wait_bound && !block,
              $sformatf("%s: result %s %0d cycles after the transfer (-1 none), bound %0d", label,
                        block ? "block" : "clear", wait_cycles, wait_bound));

        if (fell) fired++;
        if (wait_cycles >= 0) answered++;
        if (wait_cycles > worst) worst = wait_cycles;
        firing++;
      end
    end

    $display("FIGURE starve_repeat_firings %0d", firing);
    $display("FIGURE starve_repeat_on_time %0d", fired);
    $display("FIGURE starve_repeat_answered %0d", answered);
    $display("FIGURE starve_repeat_worst_wait %0d", worst);
    $display("FIGURE starve_repeat_guard_delay %0d", GUARD_DELAY);
    check("starve_repeat_count", repeats >= 2 && firing == HAZARD_BANKS * repeats,
          $sformatf("%0d lookups waited, %0d on each of %0d banks", firing, repeats, HAZARD_BANKS));
    drain("starve_repeat");
  endtask
