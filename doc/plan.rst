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

The block is one flat level with top module ``wct``. Synthesis gives
111,221 cells (run 035), against about 50,000 in the specification. A flat
run to GDS takes a few hours at that size, and we keep the block flat
because the read-modify-write loops through the macros are the paths we
most want the tools to see whole. What is seen at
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
                                  merge, lookup queue and hold store
                                  (``wct_replay``, ``wct_replay_hold``)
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
blocked lookup is held in the hold store until a removal of its line wakes
it and a re-lookup finds the line clear, and is then released on
``sch_rel_*``.

A completion
~~~~~~~~~~~~

The DIMM's response word enters its channel's FIFO in ``dfi_clk`` and is
taken into the core domain the cycle after it becomes visible there. The
decoder splits the word into its completion, credit and acknowledgment
fields and checks each one. An accepted completion frees its write ID in
``wct_issue`` and reads the ID table, which returns the line address,
group and hazard location. The location goes to the hazard unit as a
removal, which also wakes any blocked lookup that waits on that copy, and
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
count. The response drain never stalls, so a removal that reaches a bank
must be kept until the bank's write port is free, and it must never be
dropped, since a copy left behind blocks its line until a core reset.

Each channel delivers at most one completion a core cycle, so a bank can
receive two removals in one cycle, and at the response peak it receives
1.88 a cycle for as long as the completions keep naming lines of that
bank. The write port clears at most one set a cycle, and only in cycles
without a sweep or insert write. A queue would therefore grow by 0.88 a
cycle for the whole burst, and the burst is bounded only by the copies
that the bank holds. For example, with lines that all hash to banks 0 and
4, bank 0 can hold 256 copies. Their completions arrive in 136 cycles, in
which at most 136 are written, so about 120 removals would wait. No queue
of reasonable size covers that, and giving removals the port ahead of
inserts does not change the rate.

Each bank therefore keeps a map of waiting removals with one bit a way
(256 bits). A way holds one copy, and an insert sees the way as taken
until its removal has been written, so a way never has two removals
waiting and the map holds every removal that can arrive. Both channels
can mark the map in the same cycle. A drain pointer steps round the 16
groups of eight sets. In a cycle without a sweep or insert write it takes
the lowest marked set of its group, clears both of its ways in one masked
write and moves on to the next group. An empty group is passed in one
cycle without the port. Every group is therefore visited at least once in
16 steps, and a removal is written by the eighth visit to its group, unless
a lower set of that group is marked again in between, which takes a new
insert and a whole write round trip for that way. With marks in every
group the drain writes in every free cycle, and a lone removal on an idle
port is written within 16 cycles. A lookup reads the map bits of its set
together with the macro and treats a marked way as empty, because that
removal has already been compared with the lookup queue and the hold
store. Inserts keep
their fixed place on the write port. While removals wait, their ways look
taken to inserts, so a long backlog sends more copies to the CAM, whose
room closes the write port as usual. No removal is lost, and ``ERROR`` bit
9 is never set.

A lookup reads both candidate sets, compares the four ways, and searches
the CAM and the inserts in flight. A lookup and an insert that arrive in
the same cycle are ordered lookup first. A lookup or an insert costs two
bank reads, so one write and 1.5 lookups a cycle load each of the 8 banks
with about 0.63 reads a cycle. Each bank has a request queue.

Replay
~~~~~~

A lookup takes an entry of the lookup queue when its bank reads are sent,
not when its result is known, and the entry is freed again if the result
is ``clear``. Each removal is compared with every queue entry, every entry
of the hold store and every lookup between its bank read and its result,
on the removed copy's location and tag. A match sets a sticky woken bit.
Allocating when the reads are sent is what closes the window in which a
removal could pass a lookup that has read the bank but not yet entered the
queue.

A lookup answered ``block`` moves from the queue to the hold store, which
keeps its line address, port, tag, a woken bit and a busy bit. The move
takes one blocked entry a cycle, round robin, from the cycle after the
answer, and writes the lowest free hold entry at that edge. The hold
entry's woken bit is written as the OR of the queue entry's bit and every
removal compared at that edge, so a wake-up is never lost between the two
structures. A woken hold entry that is not busy is offered to the stage
register, and its re-lookup takes a queue entry again through an idle
lookup slot. That queue entry carries the index of its hold entry and no
woken bit of its own. When the re-lookup comes back ``clear`` both entries
are freed and the read is released on ``sch_rel_*``. When it comes back
``block`` only the queue entry is freed, and the hold entry waits again
with whatever woken bit it gathered meanwhile. If that bit is set, the
entry is offered again from the next cycle.

The busy bit is set when the stage register takes the entry and cleared by
the answer of its re-lookup, so a hold entry never has two re-lookups in
flight. The take also clears the woken bit. The hold entry keeps comparing
removals while its re-lookup runs, and a removal compared on any edge sets
the bit even if the same edge clears it (the take, a ``block`` answer or
the move). A removal that lands between the take and the re-lookup's bank
read therefore costs at most one more re-lookup, and one after the read
sends the entry round again. A queue entry's woken bit is cleared when it
is allocated, which is the edge of its bank read at the earliest.

