036 Clock-root probes on run 033's placement
===========================================

Run 033's core_clk tree put its insertion at 374.1 ps at SS after the
clock-tree step. We rebuilt run 033's revision (commit 9a9a8e5) through
``3_place`` in a folder of its own on 8 threads, which gave the same
tree (374.1 ps, 70.4 ps of skew), and tried three changes to the
clock-tree step on that placement. Each was judged at ``4_1_cts`` with
``scripts/measure_clocks.tcl`` at SS on placement estimates.

The top of the baseline tree shows where the time goes:

.. code-block:: text

   mux _198476_ (109.2,80.5) out 92.3
     clkbuf_regs_0_core_clk BUFx12_ASAP7_75t_SL (109.6,80.5) in 92.9 out 121.1 loads 1
       clkbuf_0_clk_regs BUFx12_ASAP7_75t_SL (108.4,81.3) in 121.3 out 148.1 loads 2
     clkbuf_0_clk BUFx12_ASAP7_75t_SL (123.4,66.4) in 95.0 out 128.8 loads 2

The ungated registers sit behind two root buffers in series, and the gated
tree's root stands 27.2 um from the mux.

Changes
-------

A. The flow's rule for delay buffers ahead of the ungated registers (a
buffer goes when that lowers the latest register arrival without widening
the spread) also takes the builder's ungated root when it drives one
buffer alone.

B. As A, and every buffer that a clock mux drives goes next to the mux.

C. As B, with the macro taps' search changed three ways in turn: a second
pass of eight rounds from the first pass's result, a cost of 15 ps for
each tap of another macro already on a candidate net, and that cost with
each tap's target taken from the mean register arrival of every round.

Results
-------

==============================  ==========  ==========  ==========  ==========================
``4_1_cts``, placement wires    Baseline    A           B           C (three variants)
==============================  ==========  ==========  ==========  ==========================
core_clk insertion at SS        374.1 ps    354.1 ps    338.3 ps    338.3 ps
core_clk skew                   70.4 ps     51.1 ps     52.5 ps     51.1 ps
Mean register arrival           330.6 ps    321.7 ps    306.0 ps    305.6 to 306.5 ps
Macro clock pins off the        0           4           5           2 (second pass), 3 (tap
20 ps window                                                        cost, from the search's
                                                                    log), 3 (moving target)
==============================  ==========  ==========  ==========  ==========================

Taking out the ungated root saves 28 ps on every ungated register, and the
gated root beside the mux another 16 ps on the whole tree. Both make the
macro taps miss, though. A tap extends its candidate net's wire to its
macro, so taps on one net move each other and the tree above them, and
the best connection that a round records no longer holds at the end: one
tap went from -1 ps to +31 ps on the same net between two rounds. None of
the three changes to the search settled it.

Run 035's own placement gives 332.9 ps at global route with the flow as
it is and every tap in its window, so none of these changes went into the
flow. Each probe ran only the clock-tree stage and was then stopped. A
probe of B on run 035's placement was stopped before its end, to give
run 035's router the cores.

The last variant (C with the moving target) is kept as a patch against
``flow/cts.tcl`` at commit 9a9a8e5, ``tests/probes/clock_root_probe.diff``,
outside the flow.
