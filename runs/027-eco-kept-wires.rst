027 ECO that keeps the untouched wires, on run 025's routed database: release 1.0
===============================================================================

Run 027 is ``make signoff WCT_THREADS=13 SIGNOFF_JOBS=10
SIGNOFF_ARGS=--record`` in a clean clone of commit 1bb6bc8, whose ECO
stage routes again only the nets that it touches (run 026 gives the
reason). Its build folder started as a copy of run 025's up to the routing
stage (``5_route``), whose inputs commit 1bb6bc8 does not change, so every
stage through ``5_route`` was kept by its hash and the run began at the
ECO. The stage's edits are run 025's to the cell.

ECO starts
----------

The first start touched 900 nets (run 025's edits), kept every other wire
and took the non-default rule off the 541 clock nets that carry one while
the router ran:

.. code-block:: text

   [INFO FLW-0030] ECO touched 900 nets; every other wire is kept, 541 kept nets leave their non-default rule during routing.
   [INFO FLW-0032] Routed database has 0 violations before the ECO.
   [ERROR FLW-0033] 1 nets lost pin access with their wires kept (net8311). ...

It stopped with DRT-1231 at the end of the router's first iteration, on
the pin that run 026 had named, and make started the stage again with
``net8311`` among the touched nets (901).

The second start routed to no violation in six iterations and 18.3 minutes
of the router on 13 threads, with a peak of 45.7 GB by its own count
(run 025's ECO, every net routed again: seven iterations, 106.2 minutes,
47.8 GB):

.. code-block:: text

   [INFO FLW-0035] 1 nets from .../5_2_eco_stuck_nets.txt lose their wires too.
   [INFO FLW-0030] ECO touched 901 nets; every other wire is kept, 541 kept nets leave their non-default rule during routing.
   [INFO FLW-0034] ECO routing left 0 violations.

.. list-table:: ECO router of the second start, 13 threads
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations after it
     - 2,813
     - 96
     - 53
     - 3
     - 3
     - 0
   * - Time (min)
     - 8.2
     - 8.4
     - 0.5
     - 0.5
     - 0.2
     - 0.6

Pin access took 4.8 minutes before the iterations, and the stage's edits
about 6. The two starts took 20.6 and 30.7 minutes, 51 in all, against
about 2 hours for run 025's ECO stage.

A comparison of every net's wire in ``5_route`` and ``5_2_eco`` (length
and segment count, written by ``tests/probes/wire_dump.tcl`` for each
database and compared line by line) gave
117,068 of the 118,100 routed nets unchanged, 1,032 changed and 452 new
(the nets of the new buffers). About 450 of the changed nets are touched
ones; the other 580 or so were redrawn by the router's later iterations
around the violations, which may rip up kept wires.

Threshold swaps, finish and views
---------------------------------

On the extraction of the ECO's wires the flow read setup +14.02 ps and
hold +7.50 ps (run 025: +9.02 and +7.29 before its two swaps), so the
stage planned no swap:

.. code-block:: text

   worst slack max 14.02
   worst slack min 7.50
   [INFO FLW-0041] 0 threshold swaps planned.

Fill and GDS followed, and ``make views`` wrote the views. The sign-off's
``rebuilt`` check failed on the two Liberty views, which were still run
025's (about 950 entries differ at SS, port capacitances and constraints
of a few picoseconds); the LEF was equal. That sign-off was stopped, the
views were committed as commit 2ab3c35, the clone was moved to it, and
``make signoff`` ran again from 16:25, keeping every stage by its hash.

Sign-off
--------

The sign-off (``signoff run signoff/wct.toml -j 10 --record``, 48 minutes)
gave SIGNOFF PASS with 28 checks passed; runs/027-signoff.txt holds its
lines. The ``rebuilt`` check found the committed views equal to the ones
that the run built.

.. list-table:: Sign-off of run 027 (run 025 in brackets)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, SS, func
     - +14.0 ps (+10.3)
   * - Hold, worst
     - +5.5 ps at FF in shift (+3.6); +7.5 ps at FF in func (+8.0)
   * - Slew, worst at SS
     - 286.6 ps against 320, at a scan enable pin (276.6)
   * - Router violations, DRC
     - 0, 0 (the deck's windows)
   * - Wire, vias
     - 858.8 mm, 1.42 million (858.9 mm)
   * - Standard-cell area, cells placed
     - 18,197 um2, 118,014 (the same)
   * - Power (TT, workload)
     - 117.3 mW, 75.7 of it in the macros (estimate; the same)
   * - Static IR drop
     - 2.53% on VDD, 1.84% on VSS (estimate; the same)
   * - Mutants caught
     - 93.3%, control 95.0% (the same)

The drop map is runs/027-drop-map.png and the layout picture
runs/027-final.png.

Project scripts
---------------

.. list-table:: The project's scripts on run 027's final database (release 1.0)
   :header-rows: 1

   * - Script
     - Result
   * - ``make measure``, clocks
     - core_clk at SS: insertion 343.7 ps, skew 72.1 ps (met); at FF 231.6
       and 54.2. dfi_clk (189.5 and 20.2 ps at SS) and ring_clk (137.8 and
       12.8) met. All 24 planned offsets within 15 ps of 20 ps early at SS
       (11.0 to 27.9 ps) and at FF (6.5 to 17.3 ps). scan_clk at SS: skew
       72.1 ps, insertion 399.8 ps against 350 (missed; run 025: 396.1);
       at FF 261.1 ps
   * - ``make measure``, cells
     - 4,238 hold buffers, 309.0 um2, 1.70% of the standard-cell area;
       SLVT 12.17% of the cells; utilization outside the macros 66.15%
   * - ``make scan-shift``
     - 16 chains, 19,940 flops, every chain shifted
   * - ``make measure-selftest``
     - 19 of 19 expectations held, ``views/bad_inputs`` in its widened
       form among them
   * - ``make reset-x``
     - 421 core cycles checked, 0 unknown
   * - ``make views-check``
     - every input and output group within 5 ps: worst difference 0.75 ps
       at SS and 0.78 ps at FF

So ``make signoff`` ended with one failed part, ``measure-clocks``, on
scan_clk's insertion at SS, which stays open in ``signoff/pending``. This
database is release 1.0 (commit 2ab3c35); runs/signoff.csv holds its
sign-off's figures. Since the pending list is not empty, ``signoff run
signoff/wct.toml --release`` was not run.