Entries are never reused on the edge that frees them. The move, the stage
register and the slots all work on the state from before the edge, so a
hold entry freed by a ``clear`` takes a move one cycle later at the
earliest, a queue entry freed by an answer or a move is allocated one
cycle later, and an entry moved at an edge is offered from the next
cycle. Two re-lookups can come back in one cycle. Their answers are
taken one a cycle, round robin, and the other stays in its queue entry
until a later cycle, so at most one release leaves in a cycle.

While the store is full, a blocked lookup stays in its queue entry and is
looked up again in place through the same stage register, and it moves to
the store as soon as an entry there is free. Only a blocked entry that is
neither staged nor being looked up again can move, so an entry never moves
while its own re-lookup in place is pending, and its woken bit goes with
it. The take by the stage register clears the queue entry's woken bit in
the same way as a hold entry's. When the store and the queue both have a
woken lookup, the stage register takes them in turn. A priority bit points
to the side that was not served last and changes on every take.

We tried to drop the re-lookup in place and let a blocked lookup that finds
the store full simply wait in its queue entry for a hold entry. That saves
125 um2 in the synthesis of the block (``make synth``), but the wait is
then set by the writes of the reads already in the store, not by the
lookup's own. The bench's random test,
with about 64% of its lookups blocked (1,586 of 2,494 on seed 1), then
released reads more than 300 cycles after their line settled (seeds 1 and
2), so the re-lookup in place stays. Earlier versions kept every blocked
lookup in its queue entry for the whole write round trip, which closed the
lookup ports at 2% blocked lookups (section Throughput).

The queue has 26 entries and the store 16. A lookup port is ready while
the free queue entries are at least seven plus the lookups arriving, that
is, the lookups already transferred that take an entry at the next edge.
The count and the readies are registers, so neither ready depends on the
offers of the same cycle. Six of the seven cover three cycles of lookups on
both ports that the scheduler may already have let through. The seventh
keeps lookups blocked in place from taking the last entry, which the
re-lookups that free the store need. A re-lookup out of
the store is sent only while the free count at the start of the cycle is
above the lookups arriving in it, and one that is held back stays in the
stage register. A re-lookup in place needs no new entry and is not held
back. A re-lookup takes the first idle slot and is ordered ahead of a
write transferred on the same edge, as a lookup is.

A re-lookup takes slot 0 when port 0 is idle and slot 1 when only port 1
is idle. One that has waited eight cycles drops the ready of port 1 for one
cycle, which leaves a slot idle three cycles later, and each re-lookup
queued right behind it drops port 1 in its first waiting cycle. An answer
after a bank conflict that has lost its port to prompt answers for sixteen
cycles drops that port's ready for one cycle. The bounds and their odds
are derived in section Throughput.

A bank read that loses its bank to an insert or to a newer lookup's read
waits in its queue entry. Each half of the banks has one spare read path,
which picks a waiting read one cycle ahead, among the banks that the next
cycle's inserts and slot reads leave free, and sends it in the next cycle.
A pick that loses its bank after all competes again from the cycle after.
The register between the pick and the bank's read port was added after the
first placement (runs 003 and 005), where the pick and the read port in one
cycle missed 1.176 ns by 183 ps. Only lookups that meet a bank conflict see
the extra cycle; the six-cycle bound is for conflict-free lookups.

A read that has lost its bank to inserts for 15 cycles in a row closes the
write port. The port opens again after the first cycle in which no insert
takes the bank, which comes once the inserts already transferred have
passed, or in which no read waits for it. At one write a cycle
an insert takes a given bank with odds of 1 in 4, so a waiting read meets
such a run about once in 10^9 cycles. The first limit of 7 came about once
in 16,000 and closed the port on 6 of 40 seeds of the workload run, each
time costing a write that the port never makes up.

Slot reads of new lookups and re-lookups also win a bank over the spare
paths, so a port that reads one bank in every cycle, or a crowd of woken
re-lookups of one line, would hold a waiting read there forever. Each bank
therefore counts the cycles in which reads wait for it and no spare-path
read reaches it. At sixteen, both lookup readies fall and the stage
register holds its re-lookup. The reads that wait for the bank at that edge
are kept in a register of one bit an entry. Until each of them has been
read, a spare-path read to the bank sets the count back to thirteen, so the
readies come back while the paths keep reading the bank and fall again two
cycles after the last path read. Without the kept reads, the first path
read would clear the count, and the slot reads would take the bank from
the reads queued behind it. Holding the readies low until no read at all
waits for the bank also bounds those reads, but new reads of a busy bank
keep arriving, and that cost up to four lookups a kcycle on the 40 seeds
of the workload (``make bench-seeds``, commit dd8034e). The slot reads of
lookups already transferred still go out, so the six-cycle bound of
conflict-free lookups holds.

The insert count has no kept reads and is not held at its limit while
reads want the bank. Held there, it closed the write port for as long as
lookups contested one bank pair, because one read of the pair then waits
in every cycle: on such traffic the port granted 20 writes in 5,000
cycles. A read that inserts keep from its bank after the port reopens is
left to the age limit below.

