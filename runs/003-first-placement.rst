003 First placement at 1,176 ps
===============================

This run took the full RTL through ``make ci-flow`` at the real clock: scan
flops swapped in, the outline of run 001, timing-driven global placement with
one repair pass, chains stitched by location, then ``repair_design`` and
detailed placement. The checks of the globally placed design all passed, and
so did the floorplan and scan check on the detailed placement.

.. code-block:: text

   [INFO FLW-0003] Removed 4 clock gates with a constant enable.
   ci checks: all passed
   [INFO RSZ-0038] Inserted 885 buffers in 20 nets.
   Total Placement Failures:          0
   check_floorplan: 0 failed

.. image:: 003-first-placement.png

Timing is at the SS corner with 5% OCV and ideal clocks, on placement wire
estimates. Setup fails only in the core domain, and every one of the 20
worst paths starts at a replay queue entry and ends at a hazard bank read
register or a bank macro's read address:

.. code-block:: text

   core_clk -183.39 u_hazard.u_replay.slot_entry1[23] -> u_hazard.g_bank[5].u_bank.u_sram.u_macro
   core_clk -174.55 u_hazard.u_replay.slot_entry1[23] -> u_hazard.g_bank[4].u_bank.read_tag[0]
   core_clk -134.17 u_hazard.u_replay.slot_entry1[23] -> u_hazard.g_bank[7].u_bank.read_removing[1]
   core_clk -128.72 u_hazard.u_replay.slot_entry1[23] -> u_hazard.g_bank[5].u_bank.read_choice

The path to ``read_tag[0]`` runs through 16 gates and 11 placement buffers in
one cycle, from the replay entry through the re-lookup select and the bank
request arbitration to the bank read registers. It needs a register stage in
the RTL. The crossings and ports have slack to spare (dfi_clk 311 ps at
``scan_out[14]``, ring_clk over 4.8 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Standard cells after placement
     - 103,406, of which 9,215 SLVT (8.9%)
   * - Standard-cell area
     - about 15,980 um2 (21,596 um2 with macros)
   * - Cells over the core outside the macros
     - 55.5% at the floorplan, 57.3% placed
   * - WNS and TNS, setup at SS
     - -183.4 ps, -26.6 ns
   * - Worst hold at FF, ideal clocks
     - -2.3 ps
   * - Global routing overflow
     - 0 after one extra iteration, 20.4% of resources used
   * - Scan chains
     - 13 core chains of 1,289 or 1,290 flops, 2 dfi of 474, 1 ring of 207

The flow took 41 minutes from synthesis to the floorplan check: 9 for
synthesis, 1 for the floorplan, 24 for global placement, 5 for detailed
placement and the congestion estimate, and 2 for the checks. That is twice
the 20 minutes aimed at for CI, and global placement is most of it.

``signoff run signoff/wct.toml --early build/wct/3_place.odb`` passed on this
database in both modes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 23 s
   PASS  exceptions   3 of 3 items passed, 226 s
   PASS  constrained  19 of 19 items passed, 226 s
   PASS  sdc          25 of 25 items passed, 228 s
   figures: timed_endpoints=75868 exceptions=21 excepted_endpoints=358 max_delays_ns=1.176

Not checked here: clock trees, hold with real clock arrivals, routing, and
the shift mode, whose constraints were only read for matching objects.
