022 ECO on the routed database of run 021, and the gate-level reset failure
===========================================================================

Run 022 took the routed database of run 021 (``5_route.odb`` and its
SPEF, commit 69a8da4 for the flow) through the ECO stage that run 021
had stopped before its router. The ECO stage is ``flow/eco.tcl`` of commit
627f342, unchanged since run 021; ``make eco WCT_THREADS=13`` ran it. Its
router stopped twice with DRT-1231, so the ECO did not land, and the
final database stays run 021's. The run then found the cause of the
gate-level reset failure (a fault in the bench's model) and signed off run
021's final database again, whole this time, with the mended bench. Every
figure below is from this run unless it names another.

ECO edits
---------

On the routing stage's SPEF the stage read setup +3.59 ps and hold
+0.59 ps under ``flow.sdc``, and 195 pins over the slew limit with its
margin on six nets (worst 436.5 ps at SS). It put in five slew buffers, one
load-splitting buffer, one pin swap and two hold buffers; detailed
placement moved cells by 14.3 um in all (4.4 um at most), and 18 nets lost
their wires.

First start: stopped by a pin without access
--------------------------------------------

.. list-table:: Router iterations of the first start, 13 threads
   :header-rows: 1

   * - Iteration
     - Time (min)
     - Violations after it
   * - 0
     - 26.1
     - 2,138 (661 M1 and 1,107 M2 spacing)
   * - 1
     - 26.4
     - 1,772 (661 M1 and 1,099 M2 spacing)
   * - 2
     - stopped after 3 min
     - 

The routed database had no violation before the ECO. Iteration 0 visits
every tile of the die, and its own check found 2,138 violations, nearly all
spacing on M1 and M2 at pins of cells that the ECO did not touch. The first
three iterations do not rip up a net that kept its wires, so iteration 1
left the M1 and M2 spacing faults as they were. In iteration 2 the router
stopped with DRT-1231 on a pin of a net that kept its wires:

.. code-block:: text

   [ERROR DRT-1231] Pin u_idtab.g_table\[0\].u_buffer.g_entry\[1\].slot_entry\[53\]$_DFFE_PP_/SI does not have access point
   [ERROR FLW-0033] 1 nets lost pin access with their wires kept (net9684). They are listed in
   /var/cache/fornax-wct/runbuild/wct/5_2_eco_stuck_nets.txt, and the next run of this stage routes them again.

As the stage is written to, it listed the net and failed after 80
minutes, with a peak of 46.5 GB by the router's own count (4 GB of the
16 GB swap file in use at the worst).

Second start
------------

The second start read the list and took the wires of net9684 as well
(19 nets touched).

.. list-table:: Router iterations of the second start, 13 threads
   :header-rows: 1

   * - Iteration
     - Time (min)
     - Violations after it
   * - 0
     - 27.2
     - 2,138, as in the first start
   * - 1
     - 24.8
     - 1,772, as in the first start
   * - 2
     - stopped after about 10 min
     - 

The router repeated the first start's counts exactly, and in iteration 2
it stopped with DRT-1231 again, on two other nets that kept their wires:

