Runs
====

Every run of the physical flow that decided something has a record here,
failed ones too. The table gives the stage reached and the figures at that
stage. Timing is at the SS corner with 5% OCV and the 10% macro derate, from
placement-stage wire estimates unless the stage says otherwise, so it is an
estimate until the routed design is extracted. The macros have a typical view
only, so every figure that crosses a macro is an estimate as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Standard-cell area (um2)
   * - :doc:`001-first-synthesis`
     - synthesis and floorplan
     - 
     - 
     - 
     - 
     - 
     - 15,327 (scan flops in)
   * - :doc:`002-constant-clock-gates`
     - global placement, checks failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`003-first-placement`
     - detailed placement
     - -183
     - -26.6
     - -2.3 (ideal clocks)
     - 0
     - 
     - 15,980
   * - :doc:`004-first-clock-trees`
     - clock trees, repair not finished
     - -215
     - -65.2
     - -131
     - 
     - 
     - about 16,620
   * - :doc:`005-replay-register`
     - detailed placement
     - -10.4
     - -0.03
     - -2.8 (ideal clocks)
     - 0
     - 
     - 
   * - :doc:`006-clock-trees`
     - clock trees and hold repair
     - -66.9
     - -1.57
     - +4.9
     - 
     - 
     - 
   * - :doc:`007-first-routing-attempt`
     - global routing; detailed routing stopped, netlist broken
     - +5.6 (global route)
     - 0
     - +5.0
     - 0
     - 
     - 
   * - :doc:`008-routing`
     - detailed routing, unfinished
     - +5.25 (global route)
     - 0
     - +5.0
     - 0
     - 17,095 in iteration 1; 27,827 in the second attempt, stopped
     - 16,375
   * - :doc:`009-insertion-probes`
     - clock trees only, two trials
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`010-layer-adjustment-probe`
     - global routing only
     - +6.09 (global route)
     - 0
     - +4.79
     - 0
     - 
     - 
   * - :doc:`011-routing-derated`
     - detailed routing, unfinished
     - +6.09 (global route)
     - 0
     - +4.79
     - 0
     - 22,234 after iteration 0
     - 
   * - :doc:`012-first-full-pass`
     - routed, GDS, whole sign-off run; ECO stopped
     - -40.3 (sign-off, routed)
     - -0.46
     - -2.2 at FF (func); -247 at SS (shift)
     - 0
     - 129 after iteration 3
     - 16,363
   * - :doc:`013-grid-probe`
     - power-grid probe on the placed database
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`014-clock-gate-probe`
     - clock trees only, probe
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`015-grid-design`
     - power-grid design, probe on run 012's placed database
     - 
     - 
     - 
     - 
     - no short M6 pieces (229 a net before)
     - 
   * - :doc:`016-clock-tree-probe`
     - clock trees and hold repair, probe on run 012's placed database
     - -31.5 (after the tree, estimate)
     - 
     - +4.9 in both modes (estimate)
     - 
     - 
     - 
   * - :doc:`018-eco-probe`
     - ECO on run 012's routed database, stopped in iteration 0 for memory
     - +7.3 (ECO repair, router's parasitics)
     - 
     - +5.0 (ECO repair)
     - 
     - 129 before; none after (not reached)
     - 
   * - :doc:`017-parasitics-correlation`
     - global-route estimate against run 012's extraction; global route on run 012's tree
     - +30.1 (global route after repair, fitted RC)
     - 
     - 
     - 
     - 
     - 
   * - :doc:`019-closure-run`
     - routed to no violation, GDS, views, sign-off (rtl check unfinished); ECO not run
     - -110.9 (sign-off, routed)
     - -1.39
     - met in both modes
     - 0
     - 0
     - 18,149
   * - :doc:`020-global-route-repair`
     - global route repaired again (``5_1_2_grt``); cut off in detailed routing
     - +28.8 (global route)
     - 0
     - +10.0 (flow.sdc, SS)
     - 0
     - 
     - 23,934 with the macros
   * - :doc:`021-rebuild`
     - rebuilt from synthesis, routed to no violation, GDS, views, sign-off (rtl check unfinished); ECO stopped
     - +3.6 (sign-off, routed)
     - 0
     - +0.6 (FF, both modes)
     - 0
     - 0
     - 18,177
   * - :doc:`022-eco`
     - ECO on run 021's routed database, router stopped twice (DRT-1231); whole sign-off of run 021's final database with the mended bench: SIGNOFF OPEN, electrical only
     - +3.6 (sign-off, routed, run 021's database)
     - 0
     - +0.6 (FF, both modes)
     - 0
     - 1,772 left when the ECO's router stopped; 0 in the final database
     - 18,177
   * - :doc:`023-reroute`
     - ECO with every net routed again from its guides, threshold swaps for setup, fill, views and whole sign-off: SIGNOFF PASS (29 checks), after the ECO database alone failed setup by 29.8 ps
     - +14.1 (sign-off, routed); -29.8 before the swaps
     - 0
     - +8.2 (FF, both modes)
     - 0
     - 0 after seven router iterations
     - 18,221
   * - :doc:`024-clock-tree-probe`
     - clock trees again on run 021's placement, three changes to the tree stage, no routing
     - -5.68 (clock trees, placement wires)
     - -0.013
     - +4.55
     - 
     - 
     - 
   * - :doc:`025-release-run`
     - ``make signoff`` from a clean clone (commit 9e6fc10, then b7486c3 with the views that it built): routed, ECO with every net routed again, two threshold swaps, views, SIGNOFF PASS (28 checks); the project's scripts pass but for scan_clk insertion at SS and one self-test expectation
     - +10.3 (sign-off, routed); -9.10 at global route
     - 0
     - +3.6 (FF, shift); +8.0 (FF, func)
     - 0
     - 0 after six router iterations, and after seven in the ECO
     - 18,197
   * - :doc:`026-eco-readback-probe`
     - the router on run 025's routed database with nothing changed, its first iteration only; no database written
     - 
     - 
     - 
     - 
     - 1,524 by 90% of the first iteration, then a stop (DRT-1231)
     - 
   * - :doc:`027-eco-kept-wires`
     - ``make signoff`` of commit 1bb6bc8 (ECO that keeps the untouched wires) on run 025's routed database, views committed as 2ab3c35: two ECO starts, 0 violations in 18.3 minutes of routing, no threshold swap, SIGNOFF PASS (28 checks); the project's scripts pass but for scan_clk insertion at SS. Release 1.0
     - +14.0 (sign-off, routed); +14.02 on the flow's extraction
     - 0
     - +5.5 (FF, shift); +7.5 (FF, func)
     - 0
     - 0 after six iterations of the ECO's router
     - 18,197
   * - :doc:`028-scan-clock-probe`
     - clock trees again on run 025's placement with the scan_clk pin's BUFx16f driving the core root's scan side; no routing
     - -1.98 (clock trees, placement wires)
     - -0.002
     - +5.01
     - 
     - 
     - 
   * - :doc:`029-scan-clock-global-route`
     - ``make global-route`` of commit 8c2587a (scan_clk rule of run 028): setup 32.8 ps worse than run 025 at global route, rule taken back, no detailed routing
     - -41.91 (global route)
     - -0.596
     - +9.82
     - 0
     - 
     - 23,935
   * - :doc:`030-scan-select-eco`
     - ``make signoff`` of commit 47d03e9 (ECO moves scan_clk's select gate for the core root next to its pin and sizes the dfi and ring scan delay chains again) on run 027's routed database, views committed as e53620a: one ECO start, 0 violations in 15.8 minutes of routing, no threshold swap, SIGNOFF PASS (28 checks); scan_clk insertion 337.1 ps at SS (399.8 in run 027). Release 1.1
     - +14.2 (sign-off, routed); +14.20 on the flow's extraction
     - 0
     - +7.4 (FF, both modes)
     - 0
     - 0 after four iterations of the ECO's router
     - 18,197
   * - :doc:`031-router-memory`
     - router memory probes on run 025's global route (release 1.1's build folder): iteration 0 only, no database written; jemalloc lowers the peak but changes the router's result, so the flow keeps glibc
     - 
     - 
     - 
     - 
     - 38,014 after iteration 0 with glibc (run 025); 37,450 with jemalloc
     - 
   * - :doc:`032-area-by-unit`
     - synthesis only: area by unit of release 1.1 and of the lookup admission revision (``make area-units``), the revision's steps and the attempts at 56%
     - 
     - 
     - 
     - 
     - 
     - 15,491.9 in flat synthesis (release 1.1: 15,504.3)
   * - :doc:`033-revision-global-route`
     - ``make global-route`` of commit f489c7d (lookup admission revision) from an empty folder on 13 threads: start utilization 61.29%, setup and hold met at global route, but core_clk insertion 362.0 ps at SS on placement estimates (one branch with two repair buffers), so no detailed routing
     - +24.66 (global route)
     - 0
     - +9.78
     - 0
     - 
     - 23,733
   * - :doc:`034-far-leaf-probe`
     - clock trees again on run 033's placement, twice: far leaves hung from a nearer branch buffer (374.1 ps, unchanged) and the tree's wire limit at 80 um (368.4 ps, 181 sinks over 350); the core tree is later as a whole, both changes taken out
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`035-port-mends-layout`
     - ``make finish`` of commit 69b124a (the four port mends) from an empty folder on 13 threads, then sign-off: start utilization 61.67%, routed clean, ECO with 464 hold buffers; SIGNOFF FAIL on one hold path (-1.72 ps at FF), 30 slew pins of one net at FF, two M6.W.3 markers and the old committed views
     - +15.5 (sign-off)
     - 0
     - -1.72 (sign-off, FF)
     - 0
     - 2 (M6.W.3)
     - 23,921 (ECO)
   * - :doc:`036-clock-root-probes`
     - clock-tree stage only, on run 033's placement: without the ungated root buffer 354.1 ps, with the gated root beside its mux as well 338.3 ps, but 2 to 5 macro clock pins then fall outside their window; not taken into the flow
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`037-repair-stages`
     - run 035's routed database through the new repair stages: trunk rule width to the minimum on M6 and M7, a driver for the north-west macro taps, driver clones for the slew net, hold on the extracted wires. First start left its five new nets unrouted (lvs opens); second start signed off all but the SS offsets of banks 0 to 3 (35.8 to 38.7 ps); third, with the taps' driver sized on the extracted wires: SIGNOFF OPEN (27 checks pass, size open), every project script passes
     - +22.3 (sign-off)
     - 0
     - +5.0 (sign-off, FF)
     - 0
     - 0
     - 23,922 (hold stage)
   * - :doc:`038-starvation-mend-eco`
     - run 037's routed database through the functional ECO stage ``5_6_rtl``: the starvation mend of commit dd8034e as 81 cells on the routed wires, one router start with no violation left; SIGNOFF OPEN (27 checks pass, size open), every project script passes
     - +22.1 (sign-off)
     - 0
     - +4.9 (sign-off, FF)
     - 0
     - 0
     - 18,172 (sign-off)
   * - :doc:`039-age-limit-run`
     - new run from ``rtl/`` with the per-lookup age limit (commit 0ef8021, 13 threads): global routing without overflow, detailed routing with no violation left after seven iterations (1 h 49 min, peak 44.5 GB); ECO and threshold swaps done; ``5_4_fix`` stopped on its tap check (taps of banks 0 to 3 on three tree buffers); on the ECO's wires core_clk reads 374.8 ps insertion and 104.1 ps skew at SS. Not signed off
     - +17.52 (threshold swaps, flow's timing)
     - 0
     - +8.14 (threshold swaps, flow's timing)
     - 0
     - 0
     - 24,247 (ECO, design area)
   * - :doc:`040-insert-guard-run`
     - new run from ``rtl/`` with the insert guard mend (commits 6456378 to 5e58873, 12 threads): the tree stage repairs only the clock port wires and moves a branch net's lone register to a leaf, after two trees that missed (delay buffer kept, scan_clk wire without repeaters); global routing without overflow, detailed routing with no violation after seven iterations (1 h 30 min, peak 44.6 GB); ECO, threshold swaps (none planned), repair and hold stages (nothing to repair), finish and views done; on the repair stage's extraction core_clk reads 46.7 ps skew and 330.6 ps insertion at SS and every clock figure passes. Not signed off
     - +10.50 (ECO's extraction, flow's timing)
     - 0
     - +9.70 (ECO's extraction, flow's timing)
     - 0
     - 0
     - 24,260 (ECO, design area)

How the flow runs
-----------------

The ECO stage repairs slew, setup and hold on the routed parasitics and
routes again only the nets that it touched; every other wire stays (since
commit 1bb6bc8). The router misreads the kept wires of the clock nets that
carry a non-default rule (run 026), so those nets leave their rule while
it runs and get it back after. A start that stops on a pin without an
access point lists that net, and make starts the stage again, three times
at most. In run 027 (release 1.0) it took two starts, 51 minutes in all,
and in run 030 (release 1.1), which began with run 027's list of such
nets, one start of about 25 minutes, against about two hours for the
earlier stage that routed every net again (run 025). Since run 030 the
stage also moves scan_clk's select gate for the core root next to its pin
and sizes the scan delay chains of the dfi and ring roots again
(``flow/eco_scan_clock.tcl``). The threshold-swap stage after it mends
setup that the new wires cost by swapping cells to faster flavours, which
keeps every wire. Since run 037 two repair stages follow, with their
routing steps in ``flow/eco_route.tcl``: ``5_4_fix`` makes the edits that
the sign-off of the routed design asked for (trunk rule width, the north-west
macro taps' driver, driver clones for slew) and extracts its wires in a
session of their own, and ``5_5_hold`` sizes the taps' driver and
repairs hold on that extraction. Both start the global router's
incremental mode before any edit, so that new nets get guides, and fail
when a touched net is left without wires. Run 038 added a functional ECO
stage ``5_6_rtl`` (``flow/eco_rtl.tcl``) with the same routing steps. It
put an RTL change into the routed database while the layout's synthesis
read ``rtl/`` with that change taken out by ``flow/layout_rtl.patch``, so
that the stages before it kept their hashes. Both run at commit 17a7dc4
only: from run 039 the layout is synthesised from ``rtl/`` again.

The detailed router's memory is the live data of the largest group of
tiles in its iteration 0, plus what glibc keeps of the groups before it
(run 031). The routing and ECO stages print the router's peak
(``FLW-0050``). Runs 025, 027 and 030 peaked at 44.6 GB (routing), 47.8,
45.7 and 45.2 GB (ECO) by the router's own count, with a 16 GB swap file
standing by outside the repository.

Release 1.1 (run 030) was ``make signoff`` in a clean clone of commit
47d03e9 whose build folder held run 027's stages up to detailed routing,
kept by their hashes; run 025 had built them from an empty folder on
commit 9e6fc10. The views that run 030 built were committed as e53620a,
and ``make signoff`` went on in the same clone. A first attempt at
scan_clk's insertion, a BUFx16f at the pin at the clock-tree stage (runs
028 and 029), was taken back when the global route after it read setup
32.8 ps worse.

CI passed in 714 seconds for commit d0ea9d4 and in 666 seconds for the
landing of run 030's records. A clean clone of commit d384f05 ran
``.ci/run`` in 829 seconds on this machine, beside a sign-off run, and one
of commit e9131b1 in 840 seconds, against the 20 minutes aimed at. The
parts of the second took: synthesis 5.2 minutes, global placement 1.5,
detailed placement 3.6, the early sign-off 1.9, with the function
sign-off (7.9 minutes) beside them. With the timing-driven pass of global
placement, a clean clone of commit 83a4a69 took 2,227 seconds (23.7
minutes of them in global placement).
