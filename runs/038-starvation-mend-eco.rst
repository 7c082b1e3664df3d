038 Functional ECO: the starvation mend on run 037's routed database
=====================================================================

Both starvation guards of the lookup path were cleared by the first read
that reached a starved bank, so the slot reads or the inserts took the
bank back and a read with other reads of its bank ahead of it waited
about twenty cycles for each of them (the port cases ``queued_*``: 120 to
310 cycles). Commit dd8034e keeps each count at its limit while reads
want the bank. Run 037's layout passed every sign-off check but the
size, so the mend goes into its routed database as a functional ECO
rather than a new run.

How the ECO is built
--------------------

The layout's synthesis reads a copy of ``rtl/`` with the mend taken out
again (``flow/layout_rtl.patch``). Its hash names the files as ``rtl/``
does, so it equals run 037's hash (``d75921ef...``) and every stage up to
``5_5_hold`` is kept. ``rtl/`` as it stands is synthesised beside it
(``build/wct/rtl_synth``), and the sign-off's ``files.synth`` points there,
so its equivalence check compares the final netlist with the mended RTL.

In both counts a flop's next value differs from the old one only when the
count is at 15 and a read wants the bank: the mend holds 15 where the old
logic cleared it. So each count flop gets ``D | (full & want)``, an AO21
in front of its D pin, with ``full`` a NOR4 of the four flops' QN. For
``want`` the stage uses the net that both counts of a bank already share,
``read_want[b]`` with the core reset. We read these nets off run 037's
netlist from the fan-in of the two counts of each bank. For banks 0 to 3,
6 and 7 it is an OA21 or OA31 of the read_want OR tree and the reset, for
bank 5 an AND2 of the two. Bank 4 has the OR tree and the reset on
separate nets, so it gets an AND2 of its own. That is 81 cells: 16 NOR4,
64 AO21 and one AND2, all RVT.

Before routing, the sign-off's equivalence check ran on the stage's placed
database against the synthesis of the mended RTL (``--only equiv``) and
passed 6 of 6. On run 037's final database the count flops' D pins had at
least 137.4 ps of setup slack and 30.9 ps of hold slack over both
corners, so one more gate in front of them was not expected to matter.

Stage ``5_6_rtl``
-----------------

.. code-block:: text

   [INFO FLW-0070] The starvation mend added 81 cells.
   [INFO FLW-0064] 5_6_rtl touched 218 nets; every other wire is kept.
   [INFO DRT-0199]   Number of violations = 393.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.      (iteration 3)
   [INFO FLW-0050] Router peak 42369 MB.
   [INFO FLW-0066] 5_6_rtl routing left 0 violations.

The legaliser moved only the new cells, 1.1 um at most. The router took 19
minutes on 13 threads, one start. ``make finish`` and ``make views``
followed; the LEF view is unchanged and the Liberty views were committed
(e37d87e).

Sign-off
--------

``signoff run signoff/wct.toml -j 10 --record`` in the run's clone
(runs/038-signoff.txt) gives SIGNOFF OPEN: 27 checks pass, and the size
check stays open on its pending row. Its equivalence check (final
netlist against the synthesis of the mended RTL) and its RTL check pass
6 of 6 each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 037
     - Run 038
   * - Setup, SS / TT / FF (ps)
     - +22.3 / +250.9 / +337.4
     - +22.1 / +251.4 / +337.1
   * - Hold, SS / FF (ps)
     - +22.9 / +5.0
     - +22.8 / +4.9
   * - Slew, worst at FF (ps)
     - 278.8
     - 278.8
   * - Static IR drop, VDD / VSS
     - 2.47% / 1.85%
     - 2.47% / 1.85%
   * - Power, workload at TT (mW)
     - 116.3
     - 116.3
   * - Logic cells by the size check
     - 102,410
     - 102,590
   * - Standard-cell area (um2)
     - 18,164.8
     - 18,171.9

