025 Release run of commit 9e6fc10
================================

Run 025 is ``make signoff`` on a clean clone with an empty build folder,
on 13 threads (``WCT_THREADS=13 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record``).
It is the first routed run with the clock-tree rules of run 024 and the
first with every port buffer placed at its pin. Its final database, with
the views committed as commit b7486c3, signed off (SIGNOFF PASS), with
scan_clk's insertion at SS the one target of the project's scripts that
it misses. Release 1.0 is not this database but run 027's, which took
this run's routed database through the ECO stage that keeps the
untouched wires (runs/027).

The run began on commit 8c9caaa at 07:25. During its global placement the
cause of views-check's miss at FF was measured on run 023's database (see
below), and the fix went into the placement stage as commit 9e6fc10. The
run was stopped in the clock-tree stage and started again on commit 9e6fc10
in the same build folder at 07:59. Synthesis, floorplan and global placement
have the same inputs in both commits, so their hashes matched and they were
kept. Their outputs are byte for byte those of run 021 (the netlist and
``3_1_place_gp.odb`` have the same SHA-256), so the thread count does not
change them.

Port buffers
------------

On run 023's final database at FF, the two outputs that views-check fails
reach their pins over long wires behind their port buffers:

.. list-table::
   :header-rows: 1

   * - Port
     - Buffer to pin (um)
     - Buffer output (ps)
     - Port (ps)
   * - ``sch_grant_valid``
     - 171.3
     - 285.1
     - 333.8
   * - ``sch_fl_ready[1]``
     - 132.6
     - 272.5
     - 308.8
   * - ``sch_fl_ready[0]``
     - 2.8
     - 326.2
     - 326.7

The view turns that wire into pin capacitance (31.9 fF at
``sch_grant_valid``) and times the buffer alone into it, which leaves out
the wire's resistance. The global placer may put a port buffer anywhere on
the line to its logic, since the wire length is the same. The placement
stage now moves each of the 402 port buffers to the core edge at its pin
before repair. On run 021's global placement no buffer was then more than
5.1 um from its pin after legalization (171.3 um before), and setup, hold
and area were unchanged (+33.81 ps, +4.32 ps, 22,955 um2).

Front end
---------

.. list-table:: Stage times and figures, 13 threads (run 021 in brackets)
   :header-rows: 1

   * - Stage
     - Time (min)
     - Figures
   * - synthesis
     - 4.1 (5.7)
     - as run 021
   * - floorplan
     - 0.4 (0.5)
     - frozen outline
   * - global placement
     - 18.4 (24.2)
     - as run 021
   * - repair and detailed placement
     - 1.6 (4.5)
     - setup +33.81 ps, hold +4.32 ps, 22,955 um2 (22,954)
   * - clock trees
     - 13.2 (16.1)
     - 364 ICGx3 in SLVT with 151 copies, 36 lone registers joined to a
       group, 29 delay buffers (70), the ungated registers' delay buffer
       removed, 3 and 11 scan delay buffers
   * - hold repair after the tree
     - 4.5 (8.0)
     - setup -5.68 ps (-5.75), hold +4.84 ps (+5.00), 1,451 hold buffers
       (1,661)
   * - global route and repair (``5_1_grt``)
     - 30.0 (47.4)
     - setup -18.36 ps (-112.76), hold -6.66 ps (+1.07), stale routes
   * - fresh global route and repair (``5_1_2_grt``)
     - 13.2 (14.0)
     - setup -9.10 ps (+28.78), hold +1.55 ps (+10.00), no overflow,
       32 pins over the slew limit (none), 23,913 um2 (23,934)

The clock-tree stages gave the figures of run 024's probe to within a few
picoseconds, so the port buffers changed little there.

The fresh global route missed twice. The hold repair stopped at +1.55 ps
against its 10 ps margin (``RSZ-0064``) on a scan input of the replay
queue, and one net (``net4078``, a ``BUFx5`` from placement repair driving
32 ``NAND2`` inputs over 47 by 21 um) ended at 496 ps of slew against 320.
The stage's slew repair had found 43 violations and left none, so the net
was spoiled by a later step of the stage (setup repair or legalization),
which was not traced. The one setup miss runs through it (262 ps in the
``INVx1`` behind it):

