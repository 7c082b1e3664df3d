037 Repair stages on run 035's routed database
==============================================

Run 037 takes run 035's routed and ECO'd database (main's RTL with the
four port mends, 13 threads) through new stages that mend what run 035's
sign-off found: one hold path 1.72 ps short at FF, one net over the slew
limit at FF and TT, the rule M6.W.3, and the FF clock offsets of the
macros of hazard banks 0 to 3. It runs in the clone of run 035 (build
folder kept), so every stage up to ``5_2_eco`` is run 035's, kept by its
hash.

What was found on run 035's database
------------------------------------

Read with the flow's own timing on the ECO's extraction (``5_2_eco.spef``),
both corners in one session:

- The hold miss is a scan shift step inside the replay unit
  (``path_held[0][11]`` QN to ``path_above[0][9]`` SI, 0.19 ps of wire).
  The capture flop hangs under ``clkbuf_4_5__f_clk`` and a clock gate,
  31.8 ps later than the launch flop.
- The slew net is ``net6576``: 99 inputs (B and A2 pins, OA211x2 among
  them) over 28 x 8 um, driven by ``place6577``, a BUFx24 in LVT.
  Its far pins read 350.4 ps at FF and none over 320 ps at SS. It lies on
  the worst setup path of the design (+15.5 ps at SS), where the first
  load alone takes 218 ps from its slow input.
- M6.W.3 flags a vertical edge of M6 whose length is an even multiple of
  32 nm: the end of a horizontal M6 wire 0.064 um wide. The rule
  ``clock_trunk`` of the tree stage (``flow/cts.tcl``) draws M6 and M7 at
  0.064 um, and the DEF shows two nets with such wires: ``net9024`` (0.9
  um on M6, 41.4 um on M7) and ``scan_clk_core_trunk`` (0.6 and 39.0 um).
  The other trunk nets carry only default-width wires, since the ECO
  routed them without the rule. M7.W.3 is the same rule on M7; the
  sign-off's sample of 74 windows found no M7 marker, but the wires break
  it too. The layers' width table allows 0.032, 0.16 and wider steps.
- The eight macro taps of banks 0 to 3 (rclk and wclk) stand beside their
  macros at y = 153 um and hang on ``clkbuf_4_5__f_clk`` at (66, 115) um,
  a register-tree buffer with 19 loads. The long, loaded wire makes their
  arrival mostly wire delay, which does not scale with the corner.

Offset probes
-------------

