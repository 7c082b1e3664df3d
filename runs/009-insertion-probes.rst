009 Insertion-delay probes on the clock-tree stage
===================================================

Three trial builds of the clock-tree stage (``4_1_cts``) on the placed
database of run 008, each on 4 threads beside detailed routing, to find where the core_clk insertion delay of 457 ps at SS
(run 008, against 350 ps) comes from. Neither trial went on to routing.
Figures are from ``scripts/measure_clocks.tcl`` on placement wire
estimates.

Where the delay is
------------------

The latest core_clk sink of run 008 at SS is a CAM flop behind a clock
gate. Its clock path from the port, read with ``report_checks
-format full_clock_expanded`` on ``5_1_grt.odb``:

.. code-block:: text

   core_clk (in)                      45.8   port wire and the modelled BUFx4 driver
   _179244_/Y (AO21x1_ASAP7_75t_R)    61.9   functional side of the clock mux
   4 tree levels, BUFx12 SLVT        112.0
   3 delay buffers (delaybuf_*)       78.5   latency balancing among clock gates
   clkbuf_leaf_94_clk                 32.5
   _179632_/GCLK (ICGx1)              25.4
   2 levels below the gate            44.4
   arrival at the flop               396.0   plus 45.8 at the port, 456.8 with wire

An ungated flop sees the same port and mux, four delay buffers and six
tree levels: 364.6 ps. The tree builder balances the 384 clock gates,
whose own subtrees are one to three levels deep, against the 6,551
ungated flops, and the balance costs about 80 ps on either path.

Trials
------

=====================================================  ==========  ==========  ==========
Trial                                                  Skew SS/FF  Insertion   Decision
                                                       (ps)        SS/FF (ps)
=====================================================  ==========  ==========  ==========
run 008 as built                                       70.0/47.4   456.8/275   
muxes AO21x2 SLVT, ``-delay_buffer_derate 0``          69.7/47.5   427.2/273   mux kept
muxes AO21x2 SLVT, ``-no_insertion_delay``             143.4/92.8  428.3/276   rejected
muxes AO21x2 SLVT, moved back to their ports           69.7/48.2   411.3/261   kept
=====================================================  ==========  ==========  ==========

* The AO21x2 in SLVT takes the mux from 61.9 to 34.1 ps; its larger input
  adds 8 ps on the port wire, so the gain is about 30 ps at SS. The same
  40 delay buffers were built with ``-delay_buffer_derate 0``, so that
  option does not govern them.
* The port wire of core_clk was 108 um long, because the tree builder
  moves each mux to the root of its tree. A fourth build, stopped after
  the tree, showed the mux beside its port before ``clock_tree_synthesis``
  and 108 um away after it. With each mux put back beside its port and
  ``repair_clock_nets -max_wire_length 60`` on the root wire, the port
  takes about 2 ps, the mux 36 ps and one repeater 30 ps, and the
  insertion delay falls by 46 ps. Macro offsets missed the window on 3
  pins at SS and 4 at FF in that trial, against 1 and 2 before, from
  other tap choices.
* Without the gates' insertion delay the builder leaves the gated flops
  up to 143 ps apart from the ungated ones and saves no insertion: the
  depth is in the levels, not in the balance.

What follows
------------

The clock-tree stage now puts the muxes back beside their ports, one size
up, and repeats the root wire. For a database built before that change,
``flow/eco.tcl`` swaps the three muxes where they stand, since the port
budgets follow the mean register arrival. The remaining 60 ps or so need
fewer levels: one
clock gate a leaf cluster, or gates strong enough to drive their flops
without a subtree, with the tree rebuilt and routed again. That is not
done; insertion stays a miss in ``signoff/pending``.