.. code-block:: text

   37.61 1075.89 v place4079/Y (BUFx5_ASAP7_75t_L)
  262.14 1338.04 ^ _172885_/Y (INVx1_ASAP7_75t_R)
  65.13 1403.17 ^ _195890_/Y (OA21x2_ASAP7_75t_R)
         -9.10   slack (VIOLATED)

Detailed routing went on from this database, since the ECO stage repairs
slew with a 20% margin and setup and hold with 10 ps on the routed
parasitics, and routes every net again after it.

Detailed routing
----------------

The router converged to no violation in six iterations and 106.0 minutes
on 13 threads (run 021: 113.5), with a peak of 44.6 GB by its own count.
The wires total 858.5 mm with 1.42 million vias.

.. list-table:: Router iterations, 13 threads (run 021 in brackets)
   :header-rows: 1

   * - Iteration
     - Time (min)
     - Violations after it
   * - 0
     - 24.2 (28.2)
     - 38,014 (37,945)
   * - 1
     - 37.4 (40.5)
     - 5,708 (5,623)
   * - 2
     - 25.8 (27.0)
     - 4,017 (4,279)
   * - 3
     - 12.4 (14.0)
     - 128 (100)
   * - 4
     - 3.9 (3.4)
     - 2 (1)
   * - 5
     - 2.2 (0.4)
     - 0 (0)

ECO
---

The ECO stage read the routing stage's SPEF and found setup -38.61 ps and
hold +3.59 ps under ``flow.sdc``. It put in 71 buffers on 65 nets over the
slew limit with its margin, one load-splitting buffer and one threshold
swap for the three endpoints inside the setup margin, and hold buffers for
379 endpoints inside the hold margin:

.. code-block:: text

   worst slack max -38.61
   worst slack min 3.59
   [INFO RSZ-0034] Found 65 slew violations.
   [INFO RSZ-0038] Inserted 71 buffers in 65 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0046] Found 379 endpoints with hold violations.

The slew buffers alone took setup from -38.61 to +3.30 ps, so the routed
miss was again the slow net of the global route. The setup repair then
reached +14.06 ps (its margin is 10):

.. code-block:: text

   Iter | ... |  WNS   | ... | Worst
      0* | ... |  3.300 | ... | u_hazard.g_bank\[2\].u_bank.read_removing\[0\]$_DFF_P_/D
      5* | ... | 14.060 | ... | u_hazard.u_replay.g_entry\[11\].block$_SDFF_PN0_/D
   [INFO FLW-0030] ECO touched 900 nets; the wires of all 117886 routed nets are drawn again from their guides.

The router took the whole die again and converged in seven iterations and
106.2 minutes on 13 threads (run 023: 119.3), with a peak of 47.8 GB by its
own count and about 3 GB of the 16 GB swap file in use.

.. list-table:: ECO router, violations after each iteration (run 023 in brackets)
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 38,343
     - 5,689
     - 4,258
     - 123
     - 30
     - 15
     - 0

Threshold swaps
---------------

On the extraction of the ECO's wires the flow read setup +9.02 ps and hold
+7.29 ps, against -29.8 ps of setup at sign-off for run 023's ECO database.
The stage planned and applied two swaps to faster flavours and checked
every wire unchanged:

.. code-block:: text

   worst slack max 9.02
   worst slack min 7.29
   [INFO FLW-0041] 2 threshold swaps planned.
   [INFO FLW-0040] 2 cells swapped to another threshold flavour, every wire kept.
   worst slack max 10.27
   worst slack min 7.29

Views and sign-off
------------------

The finish stage (fill, GDS) ended at 13:04 on the first day, and the
session ended while the views were written. In the next session ``make
signoff`` ran again in the same clone and build folder. Every stage
through ``6_final`` was kept by its hash, and ``make views`` wrote the
views again. The sign-off's ``rebuilt`` check then failed on all three
committed views, which were still run 023's: the LEF's obstructions end
at 156.267 um against 156.331, and the Liberty views differ in 1,731 (FF)
and 1,811 (SS) entries, for example the pin capacitance of ``core_clk``,
now 3.1 fF at FF against 9.6 (the tree of run 024 starts with a
``BUFx16f`` at the pin). That sign-off was stopped after five minutes.
The views that the run had built were committed as commit b7486c3, which
changes nothing but ``views/``, the clone was moved to that commit, and
``make signoff`` ran from 13:23. No input of a flow stage had changed, so
every stage was kept again and only the views were written anew (6
minutes).

