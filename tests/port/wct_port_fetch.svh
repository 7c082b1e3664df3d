// Ring FETCH cases of the port bench

  // LIMIT0 is read and fetched, then LIMIT1 is read with a FETCH whose
  // header reaches the node gap ring cycles after the READ header (2 is the
  // word right after the READ's payload). The FETCH must answer busy, or done
  // with LIMIT1's value. The DIMMs stay disabled so that the limits can be
  // written.
  task automatic test_fetch_after_read();
    logic [31:0] data;
    bit          done;

    $display("port case: fetch_after_read passes when no FETCH right behind a READ of LIMIT1 returns done with anything but LIMIT1's value");
    if (gap_first < 2 || gap_last < gap_first) begin
      model.fail($sformatf("FETCH gaps %0d to %0d, the first must be 2 or more", gap_first, gap_last));
      return;
    end
    u_ring.write_reg(REG_LIMIT0, limit0);
    u_ring.write_reg(REG_LIMIT0 + 1, limit1);
    u_ring.read_reg(REG_LIMIT0 + 1, data, done);
    check("fetch_limits", done && data == limit1 && limit0 != limit1,
          $sformatf("LIMIT1 reads %0d (done %b), written %0d, LIMIT0 written %0d", data, done, limit1, limit0));

    for (int gap = gap_first; gap <= gap_last; gap++) begin
      int busy = 0;
      int fresh = 0;
      int stale = 0;
      int other = 0;
      int refused = 0;
      int setup_bad = 0;
      string first_bad = "";
      for (int n = 0; n < repeats; n++) begin
        logic [31:0] read_head;
        logic [31:0] fetch_head;
        logic [31:0] fetch_data;

        // the READ before, fetched in full
        repeat (8) @(posedge ring_clk);
        u_ring.read_reg(REG_LIMIT0, data, done);
        if (!done || data != limit0) setup_bad++;
        repeat (8) @(posedge ring_clk);

        // READ of LIMIT1 and the FETCH behind it
        u_ring.push_frame(u_ring.header(OP_READ, REG_LIMIT0 + 1), $urandom);
        u_ring.push_idle(gap - 2);
        u_ring.push_frame(u_ring.header(OP_FETCH, REG_LIMIT0 + 1), $urandom);
        u_ring.run();
        read_head = u_ring.seen[0].data;
        fetch_head = u_ring.seen[gap].data;
        fetch_data = u_ring.seen[gap + 1].data;
        if (!read_head[19]) refused++;
        else if (fetch_head[18] && !fetch_head[19]) busy++;
        else if (fetch_head[19] && !fetch_head[18] && fetch_data == limit1) fresh++;
        else begin
          if (fetch_head[19] && fetch_data == limit0) stale++;
          else other++;
          if (first_bad == "")
            first_bad = $sformatf("FETCH header %h, payload %h (LIMIT0 %0d, LIMIT1 %0d)", fetch_head, fetch_data,
                                  limit0, limit1);
        end

        // the read of LIMIT1 finishes
        repeat (8) @(posedge ring_clk);
        u_ring.fetch_reg(REG_LIMIT0 + 1, data, done);
        if (!done || data != limit1) setup_bad++;
      end
      $display("FIGURE fetch_gap%0d_busy %0d", gap, busy);
      $display("FIGURE fetch_gap%0d_done_limit1 %0d", gap, fresh);
      $display("FIGURE fetch_gap%0d_done_limit0 %0d", gap, stale);
      $display("FIGURE fetch_gap%0d_other %0d", gap, other);
      check($sformatf("fetch_gap%0d_setup", gap), refused == 0 && setup_bad == 0,
            $sformatf("%0d of %0d READs of LIMIT1 answered busy, %0d fetches of a finished read wrong", refused,
                      repeats, setup_bad));
      check($sformatf("fetch_gap%0d", gap), stale == 0 && other == 0,
            $sformatf("FETCH %0d ring cycles after the READ header of LIMIT1: %0d busy, %0d done with LIMIT1, %0d done with LIMIT0, %0d other of %0d%s",
                      gap, busy, fresh, stale, other, repeats, first_bad == "" ? "" : {", first: ", first_bad}));
    end
    check("fetch_ring_forwarding", u_ring.forward_errors == 0,
          $sformatf("%0d ring words forwarded with the wrong valid", u_ring.forward_errors));
  endtask
