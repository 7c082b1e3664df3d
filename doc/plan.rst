Fornax-WCT design plan
======================

Fornax-WCT is the write-credit and persistence-flush tracker of one
two-channel DDR5 controller. It serves four persistent-memory DIMMs (DIMM
0 and 1 on channel 0, DIMM 2 and 3 on channel 1). The scheduler asks it
for a write slot, and the tracker grants the write once the DIMM holds a
credit and a write ID is free. It records each write until the DIMM
completes it, blocks reads that hit a write in flight, and tells the
scheduler when a write group has been flushed or persisted. The chip has
six controllers, so the block is hardened once on ASAP7 and placed six
times. Everything below is per copy.

The block is one flat level with top module ``wct``. At about 50,000 cells
a flat run to GDS is short, and the read-modify-write loops through the
macros are the paths we most want the tools to see whole. What is seen at
the ports and registers is defined in the interface specification, and
this plan does not repeat it.

Units
-----

================  ==============  ============================================
Module            Instance        Contents
================  ==============  ============================================
``wct_sched_if``  ``u_sched_if``  west port registers, skid buffers, readies
``wct_issue``     ``u_issue``     DIMM queues, credit counters and limits,
                                  arbiter, free-ID lists, grant queue,
                                  completion and credit checks
``wct_idtab``     ``u_idtab``     write-ID tables and their write buffers
``wct_hazard``    ``u_hazard``    hash, bank pipelines (``wct_hazard_bank``),
                                  overflow CAM, inserts in flight, result
                                  merge, replay queue (``wct_replay``)
``wct_group``     ``u_group``     write-group table, pending completion
                                  counts, flush and persist state, done queue
``wct_resp``      ``u_resp``      two response FIFOs and the decoder
``wct_cmd_if``    ``u_cmd_if``    east output register
``wct_ring``      ``u_ring``      ring node, register handshake, registers
================  ==============  ============================================

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers
(``wct_sram_sp256x64``, ``wct_sram_1r1w128x64``, ``wct_clock_gate``,
``wct_clock_mux``, ``wct_sync``, ``wct_reset_sync``, ``wct_cdc_fifo`` and
``wct_cdc_handshake``). The top holds the three clock muxes, the three
reset synchronizers and a little glue for the event counters.

Data flow
---------

A write
~~~~~~~

The write transfers at the west port when ``sch_wr_valid`` and the ready
bit of its DIMM are high, and that edge is its ordering point against
lookups and flushes. In the next cycle the port register pushes it into
its DIMM's queue and starts its hazard insert, which places a copy of the
line in a bank or in the overflow CAM and returns the copy's location to
the queue entry. When the entry is eligible at the head of its queue, the
arbiter grants it. The grant takes a credit and the lowest free ID, and
sends the write to the grant queue (``sch_grant_*``), the command port
(``cmd_wr_*``), the ID table (address, group and location) and the group
table (issue count of its row).

A lookup
~~~~~~~~

A lookup is registered at its port and hashed to two candidate sets in two
different banks. Both sets are read, their four ways are compared with the
line, and the CAM and the inserts still in flight are searched as well.
The merged result is ``clear`` or ``block`` and leaves on the same port at
most six cycles after the transfer when no bank conflict delays it. A
blocked lookup is held in the replay queue until its line is clear, and is
then released on ``sch_rel_*``.

A completion
~~~~~~~~~~~~

The DIMM's response word enters its channel's FIFO in ``dfi_clk`` and is
taken into the core domain the cycle after it becomes visible there. The
decoder splits the word into its completion, credit and acknowledgment
fields and checks each one. An accepted completion frees its write ID in
``wct_issue`` and reads the ID table, which returns the line address,
group and hazard location. The location goes to the hazard unit as a
removal, which also wakes any replay entry that waits on that copy, and
the group table adds one to its row's pending completion count.

A flush or persist
~~~~~~~~~~~~~~~~~~

