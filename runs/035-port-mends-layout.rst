035 Main with the four port mends, from an empty folder
=======================================================

Run 035 is ``make finish`` in a clean clone of commit 69b124a: the lookup
admission revision with the four port mends (readies gated by the reset
synchronizer, 11-bit CAM copy count, the bank-read guard, the ring node's
READ flag) and the floorplan check on the measured start utilization. It
runs on 13 threads from an empty build folder and started at 15:10.

Synthesis and floorplan
-----------------------

Synthesis gives 111,221 cells and 21,005.7 um2 with the macros, against
20,909.5 um2 for run 033's revision. The sign-off's size check on this
netlist (``signoff run --only size``) reads 102,410 logic cells against
at most 75,000, which is the ``wct:size`` row of the pending list. The
floorplan holds 16,963.9 um2 of cells, a start utilization of 61.67%
(run 033: 61.29%), so the mends cost 105.4 um2.

.. code-block:: text

   [INFO FLW-0002] Cells 16963.9 um2, macros 5617.9 um2, core 216.00 x 153.36 um, utilization 61.7% outside the macros.
   fail cells: 1.0241e+05 cells (at most 75000), buffers and ties aside; 50000 planned

Placement to global route
-------------------------

.. list-table:: Run 035 against run 033 (same flow, before the mends)
   :header-rows: 1

   * - Stage
     - Run 033
     - Run 035
   * - ``3_place``: setup, hold
     - +34.62 ps, +0.10 ps
     - +22.77 ps, -0.07 ps
   * - ``4_1_cts``: setup, hold
     - -19.21 ps, -49.59 ps
     - -104.76 ps, -38.32 ps
   * - ``4_cts``: setup, hold
     - -15.79 ps, +5.03 ps
     - -103.73 ps, +4.68 ps
   * - ``5_1_grt``: setup, hold
     - +28.29 ps, +9.21 ps
     - +27.92 ps, +9.68 ps
   * - ``5_1_2_grt``: setup, hold
     - +24.66 ps, +9.78 ps
     - +30.01 ps, +9.89 ps
   * - ``5_1_2_grt``: electrical report
     - none
     - none
   * - Global-route overflow, M2 and M3 use
     - 0, 63.7% and 56.6%
     - 0, 63.65% and 56.14%
   * - Global-route wire
     - 1,054,447 um
     - 1,040,377 um
   * - Design area after ``5_1_2_grt``
     - 23,733 um2
     - 23,878 um2
   * - core_clk insertion at ``5_1_2_grt``, placement estimate
     - 362.0 ps, 78 sinks over 350
     - 332.9 ps, none over 350
   * - core_clk skew, same
     - 70.4 ps
     - 44.5 ps

The worst paths after the clock trees are again the clock-gate enables of
the replay unit (``g_entry[6].state[2]`` to the gates of one enable), 105
ps short before the global route's repair, which closes them. Neither the
ready gates nor the bank-read counters appear among the worst paths of any
stage.

The placement moved enough that the core_clk tree no longer has run 033's
far branch: 345.0 ps of insertion at ``4_cts`` and 332.9 ps at global
route, with 44.5 ps of skew and every macro tap within its window, both on
placement estimates. Release 1.1 went from 331.8 ps at global route to
343.5 ps routed, so this tree is expected to stay under 350 ps with a few
picoseconds to spare. The clock-tree changes of run 036 were therefore
not taken into this run.

Stage times: synthesis 4 minutes, floorplan 1, global placement 21,
detailed placement 3, clock trees 12, hold repair 4, global route with
repair 28.

Detailed routing
----------------

Detailed routing ran from 16:23 to 17:59 and ended clean after its
optimization iterations, with 805,469 um of wire (M7 9,349 um, nothing on
M8 or M9). Iteration 0 left 22,852 violations and the third 3,674.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 16:56:00, elapsed time = 01:30:27, memory = 36107.90 (MB), peak = 43102.10 (MB)
   [INFO FLW-0050] Router peak 43102 MB.

The router's peak of 43.1 GB on the 47 GB machine needed the 16 GB swap
file, which held 1.6 GB during iteration 1 while CI ran beside it.

ECO and threshold swaps
-----------------------

The ECO stage (``flow/eco.tcl``) changed the scan clock roots as in run
030, repaired 35 slew violations with 38 buffers, found no setup violation
and put in 464 hold buffers for 418 endpoints, with 10 ps of margin on its
estimate. It touched 1,003 nets and kept every other wire. Its first start
stopped with one net (``net8797``) whose kept wire had lost pin access,
and the second start routed that net again and ended with no violation.
The router's peak in the ECO was 44.5 GB.

