014 Clock-gate size probe on the clock-tree stage
=================================================

In run 012 the insertion delay of core_clk at SS was 414.6 ps against 350,
and the tree builder's latency balancing put three delay buffers (75 ps)
at the root of the ungated registers to match the branches behind the
clock gates. This probe asks whether stronger gates shorten those
branches. ``tests/probes/icg_swap.tcl`` swapped the 420 ``ICGx1`` gates in
RVT of run 012's ``3_place.odb`` for ``ICGx3`` in SLVT (0.108 um wider
each, 12 um2 in all) and legalized them; the unchanged ``flow/cts.tcl``
then built the trees in a folder of its own, on 8 threads. Both databases
were measured by ``scripts/measure_clocks.tcl`` at SS on placement wire
estimates.

===============================  ===========  ===========
Figure at SS, placement wires    Run 012      Probe
===============================  ===========  ===========
core_clk insertion               411.3 ps     398.0 ps
core_clk skew                    69.7 ps      68.5 ps
Macro offsets outside 20 +/- 15  3 of 24      0 of 24
Delay buffers of the tree        40           32
dfi_clk insertion                231.9 ps     217.1 ps
ring_clk insertion               175.5 ps     160.3 ps
===============================  ===========  ===========

The stronger gates take 13 ps off core_clk's insertion and bring every
planned macro offset within its band on these wires, for 12 um2. That is a
quarter of the 61 ps that the insertion is over, so the gated branches
need more than this: fewer levels below each gate, or the gates higher in
the tree. The probe was not routed and is not in the flow.