The sign-off (``signoff run signoff/wct.toml -j 10 --record``, 49 minutes)
gave SIGNOFF PASS with 28 checks passed; ``lock`` was not applicable in
the clone, and ``signoff lock`` in the project's own checkout gave LOCK
PASS. runs/025-signoff.txt holds its lines. Its figures:

.. list-table:: Sign-off of run 025 (run 023 in brackets)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, SS, func
     - +10.3 ps (+14.1)
   * - Hold, worst
     - +3.6 ps at FF in shift (+8.2); +8.0 ps at FF in func
   * - Slew, worst at SS
     - 276.6 ps against 320, at a scan enable pin
   * - Router violations, DRC
     - 0, 0 (the deck's windows)
   * - Wire, vias
     - 858.9 mm, 1.42 million
   * - Standard-cell area, cells placed
     - 18,197 um2, 118,014
   * - Power (TT, workload)
     - 117.3 mW, 75.7 of it in the macros (estimate)
   * - Static IR drop
     - 2.53% on VDD, 1.84% on VSS (estimate)
   * - Mutants caught
     - 93.3%, control 95.0%

The drop map (runs/025-drop-map.png, ``make drop-map`` on this sign-off's
drop analysis) shows VDD on the left and VSS on the right on one scale
from 0 to 17.70 mV; the worst drop is at the supply pins of the macro in
the top left corner, and among the cells the drop is highest in the left
half of the core. The layout picture is runs/025-final.png.

Project scripts
---------------

.. list-table:: The project's scripts on run 025's final database
   :header-rows: 1

   * - Script
     - Result
   * - ``make measure``, clocks
     - core_clk at SS: insertion 342.5 ps, skew 71.6 ps (met; run 023:
       392.4 and 104.3); at FF 230.7 and 53.9. dfi_clk and ring_clk met.
       All 24 planned offsets within 15 ps of 20 ps early at SS (12.5 to
       28.2 ps) and at FF (7.8 to 17.8 ps). scan_clk at SS: skew 71.6 ps,
       insertion 396.1 ps against 350 (missed; run 023: 417.9); at FF
       258.5 ps
   * - ``make measure``, cells
     - 4,238 hold buffers, 309.0 um2, 1.70% of the standard-cell area;
       SLVT 12.17% of the cells; utilization outside the macros 66.15%
   * - ``make scan-shift``
     - 16 chains, 19,940 flops, every chain shifted
   * - ``make measure-selftest``
     - 18 of 19 expectations held; ``views/bad_inputs`` missed (below)
   * - ``make reset-x``
     - 421 core cycles checked, 0 unknown
   * - ``make views-check``
     - every input and output group within 5 ps at both corners: worst
       difference 0.77 ps at SS and 0.80 ps at FF (run 023: 5.5 ps at FF
       at ``sch_grant_valid``)

scan_clk reaches the core tree's mux through its input buffer and two
repeaters that global-route repair put on the long net from the
``scan_clk`` pin (31.1, 27.7 and 24.3 ps at SS), and then through the
mux's scan select and the mux itself (20.3 and 22.8 ps), 105.8 ps in all
before the tree, whose own insertion is the core tree's. The functional
clock enters the same tree through one ``BUFx16f`` at its pin. The miss
stays open (``signoff/pending``, row measure-clocks).

The self-test's expectation ``views/bad_inputs`` named one port,
``sch_grant_ready``, where the view written with the driving cell had
moved setup and hold by more than 5 ps. With the port buffer at its pin
the driving cell now moves them there by 1.1 and 3.2 ps, and the driven
view failed 39 other groups, 14 of them setup or hold at inputs (the
response, lookup and scan inputs, 5.1 to 9.0 ps apart). The check caught
the bad view; the expectation was tied to a port. After the run the
expectation asks for a setup and a hold miss at any input group
(``mk/measure.mk``); on this run's self-test outputs it holds for the
driven view and misses for the good one, evaluated by hand with the same
two ``grep`` commands. The self-test of run 025 itself stays a miss.

runs/signoff.csv holds this sign-off's figures (``--record``). Since the
pending list is not empty, ``signoff run signoff/wct.toml --release`` was
not run.

What was not traced: the step of the fresh global route that spoiled the
slew of ``net4078``, and why its hold repair stopped 8.45 ps short of its
margin.