A FLUSH or PERSIST request transfers like a write, with a ready bit a
DIMM, and enters its DIMM's queue as a marker. A PERSIST also arms its row
for a persist acknowledgment at that edge. The marker leaves the queue
head without a credit, in the same pipeline slot as a grant, so it follows
the earlier writes of its DIMM into the group table. There it reads its
row's issue count as its target and waits until the completion count with
the pending count reaches the target and, for PERSIST, the acknowledgment
has arrived. The completion then leaves on ``sch_fl_done_*``.

Write path and credit loop
--------------------------

The port has one ready bit a DIMM, and a DIMM without credits closes only
its own bit. Each DIMM queue has eight entries, used by writes and
markers. A head write is eligible when its DIMM is enabled, the credit
count is not zero, a free ID exists, the ID table's buffer has room, the
hazard location is known and its row has no request waiting. A head marker
is eligible when its row has no request waiting. The arbiter pops one head
a cycle over the four DIMMs, round robin.

The credit loop closes in one cycle. Credit returns registered in the core
domain on one edge are added into the four counters together with the
grant's decrement, and the nonzero test and the round-robin pick use the
new counts at the next edge. Because channel 0 returns credits only for
DIMM 0 and 1 and channel 1 only for DIMM 2 and 3, each counter sees at
most one return and one decrement a cycle. The lowest free ID of each DIMM
is computed ahead and registered, and the grant cycle only selects it. We
keep the loop in a single stage because a second stage would hide each
grant's decrement from the next pick. A DIMM could then take a grant only
every other cycle, which halves the write rate whenever one DIMM carries
the traffic.

A returned credit saturates at its DIMM's limit and sets ``ERROR`` bit 1.
Credit counts and limits are 9 bits (0 to 256).

Hazard banks
------------

Hash and location
~~~~~~~~~~~~~~~~~

Every line has two candidate sets in two different banks. The tag is
``addr[39:10]`` (30 bits), and for choice ``c`` of 0 or 1 the hash is
``h_c = addr[9:0] ^ f_c``, where ``f_0`` and ``f_1`` are two different XOR
folds of the tag to 10 bits::

   f_0 = tag[9:0] ^ tag[19:10] ^ tag[29:20]
   f_1 = {tag[2:0], tag[9:3]} ^ {tag[15:10], tag[19:16]} ^ {tag[28:20], tag[29]}

The set of choice ``c`` is ``h_c[9:3]``. The bank of choice 0 is
``h_0[2:0]``, less ``HAZARD_BANKS`` when it is not below the bank count,
and the bank of choice 1 is that bank plus 4, modulo ``HAZARD_BANKS``. The
two reads of one request therefore go to different banks. At 8 banks the
bank of choice 1 is simply the bank of choice 0 with bit 2 inverted. A way
holds ``{valid, c, tag}`` in 32 bits, and a set holds two ways in one
64-bit word.

At 8 banks a stored copy gives back its whole line. The tag gives ``f_0``
and ``f_1``. Choice 0 then gives ``addr[9:0]`` from the bank and set, and
choice 1 gives ``addr[9:3]`` from the set and ``addr[2:0]`` from the bank
with bit 2 inverted. A hit is therefore exact. At 6 or 7 banks the values
of ``h_0[2:0]`` at or above the bank count share a bank with lower values,
so two lines can share a bank, set, choice and tag. A lookup can then be
blocked by a write to another line, and it is released when that write
completes.

.. table:: Hazard location ``loc[11:0]``

   ===========  ===================================================
   ``loc[11]``  Other bits
   ===========  ===================================================
   0            ``loc[10:8]`` bank, ``loc[7:1]`` set, ``loc[0]`` way
   1            ``loc[6:0]`` overflow CAM entry
   ===========  ===================================================

Insert, removal and lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks together hold a multiset of the lines in flight. An insert reads
both candidate sets, takes a free way in the emptier set and writes it
with the write mask. This read-modify-write runs through the macros
(access, wire, compare and way pick, write port), and a bypass compares
every set that is still between its read and its write, so back-to-back
operations on one set see each other. When the four candidate ways are all
valid the copy goes to the overflow CAM, where a line that is already
present only raises its entry's copy count. The location is returned to
the write's queue entry and later stored in its ID-table entry.

