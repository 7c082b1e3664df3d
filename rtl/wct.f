rtl/wct_sync.v
rtl/wct_reset_sync.v
rtl/wct_clock_mux.v
rtl/wct_clock_gate.v
rtl/wct_sram_sp256x64.v
rtl/wct_sram_1r1w128x64.v
rtl/wct_cdc_fifo.v
rtl/wct_cdc_handshake.v
rtl/wct_sched_if.v
rtl/wct_issue_decode.v
rtl/wct_issue_queue.v
rtl/wct_issue_ids.v
rtl/wct_issue_grants.v
rtl/wct_issue.v
rtl/wct_cmd_if.v
rtl/wct_idtab_buffer.v
rtl/wct_idtab.v
rtl/wct_hazard_hash.v
rtl/wct_hazard_bank.v
rtl/wct_hazard_cam.v
rtl/wct_replay_hold.v
rtl/wct_replay.v
rtl/wct_hazard.v
rtl/wct_group_persist.v
rtl/wct_group_done_queue.v
rtl/wct_group.v
rtl/wct_resp.v
rtl/wct_ring_node.v
rtl/wct_ring_regs.v
rtl/wct_ring.v
rtl/wct.v
