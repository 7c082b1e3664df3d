// Scheduler model whose offers stay on the port until they transfer
module wct_lookup_sched
  import wct_ref_model_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  output logic        sch_wr_valid,
  input  logic [3:0]  sch_wr_ready,
  output logic [39:0] sch_wr_addr,
  output logic [1:0]  sch_wr_dimm,
  output logic [4:0]  sch_wr_group,
  output logic        sch_grant_ready,
  output logic        sch_lk0_valid,
  input  logic        sch_lk0_ready,
  output logic [39:0] sch_lk0_addr,
  output logic [5:0]  sch_lk0_tag,
  output logic        sch_lk1_valid,
  input  logic        sch_lk1_ready,
  output logic [39:0] sch_lk1_addr,
  output logic [5:0]  sch_lk1_tag,
  output logic        sch_fl_valid,
  input  logic [3:0]  sch_fl_ready,
  output logic [1:0]  sch_fl_dimm,
  output logic [4:0]  sch_fl_group,
  output logic        sch_fl_persist,
  output logic        sch_fl_done_ready
);

  typedef struct {
    int          dimm;
    logic [39:0] addr;
    int          group;
  } write_t;

  // traffic settings, percentages a cycle
  bit write_on = 0;
  int lookup_percent[2] = '{0, 0};
  int hit_percent = 0;

  // Lookup requests of each port in arrival order. A random arrival only
  // raises the count, and its line and tag are drawn when it reaches the
  // port, after the offer before it has transferred.
  int          random_pending[2] = '{0, 0};
  logic [39:0] directed[2][$];
  int          directed_tag[2][$];
  bit          offering[2] = '{0, 0};
  logic [39:0] offer_addr[2];
  int          offer_tag[2];

  // counters, read by the top in snapshots
  longint offered[2] = '{0, 0};
  longint accepted[2] = '{0, 0};
  longint waiting[2] = '{0, 0};
  longint tag_stalls[2] = '{0, 0};
  int     backlog_peak[2] = '{0, 0};
  longint write_offered = 0;
  longint write_accepted = 0;
  longint write_waiting = 0;

  // write offer
  write_t write_queue[$];
  bit     write_holding = 0;
  write_t write_offer;

  logic [39:0] recent_lines[256];
  int          recent_count = 0;

  initial begin
    sch_wr_valid = 1'b0;
    sch_wr_addr = '0;
    sch_wr_dimm = '0;
    sch_wr_group = '0;
    sch_grant_ready = 1'b1;
    sch_lk0_valid = 1'b0;
    sch_lk0_addr = '0;
    sch_lk0_tag = '0;
    sch_lk1_valid = 1'b0;
    sch_lk1_addr = '0;
    sch_lk1_tag = '0;
    sch_fl_valid = 1'b0;
    sch_fl_dimm = '0;
    sch_fl_group = '0;
    sch_fl_persist = 1'b0;
    sch_fl_done_ready = 1'b1;
  end

  function automatic logic [39:0] random_line();
    return {$urandom, $urandom} & 40'hFF_FFFF_FFFF;
  endfunction

  function automatic int backlog(int p);
    return random_pending[p] + directed[p].size() + int'(offering[p]);
  endfunction

  function automatic bit lookups_idle();
    return backlog(0) == 0 && backlog(1) == 0;
  endfunction

  function automatic bit writes_idle();
    return write_queue.size() == 0 && !write_holding;
  endfunction

  function automatic void push_lookup(int p, logic [39:0] addr);
    push_lookup_tag(p, addr, -1);
  endfunction

  // A tag of -1 is drawn among the free ones when the offer reaches the port
  function automatic void push_lookup_tag(int p, logic [39:0] addr, int tag);
    directed[p].push_back(addr);
    directed_tag[p].push_back(tag);
    offered[p]++;
  endfunction

  // Flip both lookup valids and put them back, within the current cycle
  function automatic void flip_valid(int p);
    if (p == 0) sch_lk0_valid = !sch_lk0_valid;
    else sch_lk1_valid = !sch_lk1_valid;
  endfunction

  function automatic void push_write(int dimm, logic [39:0] addr, int group);
    write_t w;
    w.dimm = dimm;
    w.addr = addr;
    w.group = group;
    write_queue.push_back(w);
  endfunction

  // New arrivals stop, and offers already on the ports stay until they transfer
  function automatic void stop_random();
    write_on = 0;
    lookup_percent[0] = 0;
    lookup_percent[1] = 0;
  endfunction

  // Reads are kept by the tracker until released, so a tag is free only
  // when the model holds no lookup under it.
  function automatic int pick_tag(int p);
    int tag;
    for (int tries = 0; tries < 8; tries++) begin
      tag = $urandom_range(0, 63);
      if (model.tag_free(p, tag)) return tag;
    end
    for (tag = 0; tag < 64; tag++)
      if (model.tag_free(p, tag)) return tag;
    return -1;
  endfunction

  function automatic logic [39:0] pick_lookup_line();
    if (recent_count > 0 && $urandom_range(0, 99) < hit_percent)
      return recent_lines[$urandom_range(0, (recent_count < 256 ? recent_count : 256) - 1)];
    return random_line();
  endfunction

  function automatic int pick_dimm(logic [3:0] ready);
    int start = $urandom_range(0, 3);
    for (int i = 0; i < 4; i++)
      if (ready[(start + i) % 4]) return (start + i) % 4;
    return start;
  endfunction

  // Transfers
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (write_holding && sch_wr_valid) begin
        if (sch_wr_ready[sch_wr_dimm]) begin
          write_accepted++;
          recent_lines[recent_count % 256] = sch_wr_addr;
          recent_count++;
          write_holding = 0;
        end else begin
          write_waiting++;
        end
      end
      lookup_edge(0, sch_lk0_valid, sch_lk0_ready);
      lookup_edge(1, sch_lk1_valid, sch_lk1_ready);
    end else begin
      if (offering[0]) waiting[0]++;
      if (offering[1]) waiting[1]++;
    end
  end

  function automatic void lookup_edge(int p, logic valid, logic ready);
    if (!offering[p] || !valid) return;
    if (ready) begin
      accepted[p]++;
      offering[p] = 0;
    end else begin
      waiting[p]++;
    end
  endfunction

  // Arrivals and offers, driven at the falling edge
  always @(negedge core_clk) begin

    // write port
    if (!write_holding) begin
      if (write_queue.size() > 0) begin
        write_offer = write_queue.pop_front();
        write_holding = 1;
      end else if (write_on) begin
        logic [39:0] a;
        a = random_line();
        if (!model.line_held(a)) begin
          write_offer.addr = a;
          write_offer.dimm = pick_dimm(sch_wr_ready);
          write_offer.group = $urandom_range(0, 31);
          write_holding = 1;
        end
      end
      if (write_holding) write_offered++;
    end
    if (write_holding) begin
      sch_wr_valid <= 1'b1;
      sch_wr_addr <= write_offer.addr;
      sch_wr_dimm <= write_offer.dimm[1:0];
      sch_wr_group <= write_offer.group[4:0];
    end else begin
      sch_wr_valid <= 1'b0;
      sch_wr_addr <= random_line();
      sch_wr_dimm <= $urandom_range(0, 3);
      sch_wr_group <= $urandom_range(0, 31);
    end

    // lookup ports
    for (int p = 0; p < 2; p++) begin
      if (lookup_percent[p] > 0 && $urandom_range(0, 99) < lookup_percent[p]) begin
        random_pending[p]++;
        offered[p]++;
      end
      if (!offering[p] && (directed[p].size() > 0 || random_pending[p] > 0)) begin
        int tag;
        if (directed[p].size() > 0 && directed_tag[p][0] >= 0)
          tag = model.tag_free(p, directed_tag[p][0]) ? directed_tag[p][0] : -1;
        else tag = pick_tag(p);
        if (tag < 0) begin
          tag_stalls[p]++;
        end else begin
          offering[p] = 1;
          offer_tag[p] = tag;
          if (directed[p].size() > 0) begin
            offer_addr[p] = directed[p].pop_front();
            void'(directed_tag[p].pop_front());
          end else begin
            offer_addr[p] = pick_lookup_line();
            random_pending[p]--;
          end
        end
      end
      if (backlog(p) > backlog_peak[p]) backlog_peak[p] = backlog(p);
      if (offering[p]) drive_lookup(p, 1'b1, offer_addr[p], offer_tag[p]);
      else drive_lookup(p, 1'b0, random_line(), $urandom_range(0, 63));
    end

    // the flush port stays idle, with noise on its data
    sch_fl_dimm <= $urandom_range(0, 3);
    sch_fl_group <= $urandom_range(0, 31);
    sch_fl_persist <= $urandom_range(0, 1);
  end

  task automatic drive_lookup(input int p, input logic valid, input logic [39:0] addr, input int tag);
    if (p == 0) begin
      sch_lk0_valid <= valid;
      sch_lk0_addr <= addr;
      sch_lk0_tag <= tag[5:0];
    end else begin
      sch_lk1_valid <= valid;
      sch_lk1_addr <= addr;
      sch_lk1_tag <= tag[5:0];
    end
  endtask

endmodule