The counts see a bank, not a read, and three kinds of wait get past them.
Spare-path reads can keep serving later reads of a bank while the round
robin finds an older read's bank busy at each of its turns, inserts can
leave the bank free once in every fifteen cycles, and a late answer loses
its port to prompt answers. Each queue entry therefore also counts the
cycles of its lookup, up to 100 (seven bits). A lookup that reaches 100
without its result closes both lookup ports and the write port until its
result goes out. Once nothing new takes a bank, the spare paths read every
waiting read within a lap of the round robin. The bound that follows is
derived in the interface specification, section Lookups.

Each entry has a ``direct`` bit that stays set when both of its reads left
from its slot in the cycle after it started. Only such entries take the
fixed answer cycle that keeps the six-cycle bound. The bit used to be
cleared by comparing every read sent in that cycle, spare paths included,
which put the slot reads, the spare paths' bank check and the entry
compare into one cone of 24 levels, the worst path of run 012 (-40.3 ps at
SS). A spare path picks one cycle ahead and only among live entries,
while a fresh entry was free or staged in that cycle, so a fresh entry
never has a read on a spare path and the bit now looks at the slot reads
alone. Each slot's live bit is also kept in a flop of its own rather than
taken as the OR of its entry bits. Neither change is visible at the
ports.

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
point seen, we use 96 entries, each holding a line address and an 11-bit
copy count. A hot line takes one entry however many copies it has, and
one line can have 1,024 granted writes and 32 queued ones inserted at
once, so the count must reach 1,056. The
high-water mark is kept in ``CAM_HIGH``.

Throughput
----------

With 8 banks the block must sustain one write and 1.5 lookups a core
cycle, the rates of the interface specification, section Throughput. The
write rate rests on the credit loop and the ID-table buffers described
elsewhere. The lookup rate rests on two things in the replay unit: room
for the lookups that are blocked, and slots for their re-lookups. Both are
sized here from the traffic, at 1.176 ns a cycle.

Blocked lookups
~~~~~~~~~~~~~~~

A blocked lookup is held from its answer until its write is removed. For a
write that is already granted that is the rest of a round trip. The DIMM
answers within 420 ns, or 357 cycles, and the grant and response paths add
some twenty more, so we take a typical round trip of W = 380 cycles. It is
not a bound, because a write can wait in its DIMM queue before its grant
(no credit, a disabled DIMM, a group behind a waiting PERSIST), and its
lookups are held for that time as well. The workload runs over 100 seeds
(``scripts/bench_seeds.sh`` with 100 seeds) kept 342 writes in flight on
average at one write a cycle, which by Little's law is a mean round trip
of 342 cycles. We size for a fraction p = 2% of lookups that hit a write
in flight. The same runs answered 14,294 of 719,800 lookups ``block``
(1.99%).

By Little's law the block holds on average

   L = 1.5 x p x W = 1.5 x 0.02 x 380 = 11.4 blocked lookups.

If each lookup hits a write on its own, the number held at once is close
to Poisson with mean 11.4 (standard deviation 3.4). Blocked lookups wait in
the hold store, and those that find it full wait in their queue entries
(section Replay). The queue of 26 has about eight entries to spare beyond
the lookups in flight (see below), so at the sustained rate the ports close
only when more than the store size plus eight are held. The store takes in
one blocked read a cycle, so a burst of blocked lookups on both ports
closes them sooner (interface specification, section Lookups). The table
gives, at the sustained rate, the share of blocked lookups that find a
store of n entries full (n or more held) and the share that meet closed
ports (n + 8 or more held). The last column is the full
share when blocked lookups come in pairs with the same mean, as two reads
of one freshly written line do:

===============  ===================  ====================  ===============
Store entries    Find the store full  Meet closed ports     Full, in pairs
===============  ===================  ====================  ===============
12               47%                  1.3%                  51%
16               11.5%                0.075%                22%
20               1.3%                 0.002%                6.5%
24               0.075%               below 0.0001%         1.4%
===============  ===================  ====================  ===============

A queue entry costs about 82 um2 in synthesis and a hold entry about 25
(``wct_replay`` alone through the flow's synthesis steps: 3,159 um2 at 26
and 16 entries, 3,324 at 28 and 16, 3,109 at 26 and 14, 3,079 at 24 and
20). The store therefore buys closed-port margin at under a third of the
price of queue entries, but the queue also has to cover lookups that wait
for banks, which the store does not help with. We use 16 entries, the mean
plus 1.4 standard deviations, and leave the tail to the queue. The
workload's lookups pick among the last 256 lines written, so they wait for
the rest of a round trip, about 342 - 128 = 214 cycles, and hold 6.4 on
average. The 100 seeds above, on a build with counts added to the replay
unit, filled a 16-entry store in 1,423 cycles on 27 seeds.

Lookup queue
~~~~~~~~~~~~

