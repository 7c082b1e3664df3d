034 Clock-tree probe: hang the far leaf from a nearer branch
=============================================================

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

==============================  ===========  ===========
``4_1_cts``, placement wires    Run 033      Probe
==============================  ===========  ===========
core_clk insertion at SS        374.1 ps     374.1 ps
core_clk skew                   70.4 ps      70.4 ps
Sinks over 350 ps               157          157
==============================  ===========  ===========

The probe was stopped after ``4_1_cts``, and the change was taken out of
the flow. What the next attempt must do follows from it: the far leaf has
no nearer branch at its level, so it needs a path of its own from higher
in the tree, or the repair must buffer only the far leaf's wire and not
the branch wire that the near leaves share.
