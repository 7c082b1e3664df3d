039 New run from rtl/ with the per-lookup age limit
====================================================

Commit 5bf2475 bounds the wait of every lookup that meets a bank conflict:
the bank count keeps the reads that wait when it completes, and a lookup
without its result 100 cycles after it took its queue entry closes every
port until its result goes out. The change adds 398 flops and logic in
every replay queue entry, too much for a functional ECO on run 037's
routed wires, so run 039 starts from an empty folder on 13 threads, with
the layout's synthesis reading ``rtl/`` as it stands (commit 0ef8021).
Run 038's ECO stage and its RTL patch are outside the build now.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 035
     - Run 039
   * - Cells after synthesis
     - 111,221
     - 113,755
   * - Flip-flops
     - 20,082
     - 20,480
   * - Standard-cell area after synthesis (um2)
     - 21,005.7 with macros
     - 21,291.9 with macros
   * - Start utilization (floorplan check)
     - 61.67%
     - 62.82%
   * - Setup after placement, estimate (ps)
     - +22.77
     - +18.36
   * - Setup / hold after global routing and repair (ps)
     - +30.01 / +9.89
     - +30.29 / +9.90
   * - Global-route overflow
     - 0
     - 0
   * - M2 / M3 use of derated tracks
     - 63.65% / 56.14%
     - 64.63% / 56.44%

The clock-tree stage removed the root buffers of 524 gated subtrees and
moved 380 clock gates to their registers (``FLW-0023``, ``FLW-0027``);
ungated registers arrive at 308.5 to 362.2 ps and gated ones at 297.1 to
341.9 ps on placement wires (``FLW-0028``). The wire-demand map of the
global routes (``make picture-congestion``, runs/039-congestion.png) is
densest over the hazard and replay cells west of the middle, as in run
035, with no overflow on any layer. The placed database is
runs/039-floorplan.png (``make picture-floorplan``).

Detailed routing
----------------

Global routing left no overflow, and setup and hold were met on its
estimates (+30.29 and +9.90 ps), so the router started on it:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36611.   (iteration 0, 26 min)
   [INFO DRT-0199]   Number of violations = 4988.    (36 min)
   [INFO DRT-0199]   Number of violations = 3515.    (27 min)
   [INFO DRT-0199]   Number of violations = 31.      (14 min)
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 21:25:43, elapsed time = 01:49:20, ...
   [INFO FLW-0050] Router peak 44508 MB.

That is the course of run 035's router (36,257 violations after the
first iteration, 0 after the seventh, 43.1 GB), 19 minutes longer and
1.4 GB higher. On the routed wires the stage reads a worst hold of
-16.68 ps at FF, on input ports of the scheduler interface against the
flow's input delay (-8.58 ps in run 035), which the ECO stage repairs.

ECO and threshold swaps
-----------------------

The ECO stage touched 899 nets, one start, and its router went from 1,918
violations to 0 (peak 45.5 GB). Its scan clock step left the core tree's
registers at a mean of 294.3 ps and a latest of 360.2 ps under scan_clk at
SS, against 293.8 and 315.4 ps in run 035. On the ECO's extraction,
setup is +17.17 ps and hold -0.95 ps before the threshold swaps (run 035:
+15.52 and -1.72), and ``5_3_vt`` made 6 swaps (setup +17.52 ps, hold
+8.14 ps on the flow's own timing).

Where the run stopped
---------------------

``5_4_fix`` stopped on its own check:

.. code-block:: text

   [INFO FLW-0060] Rule clock_trunk on M7 narrowed from 0.064 to 0.032 um.
   Error: eco_fix.tcl, 146 the macro taps of banks 0 to 3 hang on 3 drivers
   (clkbuf_4_5_0_clk, clkbuf_3_2_0_clk_regs, clkbuf_3_3_0_clk_regs), not on
   one tree buffer

The repair gives the eight macro taps of banks 0 to 3 one driver of their
own, fed from the tree buffer that they hung on in runs 035 to 038. In
this tree they hang on three buffers, so the repair needs a new rule for
its source before it can run. The databases up to ``5_3_vt`` are kept.

``make measure-clocks`` on the ECO's database and extraction
(``MEASURE_DB=build/wct/5_2_eco.odb``, ``5_2_eco.spef`` for both corners)
reads three misses that the repair stages must also mend:

.. code-block:: text

   FAIL skew/core_clk/ss: 104.1 ps against 80 ps, from
        u_issue.g_dimm[0].u_queue.loc[1][44]$_DFFE_PP_/CLK to
        u_hazard.u_replay.g_entry[23].lookup_age[4]$_SDFFE_PP0P_/CLK
   FAIL insertion/core_clk/ss: 374.8 ps against 350 ps, at
        u_hazard.u_replay.g_entry[23].lookup_age[4]$_SDFFE_PP0P_/CLK
   FAIL insertion/scan_clk/ss: 365.6 ps against 350 ps
   FAIL offset/u_hazard.g_bank[0].u_bank.u_sram.u_macro/rclk/func/ff:
        0.7 ps early, planned 20 within 15 (banks 0 and 2, rclk and wclk)

- The latest sinks hang on ``clkbuf_leaf_325_clk_regs`` and nine other
  leaf buffers at about (122, 39) um, fed from ``clkbuf_5_16_0_clk_regs``
  through three BUFx16f repeaters (``wire8626`` to ``wire8628``) that stand
  on one spot and add about 63 ps. Two more repeaters sit on level-5 nets
  (``wire8624``, ``wire8625``).
- The FF offsets of banks 0 and 2 are short as run 035's were before its
  tap driver (-1.9 to 4.7 ps).
- Before the repair stage, 208 pins read over 320 ps of slew at the two
  corners, 408.5 ps at worst, against 30 pins and 350.4 ps in run 035.

Not run: ``5_4_fix``, ``5_5_hold``, ``make finish``, the views, the
sign-off and the project's scripts on the final database. The next step
is to mend the tap repair's source rule and the repeater chain on the
leaf nets, then run the repair stages from ``5_3_vt``.
