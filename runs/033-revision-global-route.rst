033 Lookup admission revision through global route, from an empty folder
=========================================================================

Run 033 is ``make global-route`` in a clean clone of commit f489c7d, the
lookup admission revision (hold store, bounded re-lookup wait, 22-bit
ID-table removal key, seventh write-buffer entry), on 13 threads from an
empty build folder. It ran from 06:36 to 07:56 and stopped, as planned,
before detailed routing. A first start on commit 5570cad was stopped in
global placement when the ID table's bank and fold fields were taken out
at 8 banks, so every figure here is from the second start.

Results
-------

.. list-table:: Run 033 against release 1.1's stages (runs 025 and 030)
   :header-rows: 1

   * - Stage
     - Release 1.1
     - Run 033
   * - Start utilization at the floorplan
     - 61.64%
     - 61.29%
   * - ``3_place``: setup, hold
     - +33.81 ps, +4.32 ps
     - +34.62 ps, +0.10 ps
   * - ``4_1_cts``: setup, hold
     - -4.24 ps, -38.66 ps
     - -19.21 ps, -49.59 ps
   * - ``4_cts``: setup, hold
     - -5.68 ps, +4.84 ps
     - -15.79 ps, +5.03 ps
   * - ``5_1_grt``: setup, hold
     - -18.36 ps, -6.66 ps
     - +28.29 ps, +9.21 ps
   * - ``5_1_2_grt``: setup, hold
     - -9.10 ps, +1.55 ps
     - +24.66 ps, +9.78 ps
   * - ``5_1_2_grt``: electrical report
     - 32 pins over the slew limit
     - none
   * - Global-route overflow, M2 and M3 use
     - 0, 64.2% and 56.7%
     - 0, 63.7% and 56.6%
   * - Global-route wire
     - 1,097,453 um
     - 1,054,447 um
   * - Design area after ``5_1_2_grt``
     - 23,913 um2
     - 23,733 um2
   * - core_clk insertion at ``5_1_2_grt``, placement estimate
     - 331.8 ps, no sink over 350
     - 362.0 ps, 78 sinks over 350
   * - core_clk skew, same
     - 50.5 ps
     - 70.4 ps

The revision closes setup and hold at global route with room to spare,
where release 1.1 went into detailed routing 9.1 ps short. The worst
paths after the clock trees were clock-gate enables in the replay unit
(-15.79 ps into the gate of hold entry 12's address, whose clock comes
about 100 ps before its registers'), and the stage's repair removed them.
The placement of an earlier build of the revision (commit 748f855, 8
threads, outside the flow's thread count) had shown the replay unit's
stage pick as the worst path at +12.75 ps, and the final RTL no longer
has it among the worst.

The clock tree of core_clk is the problem. One branch, the level-5 buffer
``clkbuf_5_16_0_clk_regs``, drives four leaves that lie far from it, and
the repairs put two buffers on that wire (``wire8034`` and
``max_length8035``, the second from ``repair_clock_nets -max_wire_length
60``), 39 ps in all. Release 1.1's tree had the same branch with its leaf
fed directly:

.. code-block:: text

   release 1.1   clkbuf_5_16_0_clk_regs  36.2   clkbuf_leaf_317_clk_regs  40.4
   run 033       clkbuf_5_16_0_clk_regs  30.9   wire8034  16.0   max_length8035  22.9
                 clkbuf_leaf_334_clk_regs  33.8

The branch buffer stands at 132.5, 54.3 um, and five of its six leaves
within 11 um of it. The sixth, ``clkbuf_leaf_334_clk_regs`` with the seven
core-side flops of the ring handshake (``u_ring.u_handshake.dst_valid`` at
124.8, 8.4 um), stands at 122.1, 7.8 um near the ring pins on the south
edge, 47 um below the rest. The repair buffers went in at the branch
buffer, ahead of the far leaf and three near ones alike, so CAM and
hazard registers pay for the one far leaf: 157 sinks over 350 ps after
the clock trees and 78 after global route. Release 1.1 gained 12 ps from global route to the
routed design, so this tree would end about 374 ps at SS, over the 350 ps
limit. The tree builder's own balancing inserted 9 delay buffers (26 in
release 1.1), and the flow's step that takes delay buffers off the
ungated registers found none to take (ungated 327.4 to 360.0 ps, gated
308.8 to 342.5 ps).

Decision
--------

Detailed routing does not start on this database. Timing and congestion
are better than release 1.1's at the same stage, but the core_clk
insertion would miss its limit. The next change is in the clock-tree
stage: the ring handshake's leaf must hang from a branch near the south
edge, so that no repair buffer lands on a branch wire shared with the
hazard unit's leaves. It is then judged again from the clock-tree stage, whose
inputs are the only ones that change, and the release run goes on from
there.

What was not run
----------------

No detailed routing, no extraction, no sign-off on this database. The
insertion figures are on placement estimates of the wires. The scan_clk
tree, the macro offsets and the dfi and ring trees were not measured at
this stage (dfi_clk was 187.4 ps with 10.4 ps of skew after the clock
trees). The floorplan picture of this run is runs/033-floorplan.png
(``make picture-floorplan``).