Placement estimates, one corner a session, offsets against the mean of
all register clock pins (so about 2 ps off the figures of ``make
measure``, which takes each clock's own mean):

.. list-table::
   :header-rows: 1

   * - Change
     - Bank 0 FF / SS (ps early)
     - Bank 3 FF / SS (ps early)
   * - none
     - -3.4 / 9.1
     - 1.0 / 13.5
   * - ``clkbuf_4_5__f_clk`` as BUFx16f, SLVT
     - -0.4 / 15.8
     - 4.0 / 19.9
   * - own driver, BUFx12f SLVT beside ``clkbuf_4_5__f_clk``
     - 7.9 / 26.2
     - 12.6 / 30.8
   * - own driver, BUFx16f SLVT at (45, 135)
     - 14.5 / 31.2
     - 19.5 / 36.1
   * - own driver, BUFx16f SLVT at (27, 150), the taps' centre
     - 12.4 / 28.2
     - 12.6 / 28.5
   * - own driver, BUFx12f SLVT at (27, 150)
     - 14.8 / 30.7
     - 14.9 / 30.9
   * - own driver, BUFx24 SLVT at (27, 150)
     - 8.1 / 22.9
     - 8.4 / 23.2
   * - own driver, BUFx16f SLVT at (20, 150), taken
     - 10.8 / 26.2
     - 8.6 / 24.1

On the routed database the offsets read 1.5 to 4.6 ps more than these
estimates, so the driver at the taps' centre would leave bank 3 near 33
ps at SS. The driver at (20, 150) evens the four banks out.

First start of the repair stage (commit 620fa7e)
------------------------------------------------

The first repair stage did everything in one session: the trunk rule's
M6 and M7 width set to 0.032 um in place (each wire keeps its centre
line), the taps' driver, three clones of ``place6577`` for the slew net,
and a hold repair to 5 ps on the ECO's routed parasitics (one buffer).
Its router ended clean after three iterations (36 violations after
iteration 0). ``make finish`` and ``make views`` followed, and the views
were committed (553164a). The sign-off run was stopped after 8 minutes,
once these had failed:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   FAIL  lvs          6 of 7 items passed, 361 s
           fail opens: 5 of 118018 nets open: slew_clone_1_net (...), slew_clone_3_net (...),
           slew_clone_2_net (...), net13051 (...), macro_tap_driver_0_net (...)
   FAIL  parasitics
           fail SS: 5 of 117802 loaded nets have no or partial parasitics (unrouted or open?):
           macro_tap_driver_0_net, slew_clone_1_net, slew_clone_2_net, slew_clone_3_net, net13051
   PASS  electrical   13 of 13 items passed, 418 s
   FAIL  slack        37 of 39 items passed, 420 s
           fail hold/func/FF: -0.000456 ns (at least 0), u_hazard.u_replay.g_entry[25].addr[25]$_DFFE_PP_/QN
           to u_hazard.u_replay.g_entry[7].addr[29]$_DFFE_PP_/SI; 3 of 42017 endpoints miss

The five open nets were the ones that the stage created. It had started
the global router's incremental mode after its edits, so those nets got
no guides, the detailed router never routed them, and its count of
violations, which covers only the nets that it routes, stayed at zero.
The hold repair had read the routed parasitics of the nets whose pins
had changed, which still held their old wires, and missed three paths.
A placement estimate for the nets that changed, with the routed
parasitics read again for the rest, was tried on the ECO's database: it
read 182 endpoints under 5 ps of hold (-10.9 ps worst), against one on
the routed parasitics, so the estimate was not taken.

Hence two stages, with their routing steps shared in
``flow/eco_route.tcl``, which starts the incremental mode before any
edit and fails when a touched net is left without wires:

- ``5_4_fix`` (``flow/eco_fix.tcl``): trunk width, taps' driver, slew
  clones; then ``flow/eco_fix_extract.tcl`` extracts its wires in a
  session of their own.
- ``5_5_hold`` (``flow/eco_hold.tcl``): hold repair to 5 ps on that
  extraction, no buffer taking setup below 10 ps.

Second start (commit 5a49fff)
-----------------------------

``make hold`` ran both stages. ``5_4_fix`` touched 8 nets; its router
left 51 violations after iteration 0 and none after the third, in 14
minutes, with a peak of 44.3 GB. The hold stage read on that extraction:

.. code-block:: text

   worst slack max 22.33
   worst slack min -7.60

The worst hold path is run 035's scan step, now 7.60 ps short: the taps'
driver hangs its long input wire on ``clkbuf_3_2_0_clk``, which clocks
that step's capture flop later. Six endpoints stood under 5 ps, and six
hold buffers took the worst to +5.00 ps. Its router ended clean after
three iterations (19 violations after iteration 0). ``make finish``,
``make views`` (views committed as 124b1c9) and ``signoff run
signoff/wct.toml -j 10 --record`` from 22:46 to 23:34:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   OPEN  size         1 of 2 items passed, 39 s
   PASS  lvs          7 of 7 items passed, 352 s
   PASS  parasitics   3 of 3 items passed, 373 s
   PASS  electrical   13 of 13 items passed, 373 s
   PASS  slack        39 of 39 items passed, 377 s
   PASS  drc          3 of 3 items passed, 1154 s
   PASS  rtl          6 of 6 items passed, 2810 s
   setup_slack_ns=0.022286 hold_slack_ns=0.005004
   SIGNOFF OPEN wct (not signed off): 27 passed; open: size; not applicable: lock, frozen, antenna, levels, faults, record

``make measure`` on that database passed at FF (banks 0 to 3 at 17.5 to
20.7 ps early) and failed at SS in both modes: the eight pins of banks 0
to 3 stood 35.8 to 38.7 ps early, over the window of 20 +/- 15 ps. The
old wire had cost about 20 ps at both corners, and the placement estimate
had seen about half of it. core_clk insertion was 335.1 ps at SS with
57.0 ps of skew (223.2 and 40.5 at FF); cells, hold buffers (1.51%) and
SLVT (12.60%) passed, as did the scan shift (16 chains, 20,070 flops).

Timed on that database with the sign-off's parasitics, one corner a
session, with other masters in place of the driver (offsets of the rclk
pins against core_clk's mean register arrival, as ``make measure`` takes
them; the wclk pins read up to 0.7 ps less):

.. list-table::
   :header-rows: 1

   * - Driver
     - Banks 0 to 3, FF (ps early)
     - Banks 0 to 3, SS (ps early)
   * - BUFx16f, SLVT (built)
     - 18.0 to 20.7
     - 36.3 to 38.7
   * - BUFx16f, LVT
     - 15.5 to 18.1
     - 29.1 to 31.5
   * - BUFx16f, RVT
     - 9.4 to 12.0
     - 16.1 to 18.6
   * - BUFx12f, LVT
     - 18.1 to 20.8
     - 32.0 to 34.4
   * - BUFx12f, RVT, taken
     - 12.3 to 14.9
     - 19.2 to 21.7
   * - BUFx10, RVT
     - 8.1 to 10.7
     - 10.8 to 13.3
   * - BUFx8, RVT
     - 5.0 to 7.6
     - 4.6 to 7.1
   * - BUFx8, LVT
     - 12.1 to 14.7
     - 19.9 to 22.3
   * - BUFx6f, RVT
     - 11.5 to 14.0
     - 13.1 to 15.4

Bank 4 stands at 15.3 ps (FF) and 22.0 ps (SS) on the same database. The
BUFx12f in RVT puts banks 0 to 3 in the middle of the window, level with
the other ten macros. The hold stage now sizes the driver
(``flow/eco_hold.tcl``, commit 2d05bdb), where the extracted wires are
known, and routes its two nets again with the hold buffers.

Third start: the taps' driver sized (commit 2d05bdb)
----------------------------------------------------

Only ``5_5_hold`` ran again, since ``5_4_fix`` and its extraction were
unchanged. It read the same +22.33 ps of setup and -7.60 ps of hold,
swapped ``macro_tap_driver_0`` to a BUFx12f in RVT, and put in five hold
buffers for the five endpoints under 5 ps (worst +5.02 ps after). It
touched 12 nets; its router left 42 violations after iteration 0 and
none after the third, in 17 minutes, with a peak of 42.2 GB. ``make
finish`` and ``make views`` followed; the views are commit ed6b32c.

``make measure`` on the final database, with the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 035
     - Run 037
   * - core_clk insertion and skew, SS
     - 329.6 and 51.6 ps
     - 334.9 and 56.9 ps
   * - core_clk insertion and skew, FF
     - 217.5 and 34.9 ps
     - 223.0 and 40.4 ps
   * - scan_clk in shift, SS
     - 322.6 and 51.6 ps
     - 328.0 and 56.9 ps
   * - dfi_clk and ring_clk, SS
     - 177.9 and 14.7 ps; 141.2 and 15.9 ps
     - the same
   * - Macro clock offsets, planned 20 +/- 15 ps early
     - 16 of 24 at FF; banks 0 to 3 at -1.9 to 5.0 ps
     - 24 of 24 in both modes: 16.4 to 27.0 ps at SS, 10.0 to 20.0 at FF
       (banks 0 to 3: 18.5 to 22.0 and 11.6 to 15.1)
   * - Hold buffers
     - 3,745, 1.50%
     - 3,750, 273.4 um2, 1.50% of 18,164.8 um2 of standard cells
   * - SLVT
     - 12.60%
     - 14,801 of 117,443 cells, 12.60%
   * - Utilization outside the macros, final
     - 66.03%
     - 66.03%
   * - Scan shift
     - 16 chains, 20,070 flops
     - the same

core_clk's insertion and skew rose by 5.3 ps at SS, and stay under their
limits of 350 and 80 ps. They read the same in the second start (335.1
and 57.0 ps), so the rise came with the taps' driver in ``5_4_fix``; its
latest register is ``u_hazard.u_replay.g_entry[17].held``, and which
branch moved was not traced.

Sign-off of the third start
---------------------------

``signoff run signoff/wct.toml -j 10 --record`` ran from 23:42 to 00:29
beside ``make measure`` (runs/037-signoff.txt). Its verdict is SIGNOFF
OPEN: the 27 checks that apply pass, and the size check is open on its
pending row (102,410 logic cells against at most 75,000).

.. list-table:: Run 037's sign-off against run 035's
   :header-rows: 1

   * - Check
     - Run 035
     - Run 037
   * - slack
     - setup +15.5 ps; hold -1.72 ps at FF in both modes
     - setup +22.3 ps at SS, +250.9 at TT, +337.4 at FF; hold +5.0 ps at
       FF and +22.9 at SS, in both modes
   * - electrical
     - 30 pins over 320 ps at FF, 16 at TT (worst 350.4 ps)
     - none over; worst 261.7 ps at SS, 278.8 at FF
   * - drc
     - M6.W.3 twice at (109.55, 41.10) um
     - pass on its 74 windows of 368
   * - rebuilt
     - fails on release 1.1's views
     - pass, with the views of commit ed6b32c
   * - lvs, routing, parasitics
     - pass
     - pass (0 of 118,022 nets open)
   * - ir
     - pass
     - pass, 2.47% on VDD and 1.85% on VSS (runs/037-drop-map.png)
   * - size
     - open
     - open, ``wct:size``
   * - every other check
     - pass
     - pass, among them equiv, rtl, gatesim, crossings, clocks, power
       (116.3 mW at TT) and mutants (the same five survivors)

The routed layout is runs/037-final.png (``make picture-final``, M2 to
M7).

Project scripts on the final database, with the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make measure``
     - pass (figures in the table of the third start above)
   * - ``make scan-shift``
     - pass, 16 chains, 20,070 flops, 3,166 edges
   * - ``make reset-x``
     - pass, 421 core cycles, no unknown
   * - ``make views-check``
     - pass, the views within 0.66 ps (SS) and 0.65 ps (FF) of the block
   * - ``make view-margins``
     - setup at inputs and clock-to-output up to 37.2 ps (SS) and 21.6 ps
       (FF), hold at inputs 23.4 and 15.1 ps; earliest output change 61.8
       and 34.2 ps before the views' arcs, and 191.0 and 103.3 ps at the
       four readies, whose reset gate (the first port mend) the tools
       time from the core reset synchronizer's output
   * - ``make skew-plan SKEW_PLAN_RUN=037``
     - wrote the skew plan's achieved figures
   * - ``make measure-selftest``
     - pass, 18 items: the clock, cell, scan and view scripts pass on this
       database and fail on their bad inputs (clock and cell limits at
       zero, a far offset plan, one chain tied low and one with a flop
       bypassed, a view written with the port driver)

The sign-off's drc check samples 74 of the die's 368 windows of 10 um.
Two more runs of that check alone on the same GDS with other samples
(``signoff run signoff/wct.toml --only drc --seed 7`` and ``--seed 11``,
each with its own ``--out``) passed as well, so 222 window draws passed
in all; the windows of the three samples may overlap, and the rest of the
die was not checked by the deck.
