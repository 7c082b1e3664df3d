Integration notes
=================

Fornax-WCT is hardened once as the block ``wct`` and placed six times on
the chip, one copy for each two-channel controller. Each copy sits between
its controller's write scheduler (west edge), its command encoder and
channel PHY (east edge) and the register ring (south edge). The ports and
registers are defined in the interface specification. These notes give
what the chip needs to place, connect, time, start and test the six
copies.

The hand-off views in the block's ``views`` folder are those of run 038,
the layout of commit 17a7dc4. Its RTL differs from the current one in the
lookup path's starvation guards only, which now add a per-lookup age
limit and let the write port reopen at the first cycle in which no insert
takes a wanted bank (interface specification, section Lookups), and the
layout of the current RTL, run 040, has not reached sign-off. Run 038 is not signed off
either: its sign-off passes every check that applies and leaves the size
check open, since the netlist has 102,590 logic cells against at most
75,000. The views of release 1.1, the final database of run 030, which is
signed off, are at commit e53620a. Every figure below names its run; the
clock, power, view and scan figures come from run 038, and a figure that
names run 012 (the first routed database) was not measured again.
Every figure that runs through a macro rests on the macros' typical-only
timing views, so such figures are estimates.

Clocks
------

======================  ================  ====================================
Pin                     Frequency         Source
======================  ================  ====================================
``core_clk`` (west)     850 MHz           the controller's clock tree
``dfi_clk`` (east)      800 MHz           the channel PHY of the controller
``ring_clk`` (south)    100 MHz           the register ring
``scan_clk`` (south)    100 MHz           the tester, scan shift only
======================  ================  ====================================

The three functional clocks are asynchronous to each other, and the block
synchronizes all traffic between them. Each clock has its own tree inside
the block, from a clock mux beside its pin that selects ``scan_clk`` when
``test_mode`` is high.

The chip's clock trees must be balanced to the insertion delay inside the
block. The table gives it as ``make measure-clocks`` measured it on the
final database of run 038 with the sign-off's parasitics, with 5% on-chip
variation: the mean arrival at the registers, which the port budgets count
from, and the latest arrival at any register or macro clock pin.

.. list-table:: Insertion delay inside the block, run 038
   :header-rows: 1

   * - Clock
     - Sinks
     - Mean at SS (ps)
     - Latest at SS (ps)
     - Mean at FF (ps)
     - Latest at FF (ps)
   * - ``core_clk``
     - 18,921
     - 307.9
     - 335.3
     - 200.6
     - 223.3
   * - ``dfi_clk``
     - 950
     - 166.6
     - 177.9
     - 103.4
     - 115.1
   * - ``ring_clk``
     - 211
     - 134.7
     - 141.2
     - 83.0
     - 86.8

Every functional clock is within the specification's 350 ps at SS. In
scan shift ``scan_clk`` reaches the latest flop after 328.4 ps at SS
and 213.8 ps at FF, with 57.3 ps of skew at SS, measured on the same
database. The skew
plan's achieved figures are in the document Skew plan, achieved figures. The Liberty views give the
same trees as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each
clock pin, without on-chip variation (see Hand-off views).

Port budgets
------------

Every port is registered right at the edge. The budgets below are the time
outside the block, and they count from the mean clock arrival at the
block's registers, as the table above gives it. For example, a scheduler
input must arrive at the pin by 470 ps after the ``core_clk`` edge at the
mean register (307.9 ps after the edge at the pin at SS, run 038), so the
scheduler's own clock-to-output and wire get 470 ps of the 1,176 ps period.

.. list-table:: Port budgets in functional mode (constraints, ``func.sdc``)
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay, max (ps)
     - Output delay, max (ps)
   * - ``sch_*``
     - west
     - ``core_clk``
     - 470
     - 470
   * - ``cmd_wr_*``
     - east
     - ``core_clk``
     -
     - 530
   * - ``dfi_rsp0_*``, ``dfi_rsp1_*``
     - east
     - ``dfi_clk``
     - 680
     -
   * - ``ring_in_*``, ``ring_out_*``
     - south
     - ``ring_clk``
     - 5,000
     - 5,000
   * - ``scan_in[12:0]``, ``scan_out[12:0]``
     - south
     - ``core_clk``
     - 588
     - 588
   * - ``scan_in[14:13]``, ``scan_out[14:13]``
     - south
     - ``dfi_clk``
     - 625
     - 625
   * - ``scan_in[15]``, ``scan_out[15]``
     - south
     - ``ring_clk``
     - 5,000
     - 5,000