A removal writes the stored location directly and needs no read. It clears
the way's valid bit with the write mask, or lowers the CAM entry's copy
count. Up to two removals arrive a cycle, one a channel, and they queue at
each bank's write port so that the response drain never stalls. An
overflow of a removal queue sets ``ERROR`` bit 9.

A lookup reads both candidate sets, compares the four ways, and searches
the CAM and the inserts in flight. A lookup and an insert that arrive in
the same cycle are ordered lookup first. A lookup or an insert costs two
bank reads, so one write and 1.5 lookups a cycle load each of the 8 banks
with about 0.63 reads a cycle. Each bank has a request queue.

Replay
~~~~~~

A lookup takes a replay entry when its bank reads are sent, not when its
result is known, and the entry is freed again if the result is ``clear``.
Each removal is compared with all replay entries and with all lookups
between their bank read and their result, on the removed copy's location
and tag. A match sets a sticky woken bit. A woken entry is looked up again
through the banks and is released once no copy of its line remains,
otherwise it waits for the next wake-up. Allocating when the reads are
sent is what closes the window in which a removal could pass a lookup that
has read the bank but not yet entered the queue. The replay queue has 32
entries, and a lookup port is ready only while its lookups in flight can
all get one.

A bank read that loses its bank to an insert or to a newer lookup's read
waits in its replay entry. Each half of the banks has one spare read path,
which picks a waiting read one cycle ahead, among the banks that the next
cycle's inserts and slot reads leave free, and sends it in the next cycle.
A pick that loses its bank after all competes again from the cycle after.
The register between the pick and the bank's read port was added after the
first placement (runs 003 and 005), where the pick and the read port in one
cycle missed 1.176 ns by 183 ps. Only lookups that meet a bank conflict see
the extra cycle; the six-cycle bound is for conflict-free lookups.

Overflow CAM
~~~~~~~~~~~~

The CAM was sized from a steady-state simulation of the two-choice
placement (``scripts/cam_occupancy.py``). It holds 1,024 random lines in flight on the 1,024 two-way sets
of 8 banks, and replaces one line a step in random completion order. Over
300,000 replacements and 30 seeds, about 54 lines sit in the CAM on
average, 67 to 71 at the 99th percentile and 82 at most. The first figure
of 9 lines in the CAM came from the initial fill only, before completions
in random order unbalance the sets.

The average agrees with a balance count. In steady state a fraction s1 =
0.717 of the sets holds at least one line and s2 = 0.230 holds two. A new
line goes to the CAM when both of its sets are full, with probability s2
squared (0.053), and 0.053 x 1,024 is 54 lines.

The write port is ready only while the CAM can take all the inserts still
in the bank pipelines, up to 8. With 82 + 8 = 90 entries at the worst
point seen, we use 96 entries, each holding a line address and a 10-bit
copy count. A hot line takes one entry however many copies it has. The
high-water mark is kept in ``CAM_HIGH``.

Group table
-----------

The group table has one row a ``{dimm, group}`` pair, 128 rows. The issue
macro (``u_group/u_issue_sram``) counts the writes granted to each row.
Its pipeline takes one event a cycle from the arbiter. A grant increments
its row's count, and a marker reads its row's count, with a bypass of the
increments still in flight, as the target of its request. The completion
macro (``u_group/u_done_sram``) holds the completion count (16 bits,
compared with wrap-around), the target and the FLUSH or PERSIST state of
each row.

Completions do not go to the macro one at a time. Each row has an 8-bit
pending completion count and a persist-acknowledged flag in flops, which
both channels can update in the same cycle. A fold takes one nonzero row a
cycle, round robin, and adds its whole pending count and flag into the
completion macro. The count test adds the row's pending count to the
macro's completion count and compares the sum with the target.

