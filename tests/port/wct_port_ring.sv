// Ring driver whose frames may follow each other with no idle cycle
module wct_port_ring
  import wct_ref_model_pkg::*;
(
  input  logic        ring_clk,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  localparam int LATENCY = 2;     // ring_in to ring_out, in ring cycles
  localparam int FETCH_WAIT = 8;
  localparam int RETRIES = 40;

  typedef struct {
    bit          valid;
    logic [31:0] data;
  } word_t;

  int    node = -1;
  word_t sent[$];
  word_t seen[$];
  int    forward_errors = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic logic [31:0] header(logic [3:0] opcode, int register);
    logic [31:0] head = $urandom;
    head[31:28] = opcode;
    head[27:20] = node[7:0];
    head[19:18] = 2'b00;
    head[11:0] = register[11:0];
    return head;
  endfunction

  // Words of the next burst, one a ring cycle
  function automatic void push_word(bit valid, logic [31:0] data);
    word_t w;
    w.valid = valid;
    w.data = data;
    sent.push_back(w);
  endfunction

  function automatic void push_frame(logic [31:0] head, logic [31:0] payload);
    push_word(1'b1, head);
    push_word(1'b1, payload);
  endfunction

  function automatic void push_idle(int cycles);
    repeat (cycles) push_word(1'b0, $urandom);
  endfunction

  // Drive the burst and keep what left the node for each word. Words are
  // driven and taken at the falling edge, away from the node's sampling edge.
  task automatic run();
    seen.delete();
    for (int i = 0; i < sent.size() + LATENCY; i++) begin
      @(negedge ring_clk);
      if (i >= LATENCY) begin
        word_t w;
        w.valid = ring_out_valid;
        w.data = ring_out_data;
        if (w.valid != sent[i - LATENCY].valid) forward_errors++;
        seen.push_back(w);
      end
      ring_in_valid = i < sent.size() && sent[i].valid;
      ring_in_data = i < sent.size() && sent[i].valid ? sent[i].data : $urandom;
    end
    sent.delete();
  endtask

  task automatic enumerate(input int address);
    logic [31:0] head = $urandom;
    head[31:28] = OP_ENUM;
    head[27:20] = address[7:0];
    head[19:18] = 2'b00;
    push_frame(head, $urandom);
    run();
    node = address;
  endtask

  // One frame addressed to the node; done and busy come back in the header
  task automatic access(input logic [3:0] opcode, input int register, input logic [31:0] payload,
                        output logic [31:0] head_out, output logic [31:0] payload_out);
    push_frame(header(opcode, register), payload);
    run();
    head_out = seen[0].data;
    payload_out = seen[1].data;
  endtask

  task automatic write_reg(input int register, input logic [31:0] data);
    logic [31:0] head;
    logic [31:0] payload;
    bit done = 0;
    for (int i = 0; i < RETRIES && !done; i++) begin
      access(OP_WRITE, register, data, head, payload);
      done = head[19];
      if (!done) repeat (2) @(posedge ring_clk);
    end
    if (done) model.reg_write(register, data, $realtime);
    else model.fail($sformatf("ring WRITE of register %03h never accepted", register));
    repeat (FETCH_WAIT) @(posedge ring_clk);
  endtask

  task automatic read_reg(input int register, output logic [31:0] data, output bit done);
    logic [31:0] head;
    done = 0;
    for (int i = 0; i < RETRIES && !done; i++) begin
      access(OP_READ, register, $urandom, head, data);
      done = head[19];
      if (!done) repeat (2) @(posedge ring_clk);
    end
    if (!done) return;
    repeat (FETCH_WAIT - 2) @(posedge ring_clk);
    fetch_reg(register, data, done);
  endtask

  task automatic fetch_reg(input int register, output logic [31:0] data, output bit done);
    logic [31:0] head;
    done = 0;
    for (int i = 0; i < RETRIES && !done; i++) begin
      access(OP_FETCH, register, $urandom, head, data);
      done = head[19];
      if (!done) repeat (2) @(posedge ring_clk);
    end
  endtask

endmodule
