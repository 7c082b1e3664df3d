040 New run from rtl/ with the insert guard mend and port-wire repeaters
========================================================================

Commit 6456378 takes the insert count of the write port back to the rule
before the starvation mend: it steps only while inserts take a wanted
bank, so lookups that contest one bank pair no longer hold the write
port closed. That changes the layout's synthesis, and run 039's clock
tree had to be built again anyway (below), so run 040 starts from an
empty folder. It is the first run on 12 threads: the flow now pins 12,
which leaves three cores to the benches beside a run.

What the RTL change does at the ports
-------------------------------------

The port case ``write_contest`` (four case files, 8 and 6 banks) keeps
three writes waiting on one bank pair while both lookup ports read it:

.. list-table::
   :header-rows: 1

   * - RTL
     - Grants in 5,000 cycles
     - Longest run with all write readies low
     - Longest lookup wait (cycles)
   * - commit 53644d5 (count held at its limit)
     - 20
     - 4,980
     - 66 to 69
   * - commit 6456378
     - 3,613 to 3,634
     - 14 (the age limit), insert guard 5 at most
     - 115

A hazard-level stress bench outside the repository (the one behind run
039's record) ran the same 2,729 configurations on both RTLs. No lookup
went over the interface's bound, and the worst waits were 130 cycles at 8
banks (132 before) and 153 at 6 and 7 (153). Traffic in which inserts
keep taking the read's bank is where the rules differ, and there the
lookups pay for the writes that now get through: waits rose by up to 65
cycles, and on one 6-bank set the answered lookups fell from 1,876,654 to
810,322 while those answered after the age limit rose from 251,166 to
484,400. The bench counts no inserts, so the gain on the write side was
not measured there. On the 40 seeds of the sustained workload
(``make bench-seeds``) the rates are unchanged: writes 1,000.0 a kcycle
on every seed, lookups at least 1,499.0, below 1,500 on the same 5 seeds.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 039
     - Run 040
   * - Cells after synthesis (sign-off count)
     - 113,741
     - 113,231
   * - Logic cells, buffers and ties aside
     - 104,769
     - 104,243
   * - Flip-flops
     - 20,480
     - 20,480
   * - Start utilization (floorplan check)
     - 62.82%
     - 62.82%
   * - Setup after placement, estimate (ps)
     - +18.36
     - -25.56
   * - Setup / hold after global routing and repair (ps)
     - +30.29 / +9.90
     - +30.72 / +9.66
   * - Global-route overflow
     - 0
     - 0
   * - M2 / M3 use of derated tracks
     - 64.63% / 56.44%
     - 64.58% / 56.59%

The worst path after placement runs from a bank's group register through
a chain of 15 AND gates to the write address of bank 6's macro
(-25.56 ps on ideal clocks); the repairs after the tree met it, and
global routing closed at +30.72 ps. The wire-demand map
(runs/040-congestion.png) is that of run 039, densest over the hazard and
replay cells west of the middle, with no overflow on any layer. The
placed database is runs/040-floorplan.png.

Clock tree
----------

Run 039's tree stage called ``repair_clock_nets -max_wire_length 60``
twice, to put repeaters on the port wires once the clock muxes had moved
to the roots of their trees. The command splits every clock net over
60 um, and in run 039 it found three level-five tree nets as well as the
core_clk port wire. It put a BUFx16f at each of their drivers, and on the
second call two more in series behind one of them, on the same spot:

.. code-block:: text

   clkbuf_5_16_0_clk_regs (125.1, 41.3) -> wire8626 (122.5, 38.9)
     -> wire8627 (122.7, 38.6) -> wire8628 (122.7, 39.2) -> 10 leaf buffers

The ten leaf buffers behind the chain arrived about 63 ps late, and on
the ECO's wires core_clk read 104.1 ps of skew and 374.8 ps of insertion
at SS. The tree stage now repairs only the nets of the four clock ports
(``rsz::repair_net_cmd`` on each port net, 60 um), and leaves the tree's
own nets as the tree builder sized them.

The first tree of run 040 (commit f348314's ``flow/cts.tcl``) had no
such repeater, but its ungated registers still spread over 310.9 to
360.6 ps at the stage's check and came 24.8 ps later than the gated ones
on average, as in run 039 (308.5 to 362.2 ps). The stage's rule keeps
the delay buffer ahead of the ungated root when taking it out would widen
the spread, and one flop that the tree builder had hung on the branch net
``clknet_5_2_0_clk_regs`` stood 25 ps before every other ungated register:

.. code-block:: text

   [INFO FLW-0028] Removed 0 delay buffers ahead of clkbuf_regs_0_core_clk:
   ungated registers 310.9 to 360.6 ps, gated ones 304.6 to 342.4 ps,
   ungated 24.8 ps later on average.

Registers on a branch net of an ungated tree now move to the nearest leaf
buffer of their branch before the rule is applied. The second tree also
lacked the scan_clk wire's repeaters: the pin has an input buffer, and
the repair had stopped at the pin's own net, so the core tree's mean
register arrival under scan_clk was 378.3 ps (run 039: 363.1). The repair
now follows the buffers on a port net up to the first gate (commit
189766c). The third tree, the one kept:

.. code-block:: text

   [INFO FLW-0070] Moved 1 registers from branch nets of the ungated trees to leaf nets.
   [INFO FLW-0028] Removed 1 delay buffers ahead of clkbuf_regs_0_core_clk:
   ungated registers 313.6 to 340.0 ps, gated ones 304.6 to 342.4 ps,
   ungated 4.2 ps later on average.
   [INFO FLW-0025] The dfi tree has 2 scan delay buffers, mean arrival
   361.1 ps under scan_clk against 364.8 ps on the core tree.

.. list-table:: Tree stage, placement wires, SS
   :header-rows: 1

   * - Figure
     - Run 035
     - Run 039
     - Run 040, first tree
     - second tree
     - kept tree
   * - Ungated registers (ps)
     - 326.4 to 345.6
     - 308.5 to 362.2
     - 310.9 to 360.6
     - 313.6 to 340.0
     - 313.6 to 340.0
   * - Gated registers (ps)
     - 305.6 to 343.6
     - 297.1 to 341.9
     - 304.6 to 342.4
     - 304.6 to 342.4
     - 304.6 to 342.4
   * - Core tree under scan_clk, mean (ps)
     - 356.4
     - 363.1
     - 387.9
     - 378.3
     - 364.8

Detailed routing
----------------

Global routing left no overflow and met setup and hold on its estimates
(+30.72 and +9.66 ps), so the router started on it:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36285.   (iteration 0, 21 min)
   [INFO DRT-0199]   Number of violations = 4856.    (30 min)
   [INFO DRT-0199]   Number of violations = 3536.    (20 min)
   [INFO DRT-0199]   Number of violations = 66.      (10 min)
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 16:08:56, elapsed time = 01:30:27, ...
   [INFO FLW-0050] Router peak 44553 MB.

That is run 039's course (36,611 violations after the first iteration,
0 after the seventh) on 12 threads in place of 13, 19 minutes shorter and
at the same peak. On the routed wires the stage reads a worst hold of
-18.82 ps at FF, on input ports of the scheduler interface and scan_in
against the flow's input delay (run 039: -16.68 ps), which the ECO stage
repairs.

ECO, threshold swaps and repairs
--------------------------------

The ECO stage touched 875 nets with 396 hold buffers, in one start, and
its router went from 1,556 violations to 0 (peak 45.2 GB). Its scan
clock step left the core tree's registers at a mean of 292.9 ps and a
latest of 314.3 ps under scan_clk at SS (run 039: 294.3 and 360.2). On
the ECO's extraction setup is +10.50 ps and hold +9.70 ps, so
``5_3_vt`` planned no swap (run 039: +17.17 and -0.95 ps, 6 swaps).

``scripts/measure_clocks.tcl`` in functional mode on the threshold-swap
database and the ECO's SPEF, at SS by hand and at FF as the repair
stage's first step:

.. list-table::
   :header-rows: 1

   * - Figure, ECO's wires
     - Run 039
     - Run 040
   * - core_clk skew at SS (ps, at most 80)
     - 104.1
     - 46.7
   * - core_clk insertion at SS (ps, at most 350)
     - 374.8
     - 330.6
   * - Macro offsets at SS (ps early, 5 to 35)
     - 12.0 to 29.8
     - 7.6 to 27.5
   * - Macro offsets at FF (ps early, 5 to 35)
     - 0.1 to 21.2 (4 pins under 5)
     - 5.9 to 16.6

No tap of banks 0 to 3 read under 8 ps early at FF, so the repair stage
gave none a driver, and no net was over the slew limit:

.. code-block:: text

   [INFO FLW-0068] The macro taps of 0/rclk, 1/rclk on delaybuf_20_core_clk
   read 12.5 ps early or more at FF and keep their wire.
   [INFO FLW-0068] The macro taps of 0/wclk, 1/wclk on clkbuf_3_2_0_clk_regs
   read 8.8 ps early or more at FF and keep their wire.
   [INFO FLW-0068] The macro taps of 2/rclk, 2/wclk, 3/rclk, 3/wclk on
   clkbuf_leaf_30_clk read 14.4 ps early or more at FF and keep their wire.
   [INFO FLW-0069] 0 tap drivers for the macros of banks 0 to 3.
   [INFO FLW-0062] 0 driver clones for slew.

The closest offsets are those of bank 5 at FF (5.86 and 6.35 ps early),
under 1 ps from the floor of the window, on the ECO's extraction rather
than the sign-off's.

Where the run stands
--------------------

The repair stage touched no net, and its router's pass over the kept
wires found no violation (peak 44.4 GB). On its extraction setup is
+10.50 ps and hold +9.70 ps. The hold stage found no violation to repair
(``RSZ-0033``; router pass clean, peak 42.0 GB), and ``make finish`` and
``make views`` ran to the end (runs/040-final.png, ``make
picture-final``).

``make measure-clocks`` on the final database, with the repair stage's
extraction in place of the sign-off's (``MEASURE_SPEF_SS`` and
``MEASURE_SPEF_FF`` set to ``build/wct/5_4_fix.spef``), passes in both
modes at both corners:

.. list-table::
   :header-rows: 1

   * - Clock
     - Skew SS / FF (ps, at most 80)
     - Insertion SS / FF (ps, at most 350)
   * - core_clk
     - 46.7 / 34.4
     - 330.6 / 221.7
   * - dfi_clk
     - 12.0 / 11.5
     - 178.7 / 113.7
   * - ring_clk
     - 27.5 / 19.6
     - 163.9 / 103.0
   * - scan_clk, shift
     - 48.9 / 39.0
     - 321.7 / 209.1

The macro offsets read 5.9 to 16.6 ps early at FF and 7.6 to 27.5 at SS
in functional mode, and 6.0 to 28.2 in shift mode. Not run: the
sign-off (``signoff run signoff/wct.toml``), and the project's scripts
on its extraction (``make measure``, ``scan-shift``, ``measure-selftest``,
``views-check``). The views are in the build cache, not in ``views/``.