Every minimum delay is 0 ps. The block assumes a BUFx4 driver on each input
and a 4 fF load on each output. The resets have no budget of their own,
since they are asserted asynchronously and released through synchronizers.
Their release is held to one core period from the pin to the synchronizers
(``set_max_delay 1176 -ignore_clock_latency``). In scan shift every port is
timed against ``scan_clk`` with 5,000 ps in and out.

Placement
---------

The die is 220.32 x 157.68 um (34,740 um2) and is drawn for orientation R0:
the scheduler on the west edge, the command encoder and channel PHY on the
east edge, and the ring and test pins on the south edge. The north edge
has no pins.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``sch_*``, with ``core_clk`` and ``core_rst_n`` at the middle of the
       free span between the macro bands
   * - east
     - M4
     - ``cmd_wr_*`` above the middle, ``dfi_rsp0_*`` and ``dfi_rsp1_*``
       below it, ``dfi_clk`` and ``dfi_rst_n`` at the middle
   * - south
     - M5
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_*``, ``scan_clk``,
       ``test_mode``, between the south macro bands
   * - over the die
     - M9
     - ``VDD`` (11 straps) and ``VSS`` (10 straps), 1.6 um wide

A copy whose scheduler lies to its east may be mirrored about the vertical
axis (MY), which swaps the west and east pins and changes no timing. The
LEF has no ``SYMMETRY`` statement, so the chip's placer must be told that
MY is allowed. Each copy must be placed on the M4 and M5 track grid, so that
the pins stay on track.

Inside the block the 14 macros stand along the north and south edges of
the core, in pairs mirrored about their pin channels. Each macro has a halo
of 1.08 um that keeps standard cells out, and each pin channel and its
mouth into the centre carry a soft placement blockage. The core sits 2.16
um inside the die on every side. None of this needs anything from the
chip.

The chip must keep its own cells and wires off the block. The LEF abstract
obstructs every layer that the block uses, M1 to M9 and the threshold
implant layers, over the whole die, with the pins left open at the edges.
The obstruction ends at y = 155.579 um, 2.1 um short of the north edge,
where the block has no shapes. A chip router could route through that
strip, so the chip should give each copy a routing and placement halo of
at least 2.16 um on the north side. The pins on the west, east and south
edges need room outside the edge for the chip's wires to reach them on M4
and M5.

Resets
------

Each reset is active low, asserted asynchronously at its pin and released
inside the block through a synchronizer.

==============  ==============  ==============================================
Reset           Minimum length  Clears
==============  ==============  ==============================================
``core_rst_n``  40 ns           tracking state, register file, both response
                                FIFOs, both sides of the register handshake
``dfi_rst_n``   10 ns           both response FIFOs
``ring_rst_n``  40 ns           ring node and its address, both sides of the
                                register handshake
==============  ==============  ==============================================

Each minimum covers two synchronizer stages and two more edges of the
slowest clock that the reset reaches. A clock must run while its own reset,
or a reset that reaches its domain, is asserted. A core reset reaches all
three domains, and a ``dfi`` or ring reset also reaches the core domain.
The resets may be asserted and released in any order. After ``core_rst_n``
is released the block clears its macros for 128 core cycles and then sets
``STATUS`` bit 12. No west port is ready before then, and a transfer may
happen in the first cycle in which its ready is high.

A core reset forgets the writes in flight and the blocked reads, and takes
the four DIMMs offline. A ``dfi`` reset alone loses the response words in
the FIFOs. The writes that they would have completed stay in flight, with
their blocked reads, credits and flush or persist requests, until the next
core reset (interface specification, section Resets). A core reset must
therefore follow a ``dfi`` reset alone before normal traffic resumes. A
ring reset alone clears the node address, and that copy must be
enumerated again.

