// Hot-line cases of the port bench

  // The scheduler writes one line copies times, DIMM i mod 4 for the i-th
  // write, with the DIMMs holding every completion. Four reads of the line
  // are blocked, then the copies complete one at a time in random order.
  // Every probe_every completions, and with one copy left, a further read of
  // the line must be answered block. No read may be released before the
  // last copy has completed. With fill_sets, four writes of other lines
  // that stay in flight first fill both sets of the line, so that every copy
  // goes to the overflow CAM.
  task automatic test_hot_line();
    int    fillers = fill_sets ? 4 : 0;
    int    set0 = $urandom_range(0, 127);
    int    set1 = $urandom_range(0, 127);
    int    granted = copies + fillers < 1024 ? copies + fillers : 1024;
    int    initial_blocks = 0;
    int    probes = 0;
    int    probes_clear = 0;
    string first_clear = "";
    int    tags[2][$];
    int    done = 0;
    int    waited;
    int    released = 0;
    int    repeated = 0;
    bit    block;

    $display("port case: hot_line passes when every read of the line is answered block and released once, after its last copy completes");
    hot_line = line_in(bank_a, set0, set1);
    copies_left = copies;
    configure();
    hold_completions(1);

    // other lines of the same two sets
    for (int i = 0; i < fillers; i++) begin
      u_sched.push_write(i, line_in(bank_a, set0, set1), 5);
      wait_writes_held(i + 1);
    end

    for (int i = 0; i < copies; i++) u_sched.push_write(i % 4, hot_line, 4);
    wait_writes_held(granted);
    cycles(40);
    $display("FIGURE hot_line_copies %0d", copies);
    $display("FIGURE hot_line_fillers %0d", fillers);
    $display("FIGURE hot_line_granted %0d", held_writes());
    $display("FIGURE hot_line_queued %0d", model.queued_total);
    check("hot_line_setup", held_writes() == granted && model.queued_total == copies + fillers - granted,
          $sformatf("%0d of %0d writes of %h and %0d of other lines in its sets granted and held, %0d waiting in the DIMM queues",
                    held_writes() - fillers, copies, hot_line, fillers, model.queued_total));

    // four reads on both ports
    for (int i = 0; i < 4; i++) begin
      lookup_answer(i % 2, hot_line, i, block);
      tags[i % 2].push_back(i);
      if (block) initial_blocks++;
    end
    check("hot_line_blocked", initial_blocks == 4,
          $sformatf("%0d of 4 reads answered block with %0d copies in flight", initial_blocks, copies_left));

    // completions, with a probe every probe_every and one with a copy left
    while (done < copies) begin
      waited = 0;
      while (hot_held() == 0 && waited < 400) begin
        cycles(1);
        waited++;
      end
      complete_random();
      done++;
      cycles(completion_gap);
      if (done < copies && (done % probe_every == 0 || done == copies - 1)) begin
        int p = probes % 2;
        int tag = 8 + probes / 2;
        cycles(PIPE_CYCLES);
        lookup_answer(p, hot_line, tag, block);
        tags[p].push_back(tag);
        probes++;
        if (!block) begin
          probes_clear++;
          if (first_clear == "")
            first_clear = $sformatf("after %0d completions, %0d copies in flight", done, copies_left);
        end
      end
    end
    wait_released(RELEASE_DEADLINE, waited);

    for (int p = 0; p < 2; p++)
      foreach (tags[p][i]) begin
        int tag = tags[p][i];
        if (answer_block[p][tag] && release_count[p][tag] > 0) released++;
        if (release_count[p][tag] > 1) repeated++;
      end
    $display("FIGURE hot_line_probes %0d", probes);
    $display("FIGURE hot_line_probes_clear %0d", probes_clear);
    $display("FIGURE hot_line_early_releases %0d", early_releases);
    $display("FIGURE hot_line_release_after_last %0d", release_after_last());
    check("hot_line_held", early_releases == 0,
          $sformatf("%0d reads of the line released before its last copy completed%s", early_releases,
                    first_early == "" ? "" : {", first at ", first_early}));
    check("hot_line_probes", probes_clear == 0,
          $sformatf("%0d of %0d later reads of the line answered clear%s", probes_clear, probes,
                    first_clear == "" ? "" : {", first ", first_clear}));
    check("hot_line_released", repeated == 0 && held_reads() == 0,
          $sformatf("%0d of %0d blocked reads released, %0d more than once, %0d still held",
                    released, initial_blocks + probes - probes_clear, repeated, held_reads()));
    drain("hot_line");
  endtask