.. code-block:: text

   [ERROR DRT-1231] Pin u_hazard.u_replay.g_entry\[24\].set1\[2\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin u_issue.g_dimm\[2\].u_queue.addr\[1\]\[44\]$_DFFE_PP_/SI does not have access point
   [ERROR FLW-0033] 2 nets lost pin access with their wires kept (_012120_ _019690_).

The stage failed after 78 minutes, with a peak of 47.2 GB by the router's
own count. A third start was not made: at 80 minutes a start, with a new
pair of nets each time, it would have left no time for the sign-off.

What the two starts show
~~~~~~~~~~~~~~~~~~~~~~~~

- All three pins without access are scan inputs (SI) of flops that the
  ECO did not touch. The router computed access for 5,212 pins, those of
  the changed cells, and the stops come in iteration 2, when it starts to
  route nets near the M1 and M2 spacing faults again.
- The 1,760 M1 and M2 spacing faults sit at pins of untouched cells, and
  the first three iterations cannot mend them, because they keep every
  wire that was not destroyed. The routed database had none before the
  ECO, so the router sees the kept wires differently on reading them back.
  Why was not traced.
- So this ECO costs three whole-die iterations (about 80 minutes) before
  it can mend anything, and each pin that loses its access on the way
  costs another start.

The six nets
~~~~~~~~~~~~

The 195 pins over the slew limit with the stage's margin lie on six nets,
each driven by a buffer that the placement repair put in:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Pins over the limit
   * - net3818
     - BUFx10 (LVT)
     - 130
     - 73
   * - net6320
     - BUFx10 (LVT)
     - 129
     - 46
   * - net4019
     - BUFx10 (SLVT)
     - 115
     - 48
   * - net7589
     - BUFx6f (LVT)
     - 59
     - 12
   * - net6720
     - BUFx6f (LVT)
     - 29
     - 8
   * - net8621
     - BUFx16f (RVT)
     - 44
     - 8

The flow sets no fanout limit, so the placement repair leaves a buffer
with up to 143 loads (83 of its buffers drive more than 60), and global
route's estimate put these six nets under the limit with its 20% margin.

Three repairs at placement were tried on copies of run 021's global
placement (``3_1_place_gp.odb``), each the placement stage with one
change, on 4 threads beside the sign-off:

.. list-table:: Placement probes, setup at SS on placement estimates
   :header-rows: 1

   * - Repair
     - Buffers (nets)
     - Setup (ps)
     - TNS (ns)
     - Area with macros (um2)
     - Buffers with more than 60 loads
   * - as in run 021
     - 981 (19)
     - +33.8
     - 0
     - 22,954
     - 83
   * - ``set_max_fanout 32``
     - 1,560 (548)
     - -204.7
     - -11.17
     - 22,771
     - 
   * - ``set_max_fanout 64``
     - 1,185 (87)
     - -152.6
     - -1.15
     - 22,914
     - 
   * - ``repair_design -slew_margin 30 -cap_margin 20``
     - 1,536 (73)
     - +33.6
     - 0
     - 23,096
     - 83, the same nets with the same loads

On run 021's routed database (its SPEF, SS) against the placement
estimate of the same database, the six nets read:

.. list-table:: Worst slew at a load, ps
   :header-rows: 1

   * - Net
     - Placement estimate
     - Routed
     - Load box (um)
   * - net3818
     - 117.7
     - 436.5
     - 16.3 x 9.7
   * - net4019
     - 92.2
     - 392.7
     - 19.1 x 11.6
   * - net6320
     - 115.7
     - 351.1
     - 12.4 x 9.7
   * - net6720
     - 60.6
     - 331.5
     - 26.8 x 25.4
   * - net8621
     - 40.9
     - 337.6
     - 117.2 x 31.0
   * - net7589
     - 74.3
     - 329.1
     - 27.6 x 11.9

The loads of the worst three lie in boxes of 10 by 20 um. On net3818 the
driver's output slew is 146.7 ps and the wire's capacitance 19.2 fF of
70.8 to 109.7 fF in all, so the rise from 147 to 436 ps along the net
comes from the routed wire's resistance among 130 pins in a small area,
which the flow's wire model (resistance a micrometre from run 017, no
vias) does not see. This was read, not traced segment by segment.

A fanout limit puts buffers on the timing paths of every net over it,
which costs 150 to 200 ps of setup before any timing repair, and a slew
margin at placement leaves these six nets as they are, because the
placement estimate reads their slew far under the limit. Neither is a fix
to take into a full run. What is left is the routed view itself: an ECO
that destroys every wire and routes the whole die again from its guides
(``signoff help closing``: 20 minutes and slack within 7 ps on a smaller
block), which avoids the kept-wire faults above, or a global-route
estimate that reads these nets as the router builds them. Either needs a
routing run of about two hours with 44 GB, and neither was run.

Gate-level reset failure
------------------------

The sign-off of run 021 failed ``test=resets,seed=3`` on the final
netlist from three of four starts (FLUSH (2, 13) has not completed at
8192.8 ns). The RTL and the netlist do not draw the same stimulus, so a
copy of the bench with its model's state printed at the failure, and a
probe on the netlist's response registers, were built from the sign-off's
own gate-level build command (scratch folders, not committed):