Without blocked lookups the queue holds only lookups between their
transfer and their answer, and re-lookups. A conflict-free lookup keeps
its entry for five cycles, so 1.5 lookups a cycle keep 7.5 entries busy
and both ports in every cycle keep 10 busy. Lookups that wait for a bank
behind inserts stay longer, and so do blocked lookups beyond the store.
The room rule keeps seven entries and the arriving lookups free, so a
queue of n entries closes the ports when more than n - 9 are in use and
two lookups arrive. We counted the entries in use in every cycle of the
workload on the 40 seeds of ``make bench-seeds``, on the first hold-store
build (16 entries, with a count added to the replay unit), in which a
blocked lookup beyond the store also kept its queue entry. Cycles with
fewer than seven in use, mostly the drain after the window, are left out:

=================  =======  ======  ======  ======  ======  =====  =====
Entries in use     7 to 9   10, 11  12, 13  14, 15  16, 17  18     19+
Cycles             135,858  44,791  6,302   533     37      1      0
=================  =======  ======  ======  ======  ======  =====  =====

A 24-entry queue closes from 16 in use, which these runs reached in 38
cycles. A build with 24 entries left one of the 40 seeds two lookups short
(1,499.5 a kcycle), both on the first hold-store RTL and on the final one
with a 20-entry store, which would otherwise have saved 91 um2 in
``make synth`` (20,969.5 against 21,060.8 um2). With 26 entries the ports close from 18 in use
with two lookups arriving, which one cycle of the 40 seeds reached, and we
use 26. The 28 entries of the first hold-store build cost 165 um2 more and
were never short of room.

Re-lookup slots
~~~~~~~~~~~~~~~

A re-lookup has no slot of its own. It waits in the stage register for a
cycle in which a lookup port is idle, and a third slot would need a third
CAM search port and a third set of bank reads. As an example we model the
scheduler as offering a lookup on each port independently with
probability 0.75 in every cycle, which is the sustained rate. A cycle then
has an idle slot with probability 1 - 0.75 x 0.75 = 0.4375, and a
re-lookup sees no idle slot for k cycles with odds 0.5625^k, so it waits
1.3 cycles on average before the cycle in which it leaves:

==============  =====================================
Wait (cycles)   Re-lookups that reach it
==============  =====================================
2               32%
4               10%
8               1.0%
12              0.10%
==============  =====================================

A re-lookup that has waited eight cycles drops the ready of port 1 for one
cycle. Counting from the edge that loads the stage register, the waiting
cycles are 1 to 8, the replay unit's room register falls at the end of
cycle 8, the port's ready register is low in cycle 10, and the slot of
port 1 is idle in cycle 11, which the re-lookup takes. A re-lookup refused
at that slot because the queue had no free entry counts again from zero
and drops the port again eight cycles later. Whatever the offers, the
drop costs at most one port-1 cycle for each re-lookup, and there is one
re-lookup for each wake-up of a hold entry, that is, for each removal of
a copy of its line and each extra one from a removal between the stage
register's take and the bank read. Under the random offers above about
one re-lookup in a hundred drops the port. With 0.03 re-lookups a cycle
that is one dropped cycle in about 3,300, each costing at most one offer
of port 1. A scheduler that offers on both ports in every cycle never
leaves a slot idle, which is why the drop is needed at all. A shorter
wait would drop ready far more often.

One removal often wakes several lookups of one line. Behind ports that
offer in every cycle, eleven cycles a re-lookup would serve only 0.09
re-lookups a cycle, so once a drop has been needed each re-lookup queued
right behind drops port 1 in its first waiting cycle. Two drops are then
four cycles apart (three ready cycles between them), and n woken entries
are released within about 11 + 4 (n - 1) cycles of the stage register
taking the first. Under random offers such a backlog is rare, because it
needs a first re-lookup that waited eight cycles.

The answers need the same care. A lookup that met a bank conflict is
answered only in a cycle without a prompt answer on its port, since the
prompt answers keep the six-cycle bound. A port that takes a conflict-free
lookup in every cycle would never leave such a cycle. An answer that has
lost its port for sixteen cycles in a row therefore drops that port's
ready for one cycle, which leaves a cycle without a prompt answer five
cycles later. Under random offers a conflict-free lookup arrives on a
given port in about half of the cycles, so this happens to about one late
answer in 65,000 (0.5^16).

The saturation bench (``tests/replay/run.sh``) drives the hazard unit
with both ports offering in every cycle, 16 writes in flight and 2% to
50% of the lookups aimed at them. On the RTL with 26 queue and 16 hold
entries all 15 runs of ``make replay-saturate`` passed, the slowest answer
93 cycles after its offer and the slowest release 52 cycles after its
removal.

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
(``u_idtab/g_table[d].u_sram``), holding a 39-bit entry
``{key, group, loc}`` for each of its 256 IDs. The port does one access a
cycle, and a grant that cannot be written at once waits in the DIMM's write
buffer (``g_table[d].u_buffer``). The arbiter checks only that the buffer
has room, and a grant that it must refuse is a cycle that the write port
never makes up.