The worst setup path is the one of run 037 (``path_held[1][12]`` to bank
6's ``read_removing[1]``), 0.2 ps worse on the new neighbours' coupling.
The worst hold path at FF is a scan shift step in the replay unit, 4.9 ps.
Hold at TT is +13.3 ps in run 038. The synthesis of the mended RTL has
111,452 cells against 111,207, which
is why the size check's count moved more than the 81 cells of the ECO.

The project's scripts pass on the final database: ``make measure``
(core_clk 335.3 ps insertion and 57.3 ps skew at SS, all 24 macro offsets
in their window at 16.4 to 27.0 ps at SS and 10.0 to 20.1 ps at FF, hold
buffers 1.50%, SLVT 12.59%, utilization 66.06%), ``make scan-shift`` (16
chains, 20,070 flops), ``make reset-x``, ``make views-check`` (0.66 ps at
SS, 0.65 ps at FF) and ``make measure-selftest`` (18 items). ``make
view-margins`` gives the figures of run 037 to within 0.1 ps.

Port cases and rates
--------------------

Worst wait from transfer to result, seed 1 (``make port-cases``), against
the interface's bound of 51 cycles at eight banks and 77 at six:

.. list-table::
   :header-rows: 1

   * - Case
     - Before the mend, 8 / 6 banks
     - Mended, 8 / 6 banks
   * - ``queued_relookup``
     - 120 / 141
     - 30 / 36
   * - ``queued_insert``
     - 141 / 310
     - 34 / 35
   * - ``queued_pair``
     - 53 / 66
     - 38 / 55
   * - ``starve_slot``
     - 26 / 26
     - 26 / 26
   * - ``starve_relookup``
     - 24 / 24
     - 24 / 24

The sustained workload on 40 seeds (``make bench-seeds``) costs lookups
with the mend. The count of sixteen does fire in it, and the readies now
stay low until the bank's reads are gone rather than until the first path
read. Each half of the mend was run alone to find which one:

.. list-table::
   :header-rows: 1

   * - RTL
     - Writes a kcycle, minimum
     - Lookups a kcycle, minimum
     - Seeds below 1,500
   * - before the mend (60e9908)
     - 1,000.0
     - 1,499.0
     - 5 (3, 8, 13, 24, 37)
   * - insert count held only
     - 1,000.0
     - 1,499.0
     - 5
   * - bank-wait count held only
     - 1,000.0
     - 1,496.0
     - 9
   * - mended (dd8034e)
     - 1,000.0
     - 1,496.0
     - 9 (3, 4, 8, 13, 15, 24, 34, 37, 38)

Seed 1, which the sign-off's bench runs, gives 1,500.0 both before and
after. The README had given 1,500.0 on all 40 seeds for the RTL before
the mend (commit 17f6674, the same RTL and bench as 60e9908); that figure
was not reproduced here.

What was not settled
--------------------

The derivation behind the interface's bound found three patterns that the
guards do not see, in which the wait is larger than the bound or has none:
path reads for later reads of one bank that clear its count before it
reaches sixteen (a directed pattern on the hazard unit alone waited 19,574
cycles over 20,000), inserts that leave the bank free once in fifteen
cycles, and conflict-free answers that keep a late answer from its port.
A count that runs while reads want the bank, whatever the path reads,
bounded the directed pattern at 28 cycles but took the workload's lookups
to 1,404 to 1,440 a kcycle and its writes below 1,000 on 4 seeds, so it
was not taken. In the workload the guard fires 0 to 2 times a seed, for
example when inserts and slot reads between them keep a bank pair busy
for 12 cycles, and with the mend the readies then stay low for 5 to 12
cycles against 2 to 5 before it. Rules that count more than cycles
without a path read fired on 30 or more of the 40 seeds. A rule that
keeps the reads waiting when the count reaches 15 and sets the count back
to 13 at each path read until they are read kept the workload at the
level before the mend (1,499.0, 5 seeds below) but let queued_pair wait
53 cycles at eight banks, and a 128-cycle age limit on each queue entry
on top of it bounded the directed pattern at 138 cycles. Neither is in
the RTL. These figures come from benches outside the repository and are
not repeated by any target.

The ECO's ``want`` nets are named in ``flow/eco_rtl.tcl`` as run 037's
database has them. Any change upstream of ``5_6_rtl`` renames them, and
the stage then stops on a missing net or, if the names survive with
another function, the sign-off's equivalence check fails. A new run from
the mended RTL needs neither the patch nor the stage.