- The FLUSH transferred at 7574.2 ns, one cycle before a dfi reset at
  7575.3 ns. Three completions of row (2, 13) were presented 13, 5 and 2
  dfi cycles before that reset, all before the FLUSH transferred, so the
  model did not list their writes in the request.
- The reset made the three uncertain, as the model's 24-cycle window
  says, but the model kept its deadline on the waiting FLUSH.
- In the netlist the first completion left the FIFO 9 core cycles before
  the reset pin fell, and the second in the first cycle after it (the
  FIFO's read side is reset through its synchronizer); both were counted.
  The third was still in the FIFO and was dropped, as the interface's reset
  table says. The row's count then stays one short of the FLUSH's target
  until a core reset.

The tracker is right and the model is wrong. The model now adds each write
whose completion a dfi reset makes uncertain to every waiting request of
its row that transferred after the write (commit ebbc48c). With that:

- the run 021 final netlist passes ``test=resets,seed=3`` from all four
  starts (the sign-off's command lines, rebuilt against the new bench);
- the RTL passes the twelve bench runs (``make bench``) and 200 of 200
  reset seeds (``make bench-reset-seeds``).

A replay of the netlist's recorded port stimulus into the RTL was tried
first. The RTL's outputs matched the netlist's up to 985.7 ns, where the
two granted two free IDs of DIMM 1 in the opposite order, and the replay
could not be compared past that point. The cause of that divergence was
not traced; the ID pool itself is reset and deterministic, so it lies
upstream, in when an ID was released.

Sign-off of run 021's final database
------------------------------------

``make full-signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` ran on run
021's final database, GDS and views, with the bench of commit 83a4a69
(the mended model; the row ``wct:gatesim`` removed). A first start with
that row still listed was stopped after 21 minutes, when gatesim passed
every run and failed only on the row itself. The log of the second start
is runs/022-signoff.txt.

The verdict is **SIGNOFF OPEN**: 28 checks pass, electrical is open under
its pending row (slew on the six nets), and frozen, antenna, levels and
faults have nothing to judge. This is the first whole sign-off of the
design with a verdict since run 012.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 579 s
   PASS  gatesim      24 of 24 items passed, 1166 s
   PASS  mutants      2 of 2 items passed, 1586 s
   PASS  rtl          6 of 6 items passed, 3787 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN wct (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

- Setup +3.6 ps at SS, hold +0.6 ps at FF, the same as in run 021.
- Gatesim passes all 24 runs, the synthesized and the final netlist from
  all four starts each.
- Mutants: 28 of 30 caught over all modules and 19 of 20 in control logic.
  Survivor 0 of run 021 is now caught; 3 (the tenth PERSIST entry), 26
  (the scan side of a clock mux) and 105 (the take order of the PERSIST
  list) stay, each under its pending row.
- Coverage: 99.2% of lines and 98.4% of branches.
- IR drop 2.52% on VDD and 1.84% on VSS; power 117.9 mW on the workload.
- The rtl check (the final netlist against the RTL) ran to its end for the
  first time since run 012, and passed. It took 63 minutes, mostly on one
  thread, and is the long pole of the run (about 69 minutes in all on 10
  jobs).
- ``runs/signoff.csv`` was written from this run (commit 83a4a69).

The project's own scripts ran beside it, on the same database, with the
parasitics of run 021's sign-off (the same database, so the same files):

- ``make measure``: the same figures as in run 021, core_clk insertion
  392.2 ps and skew 104.2 ps at SS, scan_clk insertion 418.3 ps, one macro
  offset outside its band at SS (hazard bank 0 wclk, 38.6 ps), hold
  buffers 1.53%, SLVT 12.44%; scan shift passes on 16 chains and 19,940
  flops.
- ``make reset-x``: RESET-X PASS.
- ``make measure-selftest`` (commit 51a39a0, the driven view written from
  this database): 18 of 18 expectations hold. Before that change it
  missed one (the stored driven view was only 0.6 ps off in hold).
- ``make views-check`` was not run again; its figures from run 021 stand
  (SS within 4.5 ps, FF 5.0 and 5.5 ps at two outputs).

Not done
--------

- No ECO landed: the six slew nets stay as routed.
- The clock-tree tail and the lookup rate need a new full run and, for the
  lookups, an RTL change with its review; neither was started.
- Release 1.0 was not made.
