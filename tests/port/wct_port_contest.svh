// Writes against lookups of one bank pair, a case of the port bench

  typedef struct {
    int          dimm;
    logic [39:0] line;
    int          group;
  } waiting_write_t;

  // Fresh line whose two banks are bank and its partner. At eight banks
  // either of the two can be choice 0, at six only bank can.
  function automatic logic [39:0] line_in_pair(int bank);
    if (other_bank(other_bank(bank)) == bank && $urandom_range(0, 1) == 1) return line_in_bank(other_bank(bank));
    return line_in_bank(bank);
  endfunction

  // Port p leaves out one cycle in every skip_every, port 1 half a round
  // after port 0, and offers in every cycle when skip_every is 0
  function automatic bit lookup_turn(int p, int c);
    return skip_every == 0 || (c + p * (skip_every / 2)) % skip_every != skip_every - 1;
  endfunction

  // Writes and lookups all go to lines of bank_a and its partner.
  // Whenever fewer than three writes wait at the scheduler one more is
  // added, on a random DIMM and group, and the oldest waiting write whose
  // DIMM has its ready bit high is offered. Completions come
  // completion_min to completion_max cycles after the command. Each lookup
  // port offers a fresh line whenever it has nothing on it, in every cycle
  // or, with skip_every, in all but one cycle of every skip_every. The
  // lookups must not hold all four write readies low for more than
  // max_closed cycles in a row, and the port must grant at least
  // min_grants writes in the pattern_cycles of the stretch.
  task automatic test_write_contest();
    waiting_write_t queue[$];
    int     start;
    int     waited;
    int     written = 0;
    int     grants = 0;
    int     closed = 0;
    int     longest_closed = 0;
    longint closed_from = -1;
    longint longest_from = -1;
    longint accepted_before;
    longint lookups_before;

    $display("port case: write_contest passes when the write port grants at least %0d writes in %0d cycles, keeps its readies low for at most %0d cycles in a row, and every lookup has its result within %0d cycles of its transfer",
             min_grants, pattern_cycles, max_closed, wait_bound);
    configure();
    for (int d = 0; d < 4; d++) begin
      u_dimm.latency_min[d] = completion_min * model.tcore;
      u_dimm.latency_max[d] = completion_max * model.tcore;
    end

    start = results.size();
    accepted_before = u_sched.write_accepted;
    lookups_before = u_sched.accepted[0] + u_sched.accepted[1];

    // The work of each cycle is done a quarter period after the edge, once
    // the readies and the models' transfers of that edge have settled. The
    // readies come from flops, so those seen here are the ones that the
    // next edge takes, and an offer made here reaches the port at the
    // falling edge.
    for (int c = 0; c < pattern_cycles; c++) begin
      @(posedge core_clk);
      #(model.tcore / 4.0);

      // Lookups
      for (int p = 0; p < 2; p++)
        if (u_sched.backlog(p) == 0 && lookup_turn(p, c)) u_sched.push_lookup(p, line_in_pair(bank_a));

      // Writes
      if (queue.size() + int'(!u_sched.writes_idle()) < 3) begin
        waiting_write_t w;
        do w.line = line_in_pair(bank_a);
        while (model.line_held(w.line));
        w.dimm = $urandom_range(0, 3);
        w.group = $urandom_range(0, 31);
        queue.push_back(w);
        written++;
      end
      if (u_sched.writes_idle()) begin
        int pick = -1;
        for (int i = 0; i < queue.size() && pick < 0; i++)
          if (sch_wr_ready[queue[i].dimm]) pick = i;
        if (pick >= 0) begin
          u_sched.push_write(queue[pick].dimm, queue[pick].line, queue[pick].group);
          queue.delete(pick);
        end
      end

      // Readies and grant of the next edge
      if (sch_wr_ready == 4'b0) begin
        if (closed == 0) closed_from = cycle + 1;
        closed++;
        if (closed > longest_closed) begin
          longest_closed = closed;
          longest_from = closed_from;
        end
      end else begin
        closed = 0;
      end
      grants += int'(sch_grant_valid && sch_grant_ready);
    end
    wait_results(3000, waited);
    wait_released(RELEASE_DEADLINE, waited);

    $display("FIGURE write_contest_writes_added %0d", written);
    $display("FIGURE write_contest_writes_transferred %0d", u_sched.write_accepted - accepted_before);
    $display("FIGURE write_contest_lookups_transferred %0d",
             u_sched.accepted[0] + u_sched.accepted[1] - lookups_before);
    $display("FIGURE write_contest_grants %0d", grants);
    $display("FIGURE write_contest_longest_closed %0d", longest_closed);
    $display("FIGURE write_contest_longest_closed_from %0d", longest_from);

    // A missing figure in the case file fails the check
    check("write_contest_grants", min_grants >= 0 && grants >= min_grants,
          min_grants < 0 ? "no min_grants in the case file" :
          $sformatf("%0d grants in %0d cycles, at least %0d needed", grants, pattern_cycles, min_grants));
    check("write_contest_closed", max_closed >= 0 && longest_closed <= max_closed,
          max_closed < 0 ? "no max_closed in the case file" :
          $sformatf("all four write readies low for at most %0d cycles in a row (longest from edge %0d), limit %0d",
                    longest_closed, longest_from, max_closed));
    report_wait("write_contest", start, bank_a);
    drain("write_contest");
  endtask