Ring enumeration
----------------

The six copies take their ring addresses from an ENUM frame, so they need
no strap pins. A copy takes the node address in the ENUM header as its own
and forwards the frame with the address plus one. An ENUM sent with
address A therefore gives the first copy on the ring A, the next A + 1 and
so on, and it returns to the ring master carrying A + 6 when only the six
copies are on the ring. The chip team fixes the ring order of the copies,
and with it the address of each controller's tracker. A later ENUM
replaces all six addresses.

Bring-up
--------

After power-up each copy is brought up in this order:

#. Hold the three resets for at least their minimum lengths with all
   clocks running, then release them.
#. Enumerate the ring.
#. Read ``STATUS`` (a READ, then a FETCH at least 8 ring cycles later)
   until bit 12 is set.
#. Write ``LIMIT0`` to ``LIMIT3``. After a core reset the DIMMs are
   disabled with a limit and count of zero, so the writes take effect.
   Read back ``CREDIT0`` to ``CREDIT3`` to confirm them.
#. Set the enable bits in ``CONTROL`` for the DIMMs that may take writes
   (see below).
#. Start scheduler traffic.

After a core reset alone the register file is cleared but the node keeps
its address, so steps 3 to 6 are repeated. A frame returned with busy set
had no effect and is sent again. To change a limit later, clear the DIMM's
enable bit, wait until ``STATUS`` shows its credits home, then write the
limit and enable the DIMM again.

DIMM enable after a core reset
------------------------------

A core reset does not stop the DIMMs, which may still complete writes that
the tracker has forgotten. Their responses are dropped while the DIMM is
offline. A DIMM may be enabled again only after it has finished every
write sent to it before the reset and those responses have drained, or
after the DIMM itself has been reset. A late completion could otherwise
free the ID of a new write.

Scheduler obligations
---------------------

The scheduler keeps these rules:

* A write or flush request counts as sent only on an edge at which the
  ready bit of its DIMM is high.
* A lookup tag is not reused on a port while that lookup has no result,
  or is blocked and not yet released.
* No write is sent to a line while the scheduler holds a blocked read of
  that line, because the release would then also wait for that write.
* Lookup results and releases are taken in any cycle, since they have no
  ready.
* ``sch_grant_ready`` and ``sch_fl_done_ready`` are kept high. The arbiter
  stops granting while the eight-entry grant queue is full.
* The persist command of a PERSIST is sent to the DIMM only after the
  request has transferred and the last write that it covers has been
  granted. Grants of one DIMM come in request order, so the scheduler
  knows that point.

The command encoder must take ``cmd_wr_valid`` in any cycle, because the
command port has no ready and the DIMM credits are its flow control.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/wct/handoff/`` (``FLOW_DIR`` and ``VIEWS_DIR`` move it), with no
step by hand. The LEF and both Liberty files are also committed in
``views/``, and sign-off compares them with the ones just built, so a
committed view that no longer matches the design fails sign-off.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Corner
     - Made by
   * - GDS
     - ``wct.gds``
     -
     - the flow's finish stage, copied
   * - LEF abstract
     - ``wct.lef``
     -
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Liberty
     - ``wct_SS.lib``, ``wct_FF.lib``
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C)
     - ``write_timing_model``, one session a corner
   * - Netlist
     - ``wct.v``
     -
     - logic cells and macros only
   * - Netlist with physical cells
     - ``wct_physical.v``
     -
     - fillers, decaps, taps and supply pins as well, for LVS
   * - SPEF
     - ``wct_SS.spef``, ``wct_FF.spef``
     - one extraction for both
     - OpenRCX with the platform's rules
   * - SDC
     - ``wct_func.sdc``, ``wct_shift.sdc``
     - every corner
     - the block's constraints for each mode, copied