The pending count width follows from the fold. A row waits at most 128
folds, one a cycle, and at most 1.88 completions arrive a cycle on both
channels together. That is at most about 241 completions, which 8 bits
hold with room to spare, even counting both channels into one row. A 4-bit
count overflows in a legal burst. The bound holds only while the fold
takes a row in each cycle. A count that would pass 255 sets ``ERROR`` bit
10.

A PERSIST sets its row's persist-requested flag when it transfers at the
port, and from that edge an acknowledgment for the row is accepted, also
while the marker waits in the queue. An acknowledgment with no PERSIST
waiting is dropped and sets ``ERROR`` bit 2. While a request waits, its
row is marked busy in ``wct_issue``, and later writes of that group and
later requests to it wait at the queue head. Completed requests wait in an
eight-entry done queue for ``sch_fl_done_ready``, and each clears its
row's busy mark.

Response path
-------------

Each channel's word is registered at the east edge in ``dfi_clk`` and
written into its ``wct_cdc_fifo`` of 16 words, whose Gray pointers cross
through ``wct_sync``. The core side takes one word a channel each core
cycle, and nothing after the FIFO stalls that drain. The decoder drops a
field whose DIMM is on the other channel, and registers the rest for the
issue unit (completions and credits) and the group unit (acknowledgments).

The depth follows from the drain rate. The core reads at 850 MHz and the
PHY writes at most at 800 MHz, so the FIFO never builds up a backlog. It
holds only the words written while the write pointer crosses into the core
domain, which is about 4 to 6 words. At the peak of one word a ``dfi_clk``
cycle on both channels the block takes 1.88 words a core cycle. The 16
words leave about 10 words of margin, and an overflow sets ``ERROR`` bit 6
or 7. The high-water marks are kept in ``FIFO_HIGH``.

ID tables
---------

Each DIMM has one single-port ``fakeram_256x64``
(``u_idtab/g_table[d].u_sram``), holding ``{addr, group, loc}`` for each
of its 256 IDs. A grant writes its entry into the DIMM's four-entry write
buffer, and the buffer writes the macro in cycles without a completion
read. Completion reads have priority and look in the buffer first. A table
sees at most one read a cycle, because channel 0 completes only DIMM 0 and
1 and channel 1 only DIMM 2 and 3. The arbiter checks only that the buffer
has room.

Without the buffer a table that is busy with a completion read would
refuse the grant in that cycle, and the port never makes up a lost cycle.
A cycle model of the arbiter with 4-entry queues gave 0.967 writes a cycle
without the buffer and 0.9999 with it.

Ring node and registers
-----------------------

The ring node runs on ``ring_clk``, forwards each ring word one cycle
later and acts on the frames addressed to it (interface specification,
section Ring node). The register file, with the DIMM enables, credit
limits, error flags and event counters, lives in the core domain. It is
reached through ``wct_cdc_handshake``, a four-phase handshake whose
request and acknowledge cross through ``wct_sync`` while the address and
data are held stable for as long as the request is high. The node starts
one access at a time and answers busy to a WRITE or READ that arrives
while an access is in progress.

Persist commands
----------------

The persist command itself is not sent by the tracker. The scheduler sends
it through the command encoder after the PERSIST request has transferred
and after it has seen the grant of the last write that the request covers.
Grants of one DIMM come in request order and commands leave in grant
order. As long as the command encoder keeps the order of one DIMM's
commands, the persist command then reaches the DIMM behind all covered
write. An acknowledgment is accepted from the request's transfer onwards.
A persist command sent earlier could be acknowledged before a covered
write reached the DIMM, and the tracker could not tell.

DIMM enable and online state
----------------------------

Each DIMM has an enable bit and an online bit. Setting the enable bit in
``CONTROL`` also sets online. Clearing it stops new grants of that DIMM
only, so its writes in flight still complete and its credits come home.
Only a core reset takes a DIMM offline, and the responses of an offline
DIMM are dropped and set ``ERROR`` bit 3.