After the completion read, the write's address serves only as the key of
its removal, which the lookup queue and the hold store compare with their
entries (section Replay). They compare ``addr[15:3]`` and pick the matching
``addr[2:0]`` values from the removed line's choice-0 bank and ``f_0[2:0]``,
so the table keeps just those 22 bits as the removal key. The ID table hashes ``grant_addr``
at the grant with its own ``wct_hazard_hash``, with ``HAZARD_BANKS`` passed
down, and the key travels through the hazard unit's removal register
unchanged. At 6 and 7 banks the stored bank is the folded one, exactly what
the hash gives for the removed line, so aliasing lines are woken as before.
At 8 banks the fold is the identity, so the stored bank and ``f_0[2:0]``
XOR to ``addr[2:0]``, and the replay unit compares ``addr[2:0]`` directly.
Synthesis cannot see this once the bits come from separate registers, and
the direct compare is worth 73.7 um2 (20,995.7 against 21,069.4 um2 in
``make synth``). The table then has no use for the two fields at 8 banks
and stores them as zero, which takes 168 flops out of the write buffers
(20,909.5 um2).

.. table:: ID-table entry

   ==========  ===================================
   Bits        Contents
   ==========  ===================================
   ``38:23``   ``addr[15:0]``
   ``22:20``   bank of choice 0
   ``19:17``   ``f_0[2:0]``
   ``16:12``   group
   ``11:0``    ``loc``
   ``63:39``   written as zero in the macro
   ==========  ===================================

A write buffer entry holds the same 39 bits and the 8-bit ID index.

.. list-table:: One ID table in one cycle
   :header-rows: 1

   * - Item
     - Rule
   * - Can arrive
     - one grant's entry, since the arbiter grants one write a cycle in
       all, and one completion read, since only channel ``d / 2`` reads
       table ``d`` and it takes one word a cycle
   * - Port serves
     - one read or one write
   * - Order
     - the completion read, else the oldest waiting entry, else the
       arriving grant written directly
   * - Buffer
     - seven entries; a read searches them and the youngest match wins

The completion read always goes first because its result feeds the
removal and the group count at a fixed time. A grant that arrives while
the port is free and nothing waits is written in its own cycle, so an
entry waits only behind a read. The occupancy therefore rises by one in a
cycle that brings a read and a grant of that DIMM, falls by one in a cycle
without a read or grant while entries wait, and holds otherwise. The port
schedule alone does not bound it. While one DIMM takes every grant, its
occupancy grows by the number of its completion reads, and its channel can
read it in every cycle. The arbiter must therefore see room, and the depth
is set by the traffic.

The arbiter picks in cycle ``t`` and the entry arrives in cycle ``t + 1``.
The read of cycle ``t + 1`` comes from a completion word that the response
decoder holds in its output register in cycle ``t``, so the buffer knows
whether such a read can come. Room is worked out each cycle from registers
as the occupancy plus the arriving grant less the entry written. Without a
completion word for the table, the grant of cycle ``t + 1`` is written
directly or drains the oldest entry, so the occupancy cannot grow and room
is given. With one, the buffer may hold at most six entries at the end of
cycle ``t``. The word is taken before its checks (DIMM online, ID in
flight), which keeps the ID-busy lookup out of the arbiter's cone and at
worst refuses a grant for a word that is then dropped. The first rule
compared only the registered occupancy with three of four entries, and the
second assumed a read in every cycle, so both kept a place for a read or a
grant that might not come.

At the sustained rate a DIMM takes grants back to back only while the
other three queues have no placed head. With one write arriving a cycle
the queues stay short, so such runs happen, and each table sees about a
quarter of a completion read a cycle. We ran the workload bench on 40
seeds with a trial buffer of eight entries and the rule above, counting
the occupancy of each table in every cycle:

========================  =========  ======  =====  =====  ===  ==  =  ==
Entries waiting           0          1       2      3      4    5   6  7+
Table-cycles              1,296,144  71,374  9,542  1,292  140  19  1  0
========================  =========  ======  =====  =====  ===  ==  =  ==

Each step is about seven times rarer than the one below it. With the read
of the next cycle counted, a grant is refused only where a read comes with
seven entries waiting, which is where the trial would have needed an eighth
entry. No table-cycle of the trial got there. A refused grant costs a write
only if no other DIMM has a placed head in that cycle.

The steps are not independent, however. A run of grants to one DIMM comes
back about 400 ns later as a run of completion reads of its table, which
can then be read in nearly every cycle while the same DIMM takes grants
again. Seed 34 of the workload has such a run. Table 3 is read in 11 of
the 12 cycles from 4,183 ns, DIMM 3 is granted in between, and at 4,191 ns
its buffer holds five entries with a read and a grant arriving and another
read coming, while DIMM 3 has the only placed head. With six entries the
buffer refuses that grant and the seed loses the write (999.8 writes a
kcycle in ``make bench-seeds``). The rule before this one loses it too,
with six entries and with seven. This rule with seven entries keeps it,
and the workload gives 1,000.0 writes and 1,500.0 lookups a kcycle on
every seed of 40 (``make bench-seeds``) and of 100
(``scripts/bench_seeds.sh``). The first rule dropped room at three
entries, which the trial reached in 1,452 table-cycles.

The seventh entry is paid for by the narrower entry. Seven entries of 39
bits and their IDs are 329 flops a buffer, against 390 for six entries of
57 bits. The synthesized block (``make synth``, chip area with the
macros) is 21,060.8 um2 with six 57-bit entries, 20,927.0 um2 with six
39-bit entries and 20,995.7 um2 with seven, under release 1.1's 21,008.0
um2.

