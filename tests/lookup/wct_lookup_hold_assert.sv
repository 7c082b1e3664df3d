// Internal assertions for the hold store, bound into the replay unit.
// This file depends on the RTL: the signal names below are the ones it
// expects in wct_replay and must be matched to the RTL before it is used.
// It is not part of make lookup-cases, and no case depends on it.
//
//   queue_valid[QUEUE]        lookup queue entry live
//   queue_from_hold[QUEUE]    entry is a re-lookup out of the hold store
//   queue_hold_index[QUEUE]   hold entry of that re-lookup
//   stage_load                stage register takes a woken entry this cycle
//   stage_sent                the staged re-lookup takes its idle slot this cycle
module wct_lookup_hold_assert #(
    parameter int QUEUE = 24,
    parameter int HOLD = 24,
    parameter int STAGE_BOUND = 11
) (
    input logic                    core_clk,
    input logic                    core_rst_n,
    input logic [QUEUE-1:0]        queue_valid,
    input logic [QUEUE-1:0]        queue_from_hold,
    input logic [QUEUE-1:0][4:0]   queue_hold_index,
    input logic                    stage_load,
    input logic                    stage_sent
);

  // LA-1: one re-lookup in flight per hold entry
  always @(posedge core_clk)
    if (core_rst_n)
      for (int i = 0; i < QUEUE; i++)
        for (int j = i + 1; j < QUEUE; j++)
          if (queue_valid[i] && queue_valid[j] && queue_from_hold[i] && queue_from_hold[j] &&
              queue_hold_index[i] == queue_hold_index[j])
            $error("queue entries %0d and %0d both carry hold entry %0d", i, j, queue_hold_index[i]);

  // LA-5: stage register load to idle slot
  int staged = -1;

  always @(posedge core_clk)
    if (!core_rst_n) staged = -1;
    else begin
      if (staged >= 0) staged++;
      if (stage_sent) begin
        if (staged > STAGE_BOUND) $error("re-lookup waited %0d cycles from the stage register to its slot", staged);
        staged = -1;
      end
      if (stage_load) staged = 0;
    end

endmodule

bind wct_replay wct_lookup_hold_assert u_hold_assert (
  .core_clk         (clk),
  .core_rst_n       (rst_n),
  .queue_valid      (queue_valid),
  .queue_from_hold  (queue_from_hold),
  .queue_hold_index (queue_hold_index),
  .stage_load       (stage_load),
  .stage_sent       (stage_sent)
);