After a core reset the tracker has forgotten the writes in flight, but the
DIMM may still be working on them. The DIMM may be enabled again only
after it has finished all writes sent before the reset and their responses
have drained, or after it has been reset itself. A late completion could
otherwise match a new write that reuses the same ID. A credit limit can be
changed only while its DIMM is disabled with all its credits home
(interface specification, section DIMM state).

Clocks
------

============  ==================  ====================  =========================
Clock         Period              Source                Domain contents
============  ==================  ====================  =========================
``core_clk``  1.176 ns (850 MHz)  controller clock      everything except the
                                  tree, west edge       two below
``dfi_clk``   1.250 ns (800 MHz)  channel PHY, east     input registers and write
                                  edge                  sides of the two response
                                                        FIFOs
``ring_clk``  10.0 ns (100 MHz)   register ring,        ring node and its side of
                                  south edge            the register handshake
``scan_clk``  10.0 ns (100 MHz)   tester, south edge    every scan flop, in shift
                                                        mode only
============  ==================  ====================  =========================

The three functional clocks are asynchronous to each other. Each passes
through a ``wct_clock_mux`` (``u_core_clock_mux``, ``u_dfi_clock_mux``,
``u_ring_clock_mux``), which selects ``scan_clk`` while ``test_mode`` is
high. Setup uncertainty is 35 ps and hold uncertainty 8 ps on each clock,
with 5% OCV at each corner and 10% on the macros, whose views are typical
only.

Resets
------

Each domain has an active-low reset, asserted asynchronously at the pin
and released through a ``wct_reset_sync`` in its domain. The two flops of
a reset synchronizer are the only flops with an asynchronous clear, and
they stay out of the scan chains. Every other flop has a synchronous reset
because no ASAP7 scan flop has an asynchronous clear. The response FIFOs
and the register handshake are reset as a whole when either of their
domains is reset. Each side has a reset synchronizer, fed by the AND of
both pins.

A minimum reset length covers the two synchronizer stages and two more
edges of the slowest clock that the reset must reach.

==============  =================================  ============  ===============
Reset           Reaches                            Slowest       Minimum length
==============  =================================  ============  ===============
``core_rst_n``  core domain, FIFO write sides,     ``ring_clk``  4 x 10 ns
                ring side of the handshake                       = 40 ns
``dfi_rst_n``   ``dfi`` domain, FIFO read sides    ``dfi_clk``   4 x 1.25 ns
                                                                 = 5 ns, set at
                                                                 10 ns
``ring_rst_n``  ring domain, core side of the      ``ring_clk``  4 x 10 ns
                handshake                                        = 40 ns
==============  =================================  ============  ===============

After ``core_rst_n`` is released the tracker clears all hazard sets and
group row, which takes 128 core cycles, because a reset does not clear a
macro. No west port is ready during a reset or the sweep. What a reset of
one domain alone does is given in the interface specification, section
Resets.

Modes and scan
--------------

There are two modes. In ``func`` both ``test_mode`` and ``scan_en`` are
low. In ``shift`` both are high, and ``scan_clk`` reaches every scan flop
through the clock muxes. Capture is not a sign-off mode.

The block has 16 scan chains (``scan_in[15:0]``, ``scan_out[15:0]``), each
within one functional clock domain. The ring domain has about 200 flops
and the ``dfi`` domain about 1,130, against about 650 a chain on average,
so chains confined to one domain cannot all be balanced. We balance the
core chains among themselves and let the other two domains have chains of
their own lengths.

=========  =======  ===============  ==================
Chains     Domain   Flops a chain    Rule
=========  =======  ===============  ==================
0 to 12    core     about 700        balanced within 10%
13 and 14  ``dfi``  about 565        split evenly
15         ring     about 200        one chain
=========  =======  ===============  ==================

The flop counts are from the first estimate and will be replaced by the
stitched lengths. The longest chain sets the shift time, about 7 us a load
at 100 MHz. No chain ends on the first stage (``meta``) of a synchronizer.

Clock tree
----------