The Liberty views hold the functional mode only, since scan shift is timed
inside the block alone. Each corner is written in a session of its own,
because with two corners loaded the FF view takes the SS clock-to-output
and hides hold at the chip. The views are written from the functional SDC
without its ``set_driving_cell`` (``wct_func_views.sdc``), because the
model would otherwise count the block's assumed driver into every arc, and
the chip adds its own. On run 012 the BUFx4 driver adds 4.9 ps to the
``core_clk`` tree and 5.5 ps to each clock-to-output arc at SS. The
``set_load`` lines are left out as well: the model starts each arc from an
arrival that already carries the 4 fF load and then adds the load again in
its table, which made every output 5 to 13 ps late. Their parasitics are
the SPEF below.

The views are nominal at their corner. ``write_timing_model`` sets the
SDC's derates aside, the 5% on-chip variation and the 10% on the macros
alike, so neither is in the arcs or in the clock-tree figures. At the chip
the block must be timed with the chip's own on-chip variation on the model,
and that cannot give back the block's figures exactly. The margins below
give how far the views lie from the block's sign-off timing. The 14 macros
inside the block have typical-only timing views, so every arc that runs
through a macro is an estimate.

Each clock-to-output arc holds the late arrival only. The chip's hold
checks at the block's outputs therefore see a later output than the block
gives (see Margins at the chip).

The ASAP7 rules of the platform hold one process corner, so SS and FF have
one extraction, written twice. It sets the cut resistances of the
platform's ``setRC.tcl``, as the sign-off extraction does, and for run 012
it equals the sign-off's parasitics but for its date line. The
``wct_shift.sdc`` and ``wct_func.sdc`` files name cells inside the block,
so they serve only with the netlist or the GDS, not with the abstract.

``make views-check`` holds each Liberty view to the block's own timing of
the same database at the same corner. It times the routed block with the
views' SDC, writes for each port the arrival at the pin and the setup and
hold slack, and then times the model alone with the same clocks, loads
and arrivals. Setup and hold at every input port group, and the
clock-to-output at every output port group, must agree within 5 ps. It
also prints each clock's insertion delay as the view gives it.

.. list-table:: Liberty views against the block, run 038 (``make views-check``)
   :header-rows: 1

   * - Corner
     - Worst difference, every input and output group
     - Clock tree in the view, ``core_clk`` (ps)
     - ``dfi_clk`` (ps)
     - ``ring_clk`` (ps)
   * - SS
     - 0.66 ps
     - 245.2 to 309.0
     - 132.8 to 155.1
     - 104.4 to 125.3
   * - FF
     - 0.65 ps
     - 162.4 to 207.9
     - 85.5 to 103.7
     - 66.6 to 78.9

Both views of run 038 pass the 5 ps check at every port group. In
runs 012 to 023 the views were 5 to 8 ps early at two or three outputs,
whose output buffers stood up to 171 um from their pins: the model takes
the wire behind such a buffer as pin load and leaves out its resistance.
Since commit 9e6fc10 every port buffer stands at its pin. The views give
the clock trees without on-chip variation, so their insertion lies below
the table of the clock section.

Margins at the chip
~~~~~~~~~~~~~~~~~~~

``make view-margins`` (``scripts/view_margins.tcl``) measures how much
slack each view gives away against the block's sign-off timing. It reads
the same database, SPEF and Liberty as ``make views-check`` and times each
corner in a session of its own. The block is timed as in sign-off, with
the 5% on-chip variation, the 10% macro derate, propagated clocks and the
extracted parasitics, and without the port driver, as the views are
written. The model is then timed alone with the same arrivals at its pins.
At an input the margin is the view's setup or hold slack less the block's.
At an output it is the block's late arrival less the view's
clock-to-output, and for hold it is how much sooner the block's earliest
output change comes than the view's arc, once with the derates and once
without them. A positive figure is time that the view gives away.

