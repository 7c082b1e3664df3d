021 Rebuild from synthesis with the new global-route stage
==========================================================

Run 021 rebuilds ``wct`` from the committed files of commit 69a8da4 on a
new machine with an empty build folder (synthesis to global route on 12
threads, detailed routing on 13). RTL and flow are those of run 020, so the
run shows whether the stage ``5_1_2_grt`` holds its figures through
detailed routing. The testbench changes of commits b82537d and later do not
touch the flow's inputs.

Front end
---------

Every stage up to global route gave exactly the figures of runs 019 and
020, so the flow repeats at a fixed thread count on a new machine.

.. list-table:: Stage times, 12 threads
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 5.7 min
     - as run 019
   * - floorplan
     - 0.5 min
     - frozen outline
   * - global placement
     - 24.2 min
     - 
   * - repair and detailed placement
     - 4.5 min
     - setup +33.8 ps, hold +4.3 ps, 22,954 um2 with the macros
   * - clock trees
     - 16.1 min
     - 364 ICGx3 in SLVT with 187 copies, 514 gated root buffers
       removed, no delay buffer removed (ungated registers 9.0 ps later
       than gated ones), 3 and 11 scan delay buffers
   * - hold repair after the tree
     - 8.0 min
     - setup -5.75 ps, hold +5.00 ps
   * - global route and repair (``5_1_grt``)
     - 47.4 min
     - setup -112.76 ps, TNS -1.21 ns, hold +1.07 ps (stale routes)
   * - fresh global route and repair (``5_1_2_grt``)
     - 14.0 min
     - setup +28.78 ps, TNS 0, hold +10.00 ps, no slew or capacitance
       violation, no overflow, 23,934 um2 with the macros

Detailed routing
----------------

The router converged to no violation in six iterations and 113.5 minutes
on 13 threads (run 019: 107.7). Its memory peaked at 44.2 GB by its own
count, with 3.3 GB of the machine left at the worst; the 16 GB swap file
that stood by was not used.

.. list-table:: Router iterations, 13 threads (run 019 in brackets)
   :header-rows: 1

   * - Iteration
     - Time (min)
     - Violations after it
   * - 0
     - 28.2 (25.1)
     - 37,945 (37,682)
   * - 1
     - 40.5 (35.0)
     - 5,623 (5,768)
   * - 2
     - 27.0 (22.5)
     - 4,279 (4,245)
   * - 3
     - 14.0 (13.0)
     - 100 (133)
   * - 4
     - 3.4 (4.0)
     - 1 (3)
   * - 5
     - 0.4 (0.1)
     - 0 (0)

The routed wires total 862.7 mm, with 1.42 million vias.

The ECO stage, stopped
----------------------

The ECO stage read the routing stage's SPEF and found setup +3.59 ps and
hold +0.59 ps under ``flow.sdc``, six nets over the slew limit with its
margin, and two endpoints each inside its setup and hold margins. It put
in five slew buffers, one load-splitting buffer, one pin swap and two hold
buffers, which touched 18 nets:

.. code-block:: text

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0030] ECO touched 18 nets.
   [INFO FLW-0032] Routed database has 0 violations before the ECO.

Its router then had to visit the whole die once more (about 40 minutes and
42 GB, run 018), which would have left the session no time for the
sign-off, so the stage was stopped in the router's pin-access step. The
finish stage ran from the routed database instead (``make finish
FLOW_FINISH_FROM=5_route``, 2.5 minutes), and ``make views`` wrote the
hand-off views (5.5 minutes on 4 threads).

Sign-off
--------

``signoff run signoff/wct.toml -j 11 --record`` ran on the finished
database from 19:03. The results below were read from its log, with every
group but rtl, levels, goals, faults and record finished when the run was
stopped at 20:10 for the landing (the rtl check had run 67 minutes), so the
run has no verdict and runs/signoff.csv was not recorded. An excerpt of the
log is in ``021-signoff.txt``. The bench, coverage and mutants groups ran the testbench of
commit 6e6d1a9; the bench cases of commit 11bbc51 came later and were run
only on their own (twelve runs pass, mutants 28 of 30 caught).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 019
     - Run 021
   * - slack, setup func
     - -110.9 ps at SS, 54 endpoints
     - +3.6 ps at SS, +261 ps at TT, +351 ps at FF
   * - slack, hold
     - met in both modes
     - met in both modes, worst +0.6 ps at FF
   * - electrical, slew
     - 368 pins at SS, worst 558 ps
     - 190 pins at SS, 152 at TT, 180 at FF, worst 437 ps
   * - routing, drc, lvs
     - pass
     - pass
   * - ir
     - 2.53% VDD, 1.84% VSS
     - 2.52% VDD, 1.84% VSS (estimates)
   * - gatesim
     - test=resets,seed=3 fails from three starts
     - the same, FLUSH (2, 13) at 8192.8 ns
   * - mutants
     - pass
     - pass, survivors 0, 3, 26 and 105 listed

The setup miss of run 019 is gone: the fresh global route after the hold
buffers and its repair carried through detailed routing, with +28.8 ps at
global route and +3.6 ps on the sign-off's extraction. The worst path now
runs from a replay-queue register into hazard bank 2's macro. The slew
failures sit on six nets that global route saw within the limit. The
pending row ``wct:slack`` had nothing left under it and was removed.

The project's own scripts ran on the same database: ``make measure``
(clocks below), ``make scan-shift`` (16 chains, 19,940 flops, 19.7
minutes), ``make reset-x`` (pass) and ``make views-check``.
``make measure-selftest`` was not run. The view check passes at SS
(every port group within 4.48 ps) and fails at FF on two outputs, whose
clock-to-output the view gives early by 5.0 ps (sch_fl_ready[1]) and 5.5
ps (sch_grant_valid) against the 5 ps allowed.

.. list-table:: Clocks, ``make measure`` on run 021
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - core_clk insertion
     - 392.2 ps (over 350)
     - 257.4 ps
   * - core_clk skew among unscheduled sinks
     - 104.2 ps (over 80)
     - 77.4 ps
   * - scan_clk insertion in shift
     - 418.3 ps (over 350)
     - 
   * - macro clock offsets within 20 +/- 15 ps
     - 23 of 24 (bank 0 wclk 38.6 ps)
     - 24 of 24

The clock figures are those of run 019 within a picosecond, since the tree
is the same. ``make measure`` also gives 3,804 hold buffers (1.53% of the
18,176.8 um2 of standard cells), 12.44% SLVT cells (14,631 of 117,588) and
66.1% utilization outside the macros, and ``make skew-plan
SKEW_PLAN_RUN=021`` wrote the achieved columns of the clock plan from these
results. runs/020 gives the cause of the tail.

Gate-level reset runs
---------------------

The reference model's fix for requests held behind a marker (commit
b82537d) cleared the RTL failure of seed 125 but not the gate-level one:
the final netlist still fails test=resets,seed=3 from the random starts
seed2 and seed3 and from all ones, with FLUSH (2, 13) not completed at
8192.8 ns, and passes from seed1. The sign-off draws the netlist's stimulus
apart from the RTL's, so the same stimulus has not yet been run on the RTL,
and the cause is still open.