Ring node and registers
-----------------------

The ring node runs on ``ring_clk``, forwards each ring word two cycles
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
macro. No west port is ready during a reset or the sweep. A synchronous
reset reaches the ready flops only at the second core edge after the pin
falls, so each west ready is also gated by the core reset synchronizer's
output, which falls with the pin. What a reset of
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
insertion delay is at most 350 ps with the planned offsets included. Both
limits hold for each clock in the mode that uses it, so in shift mode
``scan_clk`` is held to them over all the flops of the three trees.

Insertion budget
~~~~~~~~~~~~~~~~

The ``core_clk`` tree is the deep one, with about 16,800 registers, 420
clock gates and the 14 macros. We budget its insertion delay at SS by
segment, against the latest register of run 012 on its routed parasitics:

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
     - Run 012 (ps)
   * - Port wire, repeaters and mux, up to the tree's root near the centre
     - 70
     - 75, mux at the port and one repeater
   * - Trunk and branches from the root to the clock gates
     - 170
     - 164, and 91 more in three balancing buffers
   * - Clock gate
     - 25
     - 32 (``ICGx1``, RVT)
   * - Branches from the gate to its registers
     - 35
     - 52, two levels
   * - Total
     - 300
     - 415

The 50 ps left under the limit cover the difference between the
placement estimate and the extracted wires. The ungated registers reach the
same time over more levels. The tree builder balances the two kinds of
branch with delay buffers at the root of the shorter kind, so a long gated
branch delays every register.

Each segment is met as follows:

* The tree builder puts each mux at the root of its tree, and it stays
  there. The ``core_clk`` port wire is driven by a ``BUFx16f`` beside
  the pin, the other functional port wires get repeaters, and ``scan_clk``, whose
  pin is on the south edge, reaches the ``core_clk`` root over 78 um
  instead of 285 um through the west pin. The core root's scan select
  gate (the AND of ``scan_clk`` and ``test_mode``) stands beside the
  ``scan_clk`` pin as an ``AND2x4`` and drives that wire itself, so that
  ``scan_clk`` passes no repeater on its way to the core root; the pin's
  buffer and its repeaters feed the ``dfi`` and ring roots. Every buffer,
  select gate and mux on a clock path is in SLVT.
* The nets from each clock pin to the second level of its tree carry a
  non-default rule of double width and spacing on M6 and M7 and double
  spacing below. Clock-tree wire is estimated on M5.
* Each gate is an ``ICGx3`` in SLVT in the middle of its registers. A
  gate whose registers span more than 40 um (half perimeter) is split on a
  40 um grid into copies on the same enable. A register alone in its
  square joins the nearest group of its gate, because the tree builder
  skips a net of one sink and pads such a copy with delay buffers.
* Each gate drives its leaf buffers itself, without the root buffer that
  the tree builder gives every gated net, and a delay buffer ahead of the
  ungated registers is taken out when that lowers the latest register
  arrival without widening the spread.

Run 023's tree was built before the last three rules (the pin's
``BUFx16f``, the lone registers and the rule on the extremes). Before them,
a delay buffer stayed while the ungated registers arrived more than 10 ps
later on average than the gated ones, which kept a 24 ps buffer at the
root of the ungated registers. Run 024 read the three at the clock-tree
stage on placement wires only. Run 025 is the first routed run with all of
them: ``core_clk`` reaches its latest register after 342.5 ps at SS, with
71.6 ps of skew (run 023: 392.4 and 104.3). In shift mode ``scan_clk``
took 396.1 ps at SS in run 025, over the limit: from its pin it passed an
input buffer and two repeaters (83.1 ps together), which the flow's repair
put on the one net that fed all three muxes, and then the scan select gate
beside the mux and the mux (43.1 ps) before the core tree. The ECO on the
routed database therefore moves the core root's select gate to the pin
(``flow/eco_scan_clock.tcl``), where it is the only cell ahead of the
trunk to the core mux. Run 030 is the first with it: ``scan_clk`` reaches
its latest flop after 337.1 ps at SS (399.8 ps in run 027), with 71.8 ps
of skew, and ``core_clk`` after 343.5 ps. A BUFx16f at the pin for the
core root's scan side at the clock-tree stage had been tried before
(runs 028 and 029) and taken back, since the global route that followed
read setup 32.8 ps worse. The document Skew plan, achieved figures gives
every achieved figure.

The ``dfi_clk`` tree (about 950 registers) and the ``ring_clk`` tree
(about 210) take about 220 and 160 ps at SS and need no budget of their
own.

Shift mode
~~~~~~~~~~

In shift mode ``scan_clk`` reaches all three trees through their muxes,
and every crossing becomes a path between two trees on one clock. The
ring and ``dfi`` trees are shorter than the core tree (170 and 225 ps of
mean arrival at SS against 380 ps in run 012), which is a hold miss on
each of those paths. A chain of SLVT
buffers between the scan select gate and the mux of each of the two short
trees brings its mean register arrival under ``scan_clk`` to that of the
core tree. The chain is sized at SS and scales with the corner like the
trees. The clock-tree stage sizes it for the scan side as that stage
builds it, and the ECO sizes it again once the core root's select gate
has moved to the pin: in run 030 the ``dfi`` chain is empty, with the
``dfi`` tree's mean 5.2 ps after the core tree's by the stage's own
estimate, and the ring chain has seven buffers.