.. list-table:: Slack given away by the views, worst port group, run 038 (``make view-margins``)
   :header-rows: 1

   * - Check
     - SS (ps)
     - FF (ps)
   * - Setup at inputs
     - 37.1 (``sch_fl_done_ready``)
     - 21.1 (``sch_grant_ready``)
   * - Clock-to-output
     - 37.2 (``sch_fl_ready``)
     - 21.6 (``sch_fl_ready``)
   * - Hold at inputs
     - 23.4 (``sch_fl_done_ready``)
     - 15.1 (``sch_fl_done_ready``)
   * - Earliest output change before the view's arc, with on-chip
       variation, the four readies
     - 191.0 (``sch_fl_ready``)
     - 103.3 (``sch_fl_ready``)
   * - Same, every other output
     - 61.8 (``sch_fl_done_valid``)
     - 34.2 (``sch_fl_done_valid``)
   * - Same, without on-chip variation, the four readies
     - 163.2 (``sch_fl_ready``)
     - 86.8 (``sch_fl_ready``)
   * - Same, every other output
     - 34.1 (``sch_fl_done_valid``)
     - 17.4 (``sch_fl_done_valid``)

The readies' earliest change runs from the core reset synchronizer's
output through the gate that holds each ready low during a core reset
(``sch_wr_ready``, ``sch_fl_ready``, ``sch_lk0_ready``, ``sch_lk1_ready``;
127.7 to 191.0 ps at SS). That synchronizer output rises at a clock edge
only while the ready registers behind the gate still hold 0 from the
reset, so the gate's output does not change on that edge: the path is
structural, and a ready changes at a clock edge only through its own
register. This rests on reading the RTL; no test or proof shows it. The
timing tools see the path, so the margin stands in the table below until
the chip's own analysis sets it aside.

The chip must add the margins below on each copy's ports, or time the
model with a derate of its own that covers them. They are the figures
above, rounded up to the next picosecond.

==========================================  ======  ======
Margin on the model                         SS      FF
==========================================  ======  ======
Setup, at inputs and at outputs             38 ps   22 ps
Hold at the block's inputs                  24 ps   16 ps
Hold at the chip's flops behind the readies 192 ps  104 ps
Hold at the chip's flops behind the others  62 ps   35 ps
==========================================  ======  ======

Without the derates the output hold figure of the outputs other than the
readies is 34.1 ps at SS, which is what the late-only arc costs by
itself, and the derates add the rest.
Every port is registered at the edge, so no path in these figures crosses
a macro, but the clock trees also drive the macros' clock pins, whose load
comes from the typical-only views. The margins are therefore estimates.

Power
-----

The block's VDD and VSS pins are its M9 straps, 1.6 um wide and 5.4 um
apart for each net, over the whole core (VDD centres at x = 5.41 + 5.4k
um, VSS at x = 2.71 + 5.4k um). Its signals use M1 to M7.

The chip must feed the block from a 40 um array of micro-bumps with
20 um pads, VDD and VSS alternating in both directions. The block is
placed unmirrored with its origin on the array, so that the pad centres
lie at (10 + 40i, 10 + 40j) um in the block's coordinates, with VDD
where i + j is even. That gives 12 pads of each rail over the block.
Placed one pitch over, the rails swap, and the block meets its limit
that way too. A mirrored placement needs its own drop analysis. Each
rail draws 161 mA in the sign-off's count, about 13 mA a bump.

We chose this pitch because M9, the block's top layer, has 0.4 ohm a
square and spreads current poorly. With one bump a rail every 150 um or
so, the top mesh alone would take the whole 3%.

The block's limit is 3% IR drop on each rail from those bump pads to its
cells. The drop in the package, the bumps and the chip's supply above
the pads is not in it and has to fit in the chip's budget. Run 015
measured 1.86% on VDD and 1.67% on VSS on run 012's placed database with
run 012's workload power, and 1.60% and 1.86% with the rails' bumps
swapped. On the routed database of run 038 the sign-off measured 2.47% on
VDD and 1.85% on VSS (the drop map is runs/038-drop-map.png; release 1.1,
run 030: 2.53% and 1.84%), so the chip's budget above the pads must allow
for that much of the block's own drop. These are estimates, since the
macros have typical views only. The drop analysis
counts each ``fakeregfile_128x64`` at its Liberty power plus 1.4 mW and
each ``fakeram_256x64`` at its Liberty power plus 1.2 mW, 75.7 mW for the
14 macros of 116.3 mW in all (run 038).

Scan
----

