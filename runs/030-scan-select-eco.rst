030 scan_clk's core select gate at its pin, by ECO on run 027's routed database
================================================================================

Runs 025 and 027 missed scan_clk's insertion delay in scan shift at SS
(396.1 and 399.8 ps against the specification's 350 ps), while core_clk
met it on the same tree. The first attempt, a BUFx16f at the pin driving
the core root's scan side at the clock-tree stage (runs 028 and 029), was
taken back after global route read setup 32.8 ps worse. This run is the
second attempt. It changes only the ECO stage, so the clock-tree stage,
global route and detailed routing stay those of run 025, and the
functional trees stay as routed.

Cause, on run 027's routed database
-----------------------------------

At SS under scan_clk, on the routing stage's SPEF: the pin's ``BUFx4`` and
two ``BUFx6f`` repeaters bring scan_clk to the core root's scan select
gate (an ``AND2x2`` of scan_clk and test_mode beside the core mux) at
89.3 ps, and the gate's output reaches the mux at 108.0 ps. core_clk
reaches its own mux input at 42.1 ps. The repeaters come from the clock-tree
stage's ``repair_clock_nets -max_wire_length 60`` on the port wire, which
runs about 80 um north from the pin on the south edge to the core root and
on to the ``dfi`` root in the east; the ring root's select gate hangs on
the pin's buffer.

Probe
-----

``tests/probes/scan_select_probe.tcl`` moves the core root's select gate
next to the pin, feeds it from the port and times every wire on the
flow's placement estimate (clock wires on M5), on run 027's ``5_route``
database at SS under scan_clk:

.. list-table:: Select gate at the pin, placement wires, SS, scan_clk
   :header-rows: 1

   * - Case
     - Core tree: mean, latest (ps)
     - ``dfi`` and ring means (ps)
     - Slew at the mux input (ps)
   * - As routed (gate at the mux)
     - 370.1, 394.3
     - 364.4, 371.4
     - 
   * - ``AND2x2`` at the pin
     - 330.4, 354.6
     - 365.2, 372.8
     - 96.9
   * - ``AND2x4`` at the pin
     - 311.1, 335.3
     - 366.8, 374.5
     - 61.9
   * - ``AND2x6`` at the pin
     - 308.9, 333.1
     - 366.8, 374.5
     - 53.0

An ``AND2x4`` takes 59.0 ps off the latest core register; a larger gate
adds little, and an ``AND2x2`` leaves too little margin and a slow edge at
the mux. (A first, unscripted version of the same probe read 59.1 and 39.9
ps, the figures in ``flow/eco_scan_clock.tcl``.) The ``dfi`` and ring trees
do not move, so their scan delay chains must lose about 55 and 65 ps.

The change
----------

``flow/eco_scan_clock.tcl`` (commit 47d03e9), sourced by the ECO stage
after its cells are locked and before its repairs:

* The core root's scan select gate becomes an ``AND2x4`` in SLVT next to
  the scan_clk pin and takes scan_clk from the port. Its output reaches
  the core mux over a new net, ``scan_clk_core_trunk``, with the
  ``clock_trunk`` rule. A new net, because the routing stage's SPEF gave
  the old one a wire of a micron. That net is timed during the ECO with a
  wire capacitance estimated from its length (0.18 fF a micron) and no
  resistance.
* The pin's buffer and its repeaters keep the ``dfi`` and ring roots.
* The ``dfi`` and ring scan delay chains lose buffers at the mux end, one
  a round, until their tree's mean register arrival under scan_clk is
  within half a buffer of the core tree's, or the chain is empty.

The stage logged, at SS under scan_clk on the routed SPEF:

.. code-block:: text

   [INFO FLW-0040] Before the scan clock change, the core tree's 18791 registers: mean 357.3 ps, latest 396.9 ps under scan_clk at SS.
   [INFO FLW-0040] Before the scan clock change, the dfi tree's 950 registers: mean 346.1 ps, latest 361.6 ps under scan_clk at SS.
   [INFO FLW-0040] Before the scan clock change, the ring tree's 211 registers: mean 363.8 ps, latest 368.6 ps under scan_clk at SS.
   [INFO FLW-0043] The core root's scan select gate _200338__B_select is an AND2x4 next to the scan_clk pin and drives the core root's mux over 82 um.
   [INFO FLW-0046] After the scan clock change, the core tree has 0 scan delay buffers; its registers: mean 291.9 ps, latest 331.5 ps under scan_clk at SS.
   [INFO FLW-0046] After the scan clock change, the dfi tree has 0 scan delay buffers; its registers: mean 297.1 ps, latest 312.6 ps under scan_clk at SS.
   [INFO FLW-0046] After the scan clock change, the ring tree has 7 scan delay buffers; its registers: mean 295.1 ps, latest 300.0 ps under scan_clk at SS.

The ``dfi`` chain lost all three buffers and the ring chain four of
eleven. The ``dfi`` tree ends 5.2 ps after the core tree's mean, because
its chain is empty. Detailed placement put the gate at (103.95, 3.24), beside
the pin's buffer.

How the run was made
--------------------

``make finish views WCT_THREADS=13`` in a clean clone of commit 47d03e9.
The build folder was a copy of run 027's, so every stage up to detailed
routing was kept by its hash, and the run began at the ECO. The views
that it wrote were committed as commit e53620a; the clone moved to it,
and ``make signoff WCT_THREADS=13 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record``
went on from there, keeping every stage by its hash.

ECO
---

The ECO's repairs were run 027's but for the shift paths. There were the
same 65 slew repairs (71 buffers) and the same three setup endpoints.
There were 386 hold endpoints against 379, and 391 hold buffers against
380. The stage touched 929 nets (901). The 540 kept nets that have a
non-default rule left it while the router ran.

The router ran in one start, with no pin left without an access point.
The copied build folder held run 027's list of nets whose pins had lost
their access points (``net8311``), so that net lost its wires and was
routed with the touched ones from the first start; from an empty folder
the stage would first stop on it with DRT-1231 and start again, as in
run 027.
Pin access took 3.8 minutes, and routing took 15.8 minutes on 13
threads, with a peak of 45.2 GB by the router's own count. The whole
stage took about 25 minutes (run 027: two starts, 51 minutes).

.. list-table:: ECO router, 13 threads
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
   * - Violations after it
     - 2,961
     - 113
     - 65
     - 0
   * - Time (min)
     - 7.5
     - 7.3
     - 0.5
     - 0.5

``tests/probes/wire_dump.tcl`` on ``5_route`` and ``5_2_eco``, compared
net by net: 117,042 of 118,100 routed nets unchanged, 1,050 changed, 8
removed (the seven delay buffers' nets and the old trunk) and 464 new.

On the extraction of the ECO's wires the flow read setup +14.20 ps and
hold +7.38 ps (run 027: +14.02 and +7.50), and the threshold-swap stage
planned no swap. Fill, GDS and views followed. The LEF abstract is
unchanged. The Liberty views moved by up to 1.2 ps at SS and 0.65 ps at
FF, the most at ``scan_in[5]`` against core_clk, whose shift path gained
hold buffers.

Sign-off
--------

The sign-off (``signoff run signoff/wct.toml -j 10 --record``, 43
minutes) gave SIGNOFF PASS with 28 checks passed; runs/030-signoff.txt
holds its lines. The ``rebuilt`` check found the committed views equal to
the ones that the run built.

.. list-table:: Sign-off of run 030 (run 027 in brackets)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, SS, func
     - +14.2 ps (+14.0)
   * - Hold, worst
     - +7.4 ps at FF, the same path in both modes (+5.5 at FF in shift)
   * - Hold, shift at SS
     - +20.5 ps
   * - Slew, worst at SS
     - 286.4 ps against 320, at a scan enable pin (286.6)
   * - Router violations, DRC
     - 0, 0 (the deck's windows)
   * - Wire
     - 858.9 mm (858.8)
   * - Standard-cell area
     - 18,197 um2 (the same)
   * - Power (TT, workload)
     - 117.3 mW (estimate; the same)
   * - Static IR drop
     - 2.53% on VDD, 1.84% on VSS (estimate; the same)
   * - Mutants caught
     - 93.3%, control 95.0% (the same)

The drop map is runs/030-drop-map.png and the layout picture
runs/030-final.png.

Project scripts
---------------

.. list-table:: The project's scripts on run 030's final database
   :header-rows: 1

   * - Script
     - Result
   * - ``make measure``, clocks
     - scan_clk at SS: insertion 337.1 ps (run 027: 399.8), skew 71.8 ps;
       at FF 220.9 and 54.0 (261.1 and 54.2). core_clk at SS 343.5 and
       71.8 ps, at FF 231.4 and 54.0. dfi_clk (189.5 and 20.2 ps at SS)
       and ring_clk (137.8 and 12.8) met. All 24 planned offsets within
       15 ps of 20 ps early, at SS (10.8 to 28.1 ps) and at FF (6.4 to
       17.1 ps), in both modes
   * - ``make measure``, cells
     - 4,249 hold buffers, 309.8 um2, 1.70% of the standard-cell area
       (4,238); SLVT 12.17% of the cells; utilization outside the macros
       66.15%
   * - ``make scan-shift``
     - 16 chains, 19,940 flops, every chain shifted
   * - ``make measure-selftest``
     - 19 of 19 expectations held
   * - ``make reset-x``
     - 421 core cycles checked, 0 unknown
   * - ``make views-check``
     - every input and output group within 5 ps: worst difference 0.75 ps
       at SS and 0.78 ps at FF (run 027: the same)

So ``make signoff`` ended with every part passing: the sign-off, the
clock, cell, scan, self-test, reset and view scripts. scan_clk's insertion
at SS, open since run 012 and missed by the first attempt (runs 028 and
029), is met on the second, with 12.9 ps to spare, and its row leaves
``signoff/pending``. This database is release 1.1 (commit e53620a);
runs/signoff.csv holds its sign-off's figures. The pending list still
holds the lookups on 17 of 40 seeds and the bench rows, so ``signoff run
signoff/wct.toml --release`` was not run.

What this run does not show: the ECO timed the new trunk with a lumped
capacitance and no resistance while it sized the scan delay chains, so
the ``dfi`` and ring trees' balance under scan_clk after routing was read
only through the sign-off's shift-mode hold (+20.5 ps at SS, +7.4 ps at
FF) and the scan_clk skew over all 19,952 sinks (71.8 ps), not tree by
tree. A build from an empty folder builds the clock-tree stage's old scan
side first and changes it in the ECO; that path was not run from an empty
folder.