Each functional clock gets a tree of its own, starting at its mux. Among
the sinks without a planned offset the skew is at most 80 ps, and the
insertion delay is at most 350 ps with the planned offsets included.
Clock-tree wire is estimated on M5. Each mux sits beside its clock port
and drives its tree's root over repeaters, because a mux that the tree
builder had moved to the root left a 108 um port wire on core_clk (run
009).

The one planned offset is on the 14 macro clock pins, which are clocked 20
ps ahead of the mean register arrival. The offset is made by tapping the
macro clock pins higher on the register tree, not by delaying the
registers, so it scales with the corner like the tree, which is about 1.8
times slower at SS than at FF. A planned offset must measure within 15 ps
of its value at both SS and FF. For a 50 ps offset that is 35 to 65 ps at
both corners. With the 1.8 ratio, the FF value must then lie between 35
and 36 ps, a window of about 1 ps that no tree holds. For 20 ps the FF
value may lie between 5 and 19 ps, which gives 9 to 35 ps at SS, and both
corners stay within 5 to 35 ps.

The macro inputs need 50 ps of hold at each corner (an estimate from the
typical-only views), and the offset covers 20 ps of it. The rest, with the
8 ps of hold uncertainty, is covered by data-path delay. The flops that
launch into each macro sit in that macro's leaf cluster, and the
clock-to-output delay of a scan flop at FF (about 35 ps for ``SDFHx1`` at
light load) covers most of what is left. Hold buffers fill the difference.
If each of the 1,736 macro inputs needed two ``HB1xp67`` (0.058 um2 each),
they would take about 200 um2, under 3% of the first estimate of cell
area. Together with the hold buffers on scan shift paths this is budgeted
against the cap of 10% of standard-cell area.

Floorplan
---------

The die is a rectangle of 1.4:1, width to height. The core is sized so
that the synthesized standard-cell area, scan flops included, fills 56% of
the core area left outside the macros. This is the high end because the
controller strip is cost-bound. Our first estimate of about 7,500 um2 of
cells gave a core near 163 x 117 um. The synthesized design is twice that,
and the outline below is the one frozen with the RTL.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6b4b6ab. Later RTL changes need a reason from a
report, a review finding or a failing test. The outline that it gives is
frozen with it, and the sign-off configuration holds the die area to it as
a goal.

.. table:: Frozen outline (runs 005 and 006)

   ==================================  ===============================
   Figure                              Value
   ==================================  ===============================
   Standard cells after synthesis      100,037
   Standard-cell area, scan flops in   15,227 um2
   Macro area, 14 macros               5,618 um2
   Core, 56% of the area outside       216.00 x 153.36 um (1.41:1)
   the macros
   Die, 2.16 um margin                 220.32 x 157.68 um
   Die area                            34,740 um2
   ==================================  ===============================

The core height is a whole number of 2.16 um steps, so the outline lies a
little above the exact 1.4:1 of the same area.

.. table:: Macro bands

   ================  =================================  =======================
   Band              Contents                           Reason
   ================  =================================  =======================
   north, west half  hazard banks 0 to 3                lookup ports, crossbar
   north, east half  group issue and completion macros  issue unit, completions
   south, west half  hazard banks 4 to 7                crossbar fan-out
   south, east half  ID tables 0 to 3                   issue unit, completions
                                                        from the east
   centre, west      port registers, issue unit,        west edge
                     crossbar, replay queue
   centre, east      response FIFOs, completion path,   east edge
                     command output
   south, middle     ring node                          ring pins
   ================  =================================  =======================

Each macro has its pins on M4 along its west edge (210 pins on 33.6 um for
a register file). Macros therefore stand in pairs whose pin edges face
each other (R0 and MY) across a routing channel that opens onto the
centre, and each pair sits flush with the core's north or south edge. The
pin channels and the mouths between macro pairs get placement blockages
sized to the macros' pin counts. Macros are placed by script from their
instance names, not by the automatic macro placer.

