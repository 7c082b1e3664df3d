012 First full pass: routed database, GDS and the whole sign-off
=================================================================

This run rebuilt ``wct`` from the committed files on a machine with an
empty build folder, from synthesis to GDS, and ran the whole sign-off,
``signoff run signoff/wct.toml --record`` (both modes, every corner, every
group), then the target scripts. It is the first routed database of the
project. It is not clean: four router iterations left 129 violations, the
ECO was stopped, and the power grid drops far more than the limit. Every
miss stands in ``signoff/pending`` with its figure.

Commits and threads
-------------------

The stages up to detailed routing ran the flow of commit f33ca05 (the RTL
of the freeze, 6b4b6ab, and the clock-tree stage of dddc155, which puts the
clock muxes back beside their ports). The finish stage ran commit 7dcfa66,
which gives the filler placer fillers of every threshold flavour: with LVT
fillers only, it stopped with DPL-0050 on the routed database. Synthesis
to global routing ran on 14 threads, routing and finish on 13.

==========================  ============  ======================================
Stage                       Time          Result
==========================  ============  ======================================
Synthesis                   4 min         100,037 cells
Floorplan                   1 min         frozen outline, 220.32 x 157.68 um
Global placement            17 min
Repair, detailed placement  3 min         setup -10.35 ps at SS (estimate)
Clock trees, macro taps     7 min         insertion 411 ps at SS (tree report)
Scan reorder, hold repair   3 min
Global route and repair     8 min         setup +5.01 ps, hold +5.00 ps, 0 overflow
Detailed routing            93 min        129 violations after iteration 3
ECO                         stopped       see below
Finish and GDS              2 min         fill, 6_final.odb, DEF, netlist, GDS
Sign-off run                see below
==========================  ============  ======================================

Congestion
----------

Global routing, with the layer adjustments of run 010, had no overflow:

=====  ==========  ==========  =======
Layer  Tracks      Demand      Usage
=====  ==========  ==========  =======
M2     385,494     229,004     59.4%
M3     682,233     376,553     55.2%
M4     689,204     341,939     49.6%
M5     896,058     232,736     26.0%
M6     640,207     160,688     25.1%
M7     733,384     27,823      3.8%
=====  ==========  ==========  =======

.. image:: 012-congestion.png

The picture (``make picture-congestion``) shows the wire demand that the
placement gives (RUDY) on the global-route database. The crowded area is
left of the middle and above it. Of the 89 routing faults that the
sign-off's routing check lists, 52 lie there, in x 40 to 80 um and y 80 to
160 um.

Detailed routing
----------------

The router ran four iterations (``-droute_end_iter 3``; it counts from 0)
with a peak of 40.8 GB:

=========  ========  ===========
Iteration  Time      Violations
=========  ========  ===========
0          22 min    34,391
1          34 min    5,018
2          24 min    3,767
3          13 min    129
=========  ========  ===========

Iteration 0 took 22 minutes here on 13 threads, against 77 in run 011 on
8 threads beside other runs. The routing converges, and the bound of four
iterations, set for the session, is what left the 129. Most are
end-of-line and spacing faults on M2 and M3, many of them against the
power grid.

ECO
---

The ECO stage read the router's parasitics, saw setup at -40.3 ps and hold
at -2.2 ps, and repaired them to +7.3 ps and +5.0 ps with 235 hold buffers,
31 resized cells and 27 other buffers (595 nets touched). Its
``detailed_route`` then routed the whole die again from iteration 0: after
21 minutes that iteration had left 4,098 violations, against 129 before.
It was stopped in its second iteration, since it would not have ended
within the session, and the finish stage took the routed database without
the ECO. An ECO on this database needs a router run that keeps the
untouched wires.

Sign-off
--------

The whole run took 47 minutes on 12 cores and ended SIGNOFF FAIL
(excerpt in ``012-signoff.txt``; the whole report, as signoff wrote it to
``build/signoff/wct/report.json``, in ``012-signoff-report.json``; figures
in ``signoff.csv``, written with ``--record``). Lock, design, bench, coverage, mutants and size passed;
frozen, rebuilt, levels and faults had nothing to judge. Gatesim, equiv,
rtl, structure, crossings, placement, macros, grid, antenna, power,
corners, parasitics, clocks, sdc, constrained and exceptions passed every
item of their own and failed only because ``signoff/pending`` still listed
them from before routing; those rows are now gone, as are the rows of
record and of the die-area goal. Open on the list:

- routing: 89 rule faults from the router's last 129 violations.
- drc: 129 markers of M6.W.2 from the power grid's via stacks, and 6 at
  one router fault (the deck ran on 74 of 368 windows, which it draws).
- lvs: 8 shorts, each at a router fault.
- slack: as below.
- electrical: 56 pins over the 320 ps slew limit at SS, 22 at FF.
- ir: as below.
- goals: 999.2 writes a kcycle against 1,000, as before.

With the pending list as it now stands, the same results give SIGNOFF
OPEN.

Worst paths
-----------

Setup, func at SS, -40.3 ps, 42 endpoints, 0.46 ns in all: from the replay
queue's ``slot_entry0[28]`` to ``g_entry[30].direct``, 24 levels of logic
from 0.372 ns of clock to 1.499 ns. The ECO's repair met it on the same
parasitics.

Hold, func at FF, -2.2 ps, 10 endpoints: from ``u_idtab`` entries to scan
inputs of the CAM (``u_hazard.u_cam.g_entry[95].count[2]`` SI).

Shift mode at SS and TT: hold -247 ps on 115 endpoints, from
``u_ring.u_handshake.req`` to its synchronizer's first stage, removal -62
ps from ``ring_rst_n``, and output hold -148 ps at ``ring_out_valid``. In
shift mode the three trees share ``scan_clk`` and the ring tree is far
shorter than the core tree; the flow repairs hold in func mode only.

Power grid
----------

Static drop is 20.1% on VDD and 20.7% on VSS, at 0.113 W over the die
(3.25 W/mm2), with the 12 VDD and 15 VSS feed points of the sign-off
configuration. The worst drop (20 um bins, mV):

.. code-block:: text

   y\x   0   20   40   60   80  100  120  140  160  180  200
   140 140  113  113   75   57   49   50   55   65   70   92
   120 137  132  106   72   54   46   47   52   63   83   96
   100  72   64   63   55   47   42   44   47   51   60   63
    80  51   47   44   40   36   34   38   39   39   45   46
    60  43   40   38   36   33   31   33   34   34   34   37
    40  63   60   56   46   38   36   45   57   57   67   67
    20 117   94   94   64   49   44   50   61   68   73   77
     0 122  117   95   68   53   47   51   62   62   74   74

Even the middle of the die drops 31 mV, over the 21 mV that 3% allows, and
the corners with macros drop four times that. The grid has M1 and M2
rails, M5 straps of 0.12 um and M6 straps of 0.288 um at 5.4 um, and M8
and M9 straps at 21.6 um; M5 joins M8 through single stacks, and nothing
runs on M7. The same stacks give the 129 DRC markers of M6.W.2: each M5 to
M8 stack lands on a 0.054 x 0.99 um piece of M6, over the 640 nm that the
rule allows (seen at 51.06, 93.46 on VSS). The grid is the next change to
the floorplan stage.

Target scripts
--------------

``make measure-clocks`` and ``make measure-cells`` on the sign-off's
parasitics of this run; ``make scan-shift`` on the final database:

.. code-block:: text

   FIGURE skew_ps/core_clk/ss 84.27        FIGURE skew_ps/core_clk/ff 60.64
   FIGURE insertion_ps/core_clk/ss 414.59  FIGURE insertion_ps/core_clk/ff 267.37
   FAIL offset: 2 of 24 pins at SS (g_bank[5] rclk 35.3 ps, g_bank[6] rclk 1.2 ps early)
   FAIL offset: 5 of 24 pins at FF (g_bank[2], [3] and [6], -1.9 to 1.8 ps early)
   PASS hold_area: 2330 buffers named hold*, 169.9 um2, 1.04% of 16363.2 um2
   PASS slvt: 13703 of 105773 cells, 12.96% against 25%
   FIGURE utilization_outside_macros_pct 59.49
   PASS scan_shift: 16 chains, 17984 flops, 2846 edges

The insertion at SS includes three delay buffers at the root of the
tree of ungated registers, 75 ps. The tree builder's latency balancing
(CTS-0036, 36 delay buffers on core_clk) adds them so that the ungated
registers are clocked as late as those behind the clock gates. The
insertion is therefore set by the gated branches, the gate and the tree
below it; a shallower gated branch shortens every path by the same. ``make reset-x`` passed.

``make measure-selftest`` on this database passed its 15 expectations:
each target script and the scan shift fail on their bad inputs and pass
on the good ones.

Layout
------

.. image:: 012-final.png

The final database with M2 to M7 (``make picture-final``).
