{
  "top": "wct",
  "files": [
    "rtl/wct_sync.v",
    "rtl/wct_reset_sync.v",
    "rtl/wct_clock_mux.v",
    "rtl/wct_clock_gate.v",
    "rtl/wct_sram_sp256x64.v",
    "rtl/wct_sram_1r1w128x64.v",
    "rtl/wct_cdc_fifo.v",
    "rtl/wct_cdc_handshake.v",
    "rtl/wct_sched_if.v",
    "rtl/wct_issue_decode.v",
    "rtl/wct_issue_queue.v",
    "rtl/wct_issue_ids.v",
    "rtl/wct_issue_grants.v",
    "rtl/wct_issue.v",
    "rtl/wct_cmd_if.v",
    "rtl/wct_idtab_buffer.v",
    "rtl/wct_idtab.v",
    "rtl/wct_hazard_hash.v",
    "rtl/wct_hazard_bank.v",
    "rtl/wct_hazard_cam.v",
    "rtl/wct_replay_hold.v",
    "rtl/wct_replay.v",
    "rtl/wct_hazard.v",
    "rtl/wct_group_persist.v",
    "rtl/wct_group_done_queue.v",
    "rtl/wct_group.v",
    "rtl/wct_resp.v",
    "rtl/wct_ring_node.v",
    "rtl/wct_ring_regs.v",
    "rtl/wct_ring.v",
    "rtl/wct.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "dfi_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dfi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wct_tb",
    "files": [
      "tb/wct_ref_model.sv",
      "tb/wct_tb_clocks.sv",
      "tb/wct_scoreboard.sv",
      "tb/wct_sched_driver.sv",
      "tb/wct_dimm_model.sv",
      "tb/wct_ring_master.sv",
      "tb/wct_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=inflight",
      "+test=hazard",
      "+test=flush",
      "+test=responses",
      "+test=credits",
      "+test=core_reset",
      "+test=dfi_reset",
      "+test=ring_reset",
      "+test=resets +seed=3",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/wct_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_writes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