.. table:: Pin sides

   =====  ==========================================================  =====
   Edge   Pins                                                        Count
   =====  ==========================================================  =====
   west   ``sch_*``, with ``core_clk`` and ``core_rst_n`` at the        208
          middle
   east   ``cmd_wr_*``, ``dfi_rsp0_*``, ``dfi_rsp1_*``, ``dfi_clk``,    124
          ``dfi_rst_n``
   south  ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_*``,         103
          ``scan_clk``, ``test_mode``
   =====  ==========================================================  =====

All ports are registered right at the edge.

Power
-----

Cell rails are on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9
carries the block's VDD and VSS pins. Signals use M1 to M7. Global
routing derates M2 and M3 most (0.55 and 0.45) and M5 to M7 least
(0.15), since a crowded M2 stalled detailed routing (runs 008 and 010). The macro
supply pins on M4 are reached by a macro grid. The supplies are fed at
points that model the chip grid above the block, not along each strap, so
that the drop figure means something: the chip's bumps above the block lie
on a 50 um grid for each rail, at y = 25, 75 and 125 um, VDD at x = 25,
75, 125 and 175 um and VSS half a pitch to the side, at x = 0, 50, 100, 150
and 200 um. Each bump feeds the block at one point on the nearest M9 strap
of its rail, 12 points for VDD and 15 for VSS (the sign-off configuration
lists them). The drop limit is 3% of the supply on each rail.

.. table:: Macro power in the drop analysis

   ======================  =====  ======  =======
   Macro                   Count  Each    Total
   ======================  =====  ======  =======
   ``fakeregfile_128x64``  10     1.4 mW  14.0 mW
   ``fakeram_256x64``      4      1.2 mW  4.8 mW
   ======================  =====  ======  =======

The standard-cell power comes from the activity of the sustained workload
run of the testbench.

The first routed run (run 012) read 0.113 W, 3.25 W/mm2 over the die,
and a static drop of 20% on each rail: 31 mV in the middle of the die and
up to 145 mV beside the macros, against 21 mV. This grid has no M7 straps,
and each M5 strap joins M8 through a single via stack, which also leaves a
0.99 um high piece of M6 that breaks M6.W.2. The next floorplan gives the
grid M7 straps, joins the layers one to the next, and spreads the straps
over and beside the macros more densely, judged by the drop at sign-off.

Timing exceptions
-----------------

Each crossing is constrained with ``set_max_delay -ignore_clock_latency``
of at most one core period and with ``set_false_path -hold``. We use no
clock groups and no multicycle paths, and each exception is backed by one
of the structures below.

=================================  ===================================  ==========
Paths                              Structure in the RTL                 Max delay
=================================  ===================================  ==========
``dfi_clk`` to ``core_clk``,       ``wct_cdc_fifo`` in ``u_resp``,      1,176 ps
write pointer, high-water mark,    Gray pointer, Gray high-water mark
overflow toggle and FIFO words     and overflow toggle through
                                   ``wct_sync``, a word is read only
                                   after its pointer has crossed
``core_clk`` to ``dfi_clk``,       ``wct_cdc_fifo``, Gray pointer       1,176 ps
read pointer                       through ``wct_sync``
``ring_clk`` and ``core_clk``,     ``wct_cdc_handshake`` in             1,176 ps
request, acknowledge and data      ``u_ring``, request and acknowledge
                                   through ``wct_sync``, data held
                                   while the request is high
reset pins to the synchronizers    ``wct_reset_sync`` in each domain    1,176 ps
of their own and other domains     and on each side of the FIFOs and
                                   the handshake
=================================  ===================================  ==========

In ``func`` the case analysis sets ``test_mode`` and ``scan_en`` low, and
in ``shift`` both high.

Budgets
-------

Figures marked as estimates rest on the macros' typical-only views.

=================================  ==============================================
Item                               Figure
=================================  ==============================================
Core period                        1,176 ps, less 35 ps uncertainty and 5% OCV
Macro read to flop                 218 ps access, 240 ps with the 10% derate,
                                   about 900 ps left for logic and wire
                                   (estimate)
