034 Clock-tree probes on run 033's placement
============================================

Run 033's core_clk tree loses 39 ps on one level-5 branch whose wire
reaches a leaf 47 um away at the south edge (the ring handshake's seven
core-side flops). This probe tried a step right after
``clock_tree_synthesis`` in ``flow/cts.tcl``: take any repair buffer off a
branch net, and hang a leaf that stands more than 30 um from its branch
buffer from the nearest branch buffer of the same level, if that one is at
least 15 um nearer. The clock-tree stage ran again on run 033's placement,
copied into a folder of its own, on 13 threads.

.. code-block:: text

   [INFO FLW-0051] Leaf clkbuf_leaf_75_clk_regs moved from clkbuf_5_5_0_clk_regs (48.2 um) to clkbuf_5_9_0_clk_regs (16.0 um).
   [INFO FLW-0052] Took 0 repair buffers off branch nets and moved 1 leaves to a nearer branch.

The step found no repair buffer on a branch net at that point, so the two
buffers of run 033 come from the flow's own ``repair_clock_nets
-max_wire_length 60`` after the tree builder, not from the builder's
repair. No level-5 branch buffer stands near enough to the ring handshake's
leaf, so that leaf stayed where it was. The one leaf that moved changed
nothing at the extremes:

==============================  ===========  ==============  ===================
``4_1_cts``, placement wires    Run 033      Far-leaf probe  Wire limit 80 um
==============================  ===========  ==============  ===================
core_clk insertion at SS        374.1 ps     374.1 ps        368.4 ps
core_clk skew                   70.4 ps      70.4 ps         64.7 ps
Sinks over 350 ps               157          157             181
==============================  ===========  ==============  ===================

The probe was stopped after ``4_1_cts``, and the change was taken out of
the flow.

A second probe on the same placement raised the flow's
``repair_clock_nets -max_wire_length`` after the tree builder from 60 to
80 um, which still puts one repeater on the 108 um port wire that the
limit was chosen for (run 009) but none on a 57 um branch wire such as
release 1.1's own ring handshake leaf. The insertion fell only to 368.4
ps, with 181 sinks over 350 ps and 64.7 ps of skew, so the branch is not
the whole cause. The ungated registers of the core tree are later as a
whole than in release 1.1 (327.4 to 360.0 ps against 320.8 to 349.6 ps
before the port repeater), and the core root's mux alone takes 55.6 ps
with 7.0 fF of load against 48.9 ps with 3.9 fF in release 1.1. That
probe was stopped after ``4_1_cts`` as well and not kept.

The extra load on the mux is found: of its two loads, the ungated root
buffer stands beside it in both runs (109.6, 80.5 um), but the gated
tree's root buffer ``clkbuf_0_clk`` stands 28 um away at 123.4, 66.4 um,
where release 1.1 had it 10 um away at 107.5, 70.2 um. The next attempt
starts from the tree as a whole: that root buffer beside the mux, then
why the builder inserted 9 delay buffers against 26, and only then the
far leaf, which has no nearer branch at its level.