The flow times both modes in one session. Its constraints leave
``test_mode`` and ``scan_en`` free, so that hold repair sees the shift
paths, and they declare ``scan_clk`` and the functional clocks logically
exclusive, because each ``wct_clock_mux`` passes exactly one of them as
``test_mode`` selects. The sign-off modes hold both pins by case analysis.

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

The grid has cell rails on M1 and M2, straps on M5, M6 and M7, and a mesh
on M8 and M9 that carries power alone and the block's VDD and VSS pins on
M9. Each layer is joined only to the next one, over the macros too, so no
via stack passes through a layer without a strap of its own to land on.
Signals use M1 to M7. Global routing derates M2 and M3 most (0.55 and
0.45) and M5 to M7 least (0.15), since a crowded M2 stalled detailed
routing (runs 008 and 010).

Currents
~~~~~~~~

The specification counts each 1R1W macro at 1.4 mW and each 256x64 at
1.2 mW. The sign-off adds these figures to what the macros' Liberty views
give on the workload, so a register file counts 6.1 mW and an ID table
3.6 mW. We size the grid for the sign-off's count, which is twice the
block's power with the macros at the specification's figures alone
(56 mW). Two thirds of the current is in the macros, in the four corners
of the die. The four hazard banks of one corner draw 35 mA from about
1,700 um2, against 1.9 uA/um2 for the logic.

.. table:: Current of each rail at 0.7 V (run 012, workload activity)

   =====================================  ========  =========
   Load                                   Power     Current
   =====================================  ========  =========
   Standard cells                         37.0 mW   52.8 mA
   10 ``fakeregfile_128x64``, 4.7 + 1.4   61.2 mW   87.4 mA
   mW each
   4 ``fakeram_256x64``, 2.4 + 1.2 mW     14.5 mW   20.8 mA
   each
   Total                                  112.7 mW  161 mA
   =====================================  ========  =========

Budget
~~~~~~

The limit is 3% of 0.7 V, 21 mV on each rail, from the bump pads to the
cells. It is divided as follows.

.. table:: Drop budget of one rail

   ===============================================  =======
   Segment                                          Share
   ===============================================  =======
   Bump pad into M9, and the M9 and M8 mesh         8 mV
   M8 down to M6 (V7, M7 straps, V6)                3 mV
   M6 and M5 straps with V5, and V4 onto the        4 mV
   macro pins
   Stacks from M5 to M2, and the M1 and M2 rails    3 mV
   Reserve for the routed database's added cells    3 mV
   ===============================================  =======

.. table:: Straps and via arrays

   ======  =========  ============  ==========  ==================================
   Layer   Width      Pitch a net   Direction   Joined to the next by
   ======  =========  ============  ==========  ==================================
   M1, M2  0.018 um   0.54 um       horizontal  V1 along the rails
   M5      0.12 um    10.8 um       vertical    one cut each of V2, V3, V4 to M2;
                      (2.7 over                 V5 arrays to M6
                      the macros)
   M6      0.288 um   5.4 um        horizontal  V6 arrays at a 0.078 um cut pitch
   M7      0.544 um   5.4 um        vertical    V7 arrays at 0.078 um
   M8      1.6 um     5.4 um        horizontal  V8 arrays at a 0.114 um cut pitch
   M9      1.6 um     5.4 um        vertical    the bump pads
   ======  =========  ============  ==========  ==================================

The mesh sets most of the drop. M8 and M9 give each net 30% of each layer,
1.35 ohm a square in each direction at the kit's 0.401 ohm a square. Each
bump of a rail serves 3,200 um2 of the die, which we treat as a disc of
radius R = 32 um fed from its pad (r0 = 10 um). The drop across it is
J Rs / 2 (R² ln(R/r0) - (R² - r0²) / 2), 2.3 mV at the average 4.6 uA/um2
and about 7 mV over a macro corner at three times that, inside the 8 mV.

Below M8 the macros set the sizes. A register file's 8.7 mA reaches M7
through about nine M6 and M7 crossings of 18 cuts each (0.46 ohm a
crossing), and its macro straps of 0.12 um at 2.7 um carry 2.9 mA each
along 33.6 um to an M6 strap every 5.4 um, 1.2 mV. With the V5 arrays
and the M6 run to the nearest M7 strap, a macro uses about 3 of its 4 mV
below M6. The macros' obstructions end at M4, so the core's M6 to M9
straps run on over them and every macro has via arrays of its own
straight up to M9.

The rails need little. Each rail carries 0.52 uA/um into a stack every
10.8 um, which drops 0.2 mV along the rail (27.9 ohm/um for M1 and M2
together) and 0.26 mV in the stack (46 ohm for one cut each of V2, V3 and
V4). A cluster of clock buffers at four times the average stays within
2 mV. The M5 straps are therefore twice as far apart as in run 012, and
their stacks have one cut a layer under the strap centre, which lies on
an M3 track. Each stack takes one M3 track and a short M4 piece.