The threshold-swap stage planned no swap, since setup had 15.5 ps to spare
on the ECO's own extraction, but its hold check on that extraction found
one path 1.72 ps short at FF and stopped the stage:

.. code-block:: text

   [INFO FLW-0040] 0 cells swapped to another threshold flavour, every wire kept.
   worst slack max 15.52
   worst slack min -1.72
   Error: eco_vt.tcl, 75 hold slack -1.72 after the threshold swaps

The path is a scan shift step inside the replay unit
(``path_held[0][11]`` QN to ``path_above[0][9]`` SI, 0.19 ps of wire),
timed with ``scan_en`` free on core_clk: the capture flop's clock arrives
31.8 ps after the launch flop's. The ECO's repair had seen it above its
10 ps margin before the touched nets were routed. Since no swap was
planned, the database was finished from ``5_2_eco``
(``FLOW_FINISH_FROM=5_2_eco``), which gives the same cells and wires as
the swap stage would have, and sign-off judges that path in shift mode on
its own extraction.

Sign-off
--------

``make finish FLOW_FINISH_FROM=5_2_eco`` wrote the final database, GDS and
netlist in 4 minutes, ``make views`` the hand-off views in 4 more, and
``signoff run signoff/wct.toml -j 10 --record`` ran from 19:13 to 19:54
(runs/035-signoff.txt). Its verdict is SIGNOFF FAIL: 23 checks pass,
four fail and the size check is open on its pending row.

.. list-table:: Run 035's sign-off against release 1.1 (run 030)
   :header-rows: 1

   * - Check
     - Run 030
     - Run 035
   * - slack
     - pass, setup +14.2 ps, hold +7.4 ps at FF
     - setup +15.5 ps; hold -1.72 ps at FF in both modes, on the one scan
       shift path that stopped the threshold-swap stage
   * - electrical
     - pass, worst slew 286.4 ps at SS
     - 30 pins over 320 ps at FF and 16 at TT (worst 350.4 ps), all loads of
       ``net6576``, 99 NAND2 inputs driven by one BUFx24 (``place6577``)
   * - drc
     - pass on its windows
     - rule M6.W.3 twice at (109.55, 41.10) um: a vertical M6 wire whose
       width is an even multiple of the minimum
   * - rebuilt
     - pass
     - fails, as it must: ``views/`` still holds release 1.1's views
   * - size
     - pass under the limits of its day
     - open, ``wct:size`` (111,207 synthesized cells by the sign-off's count)
   * - every other check
     - pass
     - pass, among them lvs, equiv, rtl, gatesim, crossings, clocks, ir
       and mutants

The slew misses appear at TT and FF and not at SS; why this net's
transition is slower at the faster corners was not looked into. The only
M6 wires of double width that the flow asks for are the clock trunks
(``clock_trunk`` in ``flow/cts.tcl``, 0.064 um on M6 and M7), but the
wire under the marker was not queried. The hold path, the slew net and the M6
width are the work of the next round: an ECO stage on this routed
database for the first two, and the trunk rule for the third.

The routed layout is runs/035-final.png (``make picture-final
FLOW_FINISH_FROM=5_2_eco``, M2 to M7) and the placement coloured by unit
runs/035-floorplan.png (``make picture-floorplan``).

Project scripts
---------------

On the final database, with the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make measure``, clocks at SS
     - pass: core_clk insertion 329.6 ps, skew 51.6 ps (release 1.1:
       343.5 and 71.8); scan_clk in shift 322.6 and 51.6 ps; dfi_clk
       177.9 and 14.7 ps; ring_clk 141.2 and 15.9 ps; every macro clock
       offset within its window
   * - ``make measure``, clocks at FF
     - fail: core_clk 217.5 ps and 34.9 ps of skew, but the clock pins of
       hazard banks 0 to 3 (the north-west macros) stand -1.9 to 5.0 ps
       early against the planned 20 +/- 15 ps, in both modes
   * - ``make measure``, cells
     - pass: 3,745 hold buffers, 273.0 um2, 1.50% of 18,163.4 um2 of
       standard cells (under 10%); SLVT 14,801 of 117,434 cells, 12.60%
       (at most 25%); 66.03% of the core outside the macros in the final
       database
   * - ``make scan-shift``
     - pass, 16 chains, 20,070 flops
   * - ``make reset-x``
     - pass, 421 core cycles, no unknown
   * - ``make views-check``
     - pass, the views within 0.66 ps (SS) and 0.65 ps (FF) of the block

The FF offsets of the four north-west banks are the fifth item for the
ECO round. ``make measure-selftest`` had not finished when this record was
written.