Scan shift runs with ``test_mode`` and ``scan_en`` held high from before
the first ``scan_clk`` edge of a load until after its last edge, and with
the three resets held released (high), so that no flop is cleared during a
load. ``scan_clk`` at 100 MHz then reaches every scan flop through the
clock muxes. The interface specification gives the exact list of held
pins. Only shift is a timed mode. The block has 16 chains, each within one
clock domain, and ``make scan-shift`` shifted a pattern through every
chain of run 038.

.. list-table:: Scan chains, run 038
   :header-rows: 1

   * - Chains
     - Ports
     - Domain
     - Flops a chain
   * - 0 to 12
     - ``scan_in[12:0]``, ``scan_out[12:0]``
     - core
     - 1,455
   * - 13 and 14
     - ``scan_in[14:13]``, ``scan_out[14:13]``
     - ``dfi``
     - 474
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ring
     - 207

The chains hold 20,070 flops. The longest, 1,455 flops, sets the shift
time, 14.55 us a load at 100 MHz. The flops of the reset
synchronizers are on no chain.

Open items
----------

Run 038, whose views these notes describe, passes every check of its
sign-off that applies and leaves the size check open (SIGNOFF OPEN), so it
is not signed off; release 1.1 (run 030) is. Either way the chip should
plan for the items below, which lie outside the sign-off's checks.
The block's own list of open items gives each with its figure. Where a row
names run 012, its figure was not measured again.

.. list-table::
   :header-rows: 1

   * - Item
     - What integration sees
   * - Static IR drop
     - 2.47% on VDD and 1.85% on VSS inside the block at the feed points
       above (run 038, an estimate on the macros' typical views). The
       chip's own drop adds to it.
   * - Liberty views and on-chip variation
     - The views leave out the 5% on-chip variation and the 10% macro
       derate. Against the block's sign-off timing they give up to 37.1 ps
       of setup slack at SS and 21.1 ps at FF, and 23.4 ps and 15.1 ps of
       hold slack at the inputs (run 038, ``make view-margins``, an
       estimate). Each copy's ports need 38 ps and 22 ps of setup margin
       and 24 ps and 16 ps of hold margin at the chip, or the chip's own
       derate on the model.
   * - Early clock-to-output
     - The views give each output its late arrival only. In run 038 the
       earliest output change of the block, the readies aside, comes up to
       34.1 ps sooner at SS and 17.4 ps at FF without on-chip variation,
       and 61.8 ps and 34.2 ps with it (``make view-margins``, an
       estimate), so the chip's hold checks at those outputs need 62 ps
       and 35 ps of margin. At the four readies the timing tools see an
       earlier change through the core reset gate, 191.0 ps and 103.3 ps
       sooner, which needs 192 ps and 104 ps, or the chip's own analysis
       of that gate (see Margins at the chip).
   * - Reset pins in the views
     - The views turn the block's bound on ``core_rst_n``, ``dfi_rst_n``
       and ``ring_rst_n`` (one core period from the pin to the reset
       synchronizers, clock latency ignored) into setup checks against each
       clock that a reset reaches. A chip that times the resets as
       asynchronous should set these arcs aside. The comparison of the views
       with the block leaves the resets out for the same reason.
   * - LEF abstract
     - No antenna values and no ``SYMMETRY`` statement. The chip's antenna
       check must look at the nets that cross the block's edge in the GDS.
   * - Throughput
     - 1,000 writes granted per thousand cycles on all 40 workload seeds
       on the current RTL (commit 5bf2475). Lookups taken fall short of
       1,500 per thousand cycles on 5 of the 40 seeds, minimum 1,499.0,
       as on the RTL before the starvation mend. The RTL of run 038's views
       (commit dd8034e) fell short on 9 seeds, minimum 1,496.0, and release
       1.1's on 17 (minimum 1,494.0).
   * - Lookup wait after a bank conflict
     - The interface specification, section Lookups, bounds it at 161
       cycles from transfer to result with eight hazard banks and 187 with
       six or seven. A scheduler that times out lookups must allow for
       this. Run 038's views come from an RTL without the age limit, whose
       wait had no bound in some patterns of traffic.