Macro input setup and hold         50 ps each (estimate)
West input or output               470 ps outside, about 650 ps inside
East command output                530 ps outside
``dfi`` response input             680 ps of 1,250 ps outside
Ring input or output               5 ns of 10 ns outside
Lookup latency                     six core cycles or fewer, transfer to result
Credit loop                        one core cycle
Sustained rate, 8 banks            1.0 write and 1.5 lookups a cycle on hashed
                                   random lines, up to 1,024 writes in flight
Bank reads                         about 0.63 a cycle a bank at that rate
Response peak                      1.88 words a core cycle, both channels, no
                                   loss
Clock skew, unscheduled sinks      80 ps at most
Clock insertion delay              350 ps at most, offsets included
Macro clock offset                 20 ps early, within 15 ps at SS and FF
                                   (estimate)
Hold buffers                       under 10% of standard-cell area
SLVT cells                         at most 25% of cells
IR drop                            3% a rail
Utilization and aspect             56% of the core outside the macros, 1.4:1
Standard cells                     about 50,000 placed
=================================  ==============================================

Sizes
-----

==========================  ====================================================
Structure                   Size
==========================  ====================================================
Hazard banks                8 ``fakeregfile_128x64`` (6 to 8 by
                            ``HAZARD_BANKS``), 128 sets of two 32-bit ways
Overflow CAM                96 entries, line address and 10-bit copy count
Replay queue                32 entries
DIMM queues                 8 entries each, writes and markers
Write IDs                   256 a DIMM, 1,024 in all
ID tables                   4 ``fakeram_256x64``, 64-bit entry
                            ``{addr, group, loc}``, 4-entry write buffer each
Grant queue                 8 entries
Group table                 128 rows, 2 ``fakeregfile_128x64``, 8-bit pending
                            count and acknowledgment flag a row in flops
Done queue                  8 entries
Response FIFOs              2 x 16 words of 32 bits
Credit counters and limits  9 bits, 0 to 256
Event counters              32 bits, wrapping
==========================  ====================================================

Protocol models
---------------

The ordering and replay rules are model-checked with rumur, and ``make
model`` runs both models outside CI in about three minutes on four threads.

``models/wct_messages.m`` covers the messages with one DIMM, two write IDs,
a two-entry queue, a credit limit of up to 2, two lines, two groups, two
lookup tags and two flush or persist requests. Any message that a state does
not expect is an error. It checks that no ID is granted twice while in
flight, that outstanding credits never exceed the limit, that a ``clear``
lookup has no earlier write to its line in flight, that a done has every
covered write completed (and, for PERSIST, an acknowledgment that covers
them), and that every blocked read and every request can still finish. It
explores 1.5 million states. Two DIMMs, or a queue of three entries, ran past
five minutes, so the model leaves out the interplay of DIMMs through the
arbiter, and it takes lookups as single steps, so the late-block window and
the same-edge ordering are not covered by it.

``models/wct_pipeline.m`` follows the hazard banks and the replay queue
cycle by cycle with two banks of two sets and two ways, three lines, two
writes and two lookup ports. It leaves out the group-table fold, the
overflow CAM, tag aliasing at 6 or 7 banks, the ID-table write buffer and
the response FIFOs.

What the models found went into the interface specification:

- With the replay entry allocated at the result (the first plan), a removal
  written between a lookup's bank read and its result is lost, and the read
  is never released (DR-1). With the entry allocated at the first bank read,
  a removal written on the same edge as that read must still wake it, and
  the woken bit is cleared only when the re-lookup's bank read starts.
- One acknowledgment flag a row cannot serve two PERSIST requests of one
  group. Each acknowledgment therefore counts for the oldest waiting
  PERSIST of its DIMM and group, and the scheduler sends a group's next
  persist command only after the done of the earlier one.
- A PERSIST to an offline DIMM never completes, because its acknowledgment
  is dropped. The scheduler sends persist commands only while the DIMM is
  online.

Each finding has a seeded variant in ``mk/model.mk`` that must fail, and
``make model`` fails when it does not.