.. table:: What the grid takes of the signal layers

   =====  ===========================================  ==================
   Layer  Grid                                         Signal demand,
                                                       run 012
   =====  ===========================================  ==================
   M2     the rails, as every row needs                59.4%
   M3     one track under each M5 strap, at the rails  55.2%
   M4     a short piece at each rail stack             49.6%
   M5     3.3% of the core                             26.0%
   M6     10.5% of the core                            25.1%
   M7     about a fifth of the tracks                  3.8%
   =====  ===========================================  ==================

Bumps
~~~~~

The chip feeds the block from a 40 um array of micro-bumps with 20 um
pads, VDD and VSS alternating in both directions. In the block's
coordinates the pad centres lie at (10 + 40 i, 10 + 40 j) um, with VDD
where i + j is even, so each rail has 12 pads over the block. We chose
this array because ASAP7 has no thick top metal: M9 is 0.401 ohm a
square, no better than M7, so the supply cannot spread far sideways in
the block. A coarse flip-chip array of 150 um, for example, leaves about
one bump a rail over the 220 x 158 um block, and the formula above gives
about 21 mV in the mesh alone for that spacing (R = 120 um, r0 = 50 um).
At 40 um every point of the die lies within 40 um of a pad centre of
each rail, and a bump carries 13 mA on average.

The sign-off feeds each pad at points 2.3 um apart on every M9 strap of
its rail beneath the pad, as listed in the sign-off configuration. The
block's 3% runs from the bump pads down, and the drop in the package and
the bumps is the chip's. The integration notes give what the chip must
provide. Run 015 measured 1.86% on VDD and 1.67% on VSS on the placed
database with run 012's workload power (estimates, since the macros have
typical views only).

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
Standard cells                     111,221 after synthesis (run 035),
                                   against about 50,000 placed
=================================  ==============================================

Sizes
-----

==========================  ====================================================
Structure                   Size
==========================  ====================================================
Hazard banks                8 ``fakeregfile_128x64`` (6 to 8 by
                            ``HAZARD_BANKS``), 128 sets of two 32-bit ways
Overflow CAM                96 entries, line address and 11-bit copy count
Lookup queue                26 entries
Hold store                  16 entries, blocked lookups
Stage register              1 re-lookup out of the hold store
DIMM queues                 8 entries each, writes and markers
Write IDs                   256 a DIMM, 1,024 in all
ID tables                   4 ``fakeram_256x64``, ``{key, group, loc}`` in 39
                            of 64 bits, 7-entry write buffer each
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
model`` runs the three models outside CI in about four minutes on two
threads (``MODEL_THREADS=2``).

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

``models/wct_pipeline.m`` follows the hazard banks and the replay queue of
the design before the hold store cycle by cycle, with two banks of two sets
and two ways, three lines, two writes and two lookup ports. It leaves out
the group-table fold, the overflow CAM, tag aliasing at 6 or 7 banks, the
ID-table write buffer and the response FIFOs.

``models/wct_pipeline_hold.m`` has the same banks and removals with the
lookup queue, the hold store and the stage register of section Replay, at
two queue entries, one hold entry and one tag a port. A second blocked
lookup therefore finds the store full and is looked up again in place. It
checks that every blocked entry that is not woken still has a copy of its
line in the banks or on its way there, that a read sits in one queue or
hold entry at a time, that a hold entry has exactly one re-lookup in
flight while it is busy and none otherwise, that no read is released
twice, and that every blocked read can still be released. The ready rule,
the port-1 drop, the round robin of the move and stores of more than one
entry are not in the model, because they need several tags a port, which
multiplies the states past what runs in minutes.

What the models found went into the interface specification:

- With the replay entry allocated at the result (the first plan), a removal
  written between a lookup's bank read and its result is lost, and the read
  is never released (DR-1). With the entry allocated at the first bank read,
  a removal written on the same edge as that read must still wake it, and
  the woken bit is cleared only when the re-lookup's bank read starts.
- With the hold store, the move must carry a removal compared on its own
  edge into the hold entry, and a hold entry must keep comparing removals
  while its re-lookup runs. Either omission leaves a blocked read with no
  copy of its line left to wake it. The rules that the model fixed are
  stated in section Replay: the busy bit, a set of the woken bit beating a
  clear on the same edge, no reuse of an entry on the edge that frees it,
  no move of an entry whose re-lookup in place is pending, the turn
  between store and queue, and the free count taken from before the
  edge.
- One acknowledgment flag a row cannot serve two PERSIST requests of one
  group. Each acknowledgment therefore counts for the oldest waiting
  PERSIST of its DIMM and group, and the scheduler sends a group's next
  persist command only after the done of the earlier one.
- A PERSIST to an offline DIMM never completes, because its acknowledgment
  is dropped. The scheduler sends persist commands only while the DIMM is
  online.

Each finding has a seeded variant in ``mk/model.mk`` that must fail, and
``make model`` fails when it does not.
