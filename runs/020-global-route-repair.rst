020 Global route repaired again after the hold buffers; cut off in detailed routing
===================================================================================

Run 020 continues run 019's database from the clock-tree stage on the same
RTL and front end. It first repeats the global-route stage of commit
0634579, whose second slew and setup repair inside the open incremental
session had not yet run, then adds the stage ``5_1_2_grt`` of commit
69a8da4 (``flow/global_route_repair.tcl``) and starts detailed routing. The
machine was shut down during the router's second optimization iteration, so
the run has no routed database and no sign-off. Its global-route figures
decided the flow that run 021 repeats from synthesis.

Global route with the repair inside the incremental session
-----------------------------------------------------------

The global-route stage of commit 0634579 (12 threads, 36 minutes) ended
exactly where run 019 ended: the second repair after the hold buffers found
no slew violation and one setup endpoint inside the incremental session,
and the stage's last report read setup -112.76 ps, TNS -1.21 ns, 134 slew
violators (worst 563 ps) and hold +1.07 ps at SS. The incremental session
keeps the routes of the nets that legalization stretched, so the repair
sees the old, short wires. Those lines of ``flow/global_route.tcl`` have no
effect and are kept only so that the stage's result stays as recorded.

Probe: a fresh global route of the same database
-------------------------------------------------

A probe read the stage's database and ran ``global_route`` afresh: setup
read -50.8 ps and hold -4.5 ps. One round of repair (``repair_design`` put
112 buffers on 52 nets, ``repair_timing`` resized 80 cells and added 21
buffers) gave +21.0 ps of setup, no TNS, no slew violation and hold -4.48 ps
at one endpoint. The -112.76 ps of the stage's own report was therefore the
estimate of stale routes, and the real shortfall after the hold buffers was
about 50 ps.

The stage ``5_1_2_grt``
----------------------

From that probe the flow gained ``flow/global_route_repair.tcl``: a fresh
global route of ``5_1_grt.odb``, slew and capacitance repair with a 20%
margin, setup repair to a 30 ps margin without buffer removal, hold repair
to 10 ps under ``flow.sdc`` with at most 1% new buffers, detailed
placement, the incremental route closed, and its own reports.

.. list-table:: Global route, SS, run 020 (12 threads)
   :header-rows: 1

   * - Figure
     - End of ``5_1_grt``
     - Fresh route (probe)
     - End of ``5_1_2_grt``
   * - setup WNS
     - -112.76 ps
     - -50.8 ps
     - +28.78 ps
   * - TNS
     - -1.21 ns
     - 
     - 0
   * - slew violators
     - 134 (worst 563 ps)
     - 
     - 0 (capacitance 0)
   * - hold
     - +1.07 ps
     - -4.5 ps
     - +10.00 ps
   * - overflow
     - 0
     - 
     - 0 (M2 64.3%, M3 57.2%, M4 55.6%, M7 7.1%)

The stage took 13.5 minutes on 12 threads, added 113 hold buffers, moved
cells by at most 7.0 um and ended at 23,934 um2 of standard cells (72%
placement density).

Detailed routing, cut off
-------------------------

Detailed routing started on 13 threads with a 16 GB swap file standing by.
The first optimization iteration left 5,623 violations (run 019: 5,768).
In the second, with 3.4 GB of memory free and the swap unused, the machine
was shut down; nothing of the run was kept.

Clock tree read on run 019's final database
-------------------------------------------

While the router ran, the core clock tree of run 019's final database was
read sink by sink (scripts outside the repository, not kept). At SS the
core_clk arrivals have a median of 334 ps, a 95th percentile of 353 ps and
a 99th of 383 ps, with 1,728 sinks over 350 ps. The ungated part of the
tree (``clk_regs``) arrives at 342.6 ps on average (324 to 392.8), the
gated part at 327.5 ps (288.7 to 353.5). The tail is in the hazard unit's
replay queue and in ``u_sched_if`` (mean 360.5 ps), behind
``clkbuf_3_0_0`` and ``clkbuf_5_1_0`` of ``clk_regs``: a zig-zag branch of
BUFx12 stages at 40 to 60 ps each with 24 sinks a leaf buffer. The ungated
tree also keeps a delay buffer (``delaybuf_66``, 24 ps) and a root buffer
(21 ps) that the clock-tree stage put in because the placement estimate
showed the ungated tree only 9 ps later than the gated one (its threshold
is 10 ps); routed, the ungated tree is 15 ps later instead. The clock cells
did not move between the tree stage and the final database, so
legalization did not cause the tail. The same tail costs the worst setup
path about 90 ps of launch clock. The fix needs the clock-tree stage run
again (the delay buffer left out when the lead exceeds half its delay, and
the ungated branch rebalanced), which this run did not do.
