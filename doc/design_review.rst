Design review
=============

Before design work the plan was reviewed by reviewers who had no part in
it. They worked concrete cases through it and reported only faults they
could show. The plan was then fixed, and a second review of the fixed plan
found the cases R2-1 to R2-6. The protocol models found M-1 and M-2, and
the closure work after run 012 changed three parts of the design (C-1 to
C-3). The lookup admission change had a review of its own (LA-1 to
LA-11, at the end). Each fault below is fixed in the specification. A name such as ``test=hazard`` is a run of the testbench,
selected by its plusarg, and every such run is part of ``make bench`` and
of the sign-off's bench group unless the row says otherwise. The cases
added after run 012 sit at the end of the run of their subject, because the
sign-off takes twelve runs at most, and each can also be run alone by the
name given in brackets. A row is open while its test or run fails or has
not been made.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A lookup reads its bank and sees write W, but W's removal arrives
       before the lookup has entered the replay queue, so nothing ever
       releases it. A re-lookup in flight misses a second removal the
       same way, and at 6 or 7 banks a wake-up keyed on the line misses
       an aliasing block.
     - high
     - The replay entry is allocated when the bank reads are sent. Each
       removal is compared with the replay entries and with the lookups
       between bank read and result, on location and tag, and a match
       sets a sticky woken bit that forces another lookup.
     - ``test=hazard``, which moves a completion one cycle at a time from
       10 cycles before to 10 after a lookup of its line, with one and
       with two writes in flight, and sends a second completion while the
       re-lookup of the first is in flight. Six banks only in ``make
       bench-banks6``, outside sign-off. ``make model`` finds the first
       plan's deadlock
   * - DR-2
     - DIMM 0's queue is full, and a write to line A waits in the skid
       buffer with no hazard insert. A lookup of A one cycle later is
       answered ``clear``, and a FLUSH accepted next does not cover the
       write.
     - high
     - The port handshake is the ordering point. ``sch_wr_ready`` has one
       bit a DIMM, and the insert starts from the port register.
     - ``test=flush`` (DIMM 0 without credits, a write to A, a lookup of A
       that must block and a FLUSH that must wait)
   * - DR-3
     - Row (0, 3) reads 7 granted and 7 completed while a write to group 3
       waits for a credit. A FLUSH of (0, 3) completes at once, long
       before the write is granted. With credits, the flush read also
       overtakes the write's increment.
     - high
     - The request enters its DIMM queue as a marker and starts its count
       test behind the earlier writes of that DIMM. Later writes of the
       group wait at the queue head.
     - ``test=flush``, with the DIMM at zero credits and with credits,
       the write and requests on one edge and back to back
   * - DR-4
     - With one candidate set a line, a 16-entry overflow CAM closes the
       write port at about 450 writes in flight, so one write a cycle
       fails at any round trip above about 530 ns. A hot line fills the
       CAM with 18 copies.
     - high
     - Two candidate sets in two banks for each line, CAM entries with a
       copy count (sized in R2-6), and the hazard location kept in the ID
       table so that a removal needs no read.
     - ``test=inflight`` (1,024 writes in flight with ``CAM_HIGH``, and 40
       writes to one line), ``test=workload`` (rate)
   * - DR-5
     - The completion macro does one read-modify-write a cycle. At the
       peak of 1.88 words a core cycle a small pending buffer fills in
       under 10 cycles, and the response FIFOs lose a word within 24 to
       44 cycles. A lost completion leaks an ID, leaves a line blocked and
       hangs a flush. Two removals in one bank also stall the drain.
     - high
     - A pending count and persist flag for each row in flops, updated by
       both channels and folded into the macro one row a cycle. Removals
       queue at each bank's write port. An overflow is flagged.
     - ``test=responses`` (260 writes in flight, both channels at one
       completion a ``dfi`` cycle, on random banks). The bank removal
       queues at that peak are C-2
   * - DR-6
     - After a core reset alone in mid-traffic, stale responses read an
       unswept ID-table row, push a credit counter past its limit,
       satisfy a new PERSIST and free a reused ID.
     - high
     - A core reset disables every DIMM until the ring enables it, and
       its responses are dropped. Completions for IDs not in flight,
       returns beyond the limit and unexpected acknowledgments are
       dropped or saturated, counted and flagged.
     - ``test=core_reset``, with the DIMMs still answering the forgotten
       writes, and a write, FLUSH and lookup offered through the reset so
       that they transfer in the first ready cycle. Its last part places
       a core reset in each cycle of a response FIFO transfer and of a
       register access (``reset_cdc``), and ``test=resets`` overlaps it
       with the other resets (``reset_pairs``)
   * - DR-7
     - DIMM 1 has limit 48 with 40 credits out, and the ring writes 16.
       Reloading the counter allows 56 writes against 16 entries, and
       subtracting the difference goes negative.
     - high
     - A limit write takes effect only while its DIMM is disabled with
       its credits home, and is otherwise ignored and flagged. Returns
       saturate at the limit.
     - ``test=credits``
   * - DR-8
     - The arbiter skips a DIMM whose single-port ID table is busy with a
       completion read, and the port never makes up the lost cycle. A
       cycle model gave 0.967 writes a cycle.
     - high
     - A four-entry write buffer for each table, written in cycles
       without a completion read. The arbiter checks only for room in
       the buffer.
     - ``test=workload`` prints the rate, 999.2 writes a kcycle on the
       frozen RTL and 1,000.0 with the buffer of C-1, whose row gives the
       rate over 40 seeds
   * - DR-9
     - A macro clock offset built as 60 ps at SS is about 33 ps at FF,
       outside the 15 ps window.
     - medium
     - The offset is made by tapping the macro clock pins higher on the
       tree, so it scales with the corner, and the launching flops sit in
       the macro's leaf cluster. The value is set in R2-5.
     - ``make measure`` on run 025: every one of the 24 macro pins within
       15 ps of its planned 20 ps at SS (12.5 to 28.2 ps) and at FF (7.8
       to 17.8 ps), hold buffers 1.70% of cell area (run 012 missed 2 pins
       at SS and 5 at FF)
   * - DR-10
     - The ring domain has about 200 flops and the ``dfi`` domain about
       1,130, against about 650 a chain, so 16 single-domain chains cannot
       all be balanced within 10%.
     - medium
     - 13 core chains balanced within 10%, 2 ``dfi`` chains and 1 ring
       chain of their own lengths. The longest sets the shift time.
     - ``scripts/check_floorplan.tcl`` in CI on the stitched chains, and
       ``make scan-shift`` on the final database of run 012 (16 chains,
       17,984 flops)
   * - R2-1
     - After a core reset the DIMM still answers writes sent before the
       reset. Once it is enabled again, a late completion matches a new
       write that reuses the ID.
     - high
     - The DIMM is offline after a core reset, and its responses are
       dropped until it is enabled. It is enabled only after it has
       drained its earlier writes or has been reset.
     - ``test=core_reset``, where the stale responses must be dropped
       and flagged until the DIMMs are enabled again
   * - R2-2
     - A persist command sent as soon as the request transfers reaches
       the DIMM ahead of a covered write that still waits for a credit.
       The acknowledgment then predates that write.
     - high
     - The scheduler sends the persist command after the grant of the
       last covered write. Acknowledgments are accepted from the
       request's transfer, also while the marker is queued.
     - ``test=flush``, including an acknowledgment that arrives while
       the PERSIST marker is still queued
   * - R2-3
     - In a legal burst one row gets more than 15 completions before the
       fold reaches it, and a 4-bit pending count overflows.
     - high
     - 8-bit pending counts with a round-robin fold. A row waits at most
       128 folds, so it gathers at most about 241 completions.
     - ``test=responses`` (60 completions of one row before the fold
       reaches it)
   * - R2-4
     - Disabling a DIMM dropped its responses, so its writes in flight
       never completed and its credits never came home.
     - high
     - Disabling stops only new writes. Only the responses of an offline
       DIMM are dropped, and only a core reset takes it offline.
     - ``test=credits`` (a DIMM disabled with ten writes in flight)
   * - R2-5
     - A 50 ps macro clock offset must measure 35 to 65 ps at SS and FF.
       With the tree about 1.8 times slower at SS, that leaves a window
       of about 1 ps at FF.
     - medium
     - The offset is planned at 20 ps (5 to 19 ps at FF, 9 to 35 ps at
       SS). Data-path delay covers the rest of the macros' 50 ps hold,
       within the hold-buffer cap.
     - ``make measure`` on run 025: all 24 pins within the window, 12.5
       to 28.2 ps at SS and 7.8 to 17.8 ps at FF (run 023 missed hazard
       bank 0 wclk at SS, 38.0 ps)
   * - R2-6
     - The overflow CAM was sized from the initial fill (9 lines). With
       completions in random order, 1,024 lines in flight keep about 54
       lines in the CAM and up to 82, and a 32-entry CAM closes the write
       port.
     - high
     - 96 CAM entries, which hold the worst case seen with the 8 inserts
       that can be in the bank pipelines.
     - ``test=inflight`` (1,024 writes in flight, ``CAM_HIGH`` printed)
   * - M-1
     - One acknowledgment flag a row serves two PERSIST requests of one
       group, so a second PERSIST completes on the first one's
       acknowledgment while a write that it covers was never persisted.
       Found by the message model.
     - high
     - Each acknowledgment counts for the oldest PERSIST of its DIMM and
       group that has none yet, and the scheduler sends a group's next
       persist command only after the earlier done.
     - ``test=flush`` (two PERSISTs of one group on every DIMM), ``make
       model``
   * - M-2
     - A PERSIST to an offline DIMM never completes, because its
       acknowledgment is dropped. Found by the message model.
     - medium
     - The scheduler sends persist commands only while the DIMM is
       online.
     - ``make model`` only, since the rule binds the scheduler and the
       bench never sends such a command
   * - C-1
     - The ID table's room flag drops at three entries of its four-entry
       write buffer while completion reads hold the macro, so the arbiter
       refuses grants that the buffer could take. The workload loses
       three grants in 4,000 cycles (999.2 writes a kcycle).
     - high
     - Six entries, with the room worked out each cycle from the
       occupancy, the arriving grant and the entry written.
     - ``make bench-seeds``, the workload on 40 seeds against both rate
       goals. The frozen RTL gives 999.2 writes a kcycle at the median
       and 998.5 at the lowest. With six entries every seed gives
       1,000.0, but 17 seeds take fewer than 1,500 lookups a kcycle
       (1,494.0 at the lowest), because the lookup ports are not always
       ready in the window. With the hold store of the design plan
       (section Replay) every seed of 40 and of 100 takes 1,500.0 lookups,
       and the room rule counts the completion read of the next cycle, but
       seed 34 still grants 999.8 writes, refused at six waiting entries
       with a read coming. The row stays open until both goals hold on
       every seed
   * - C-2
     - Both channels complete lines that all sit in banks 0 and 4 at the
       response peak. Bank 0 takes 1.88 removals a cycle and writes at
       most one, so its eight-entry removal queue overflows, ``ERROR``
       bit 9 is set and the dropped removal leaves a copy that blocks its
       line until a core reset.
     - high
     - Each bank keeps a map of waiting removals with one bit a way, so
       every removal is kept until it is written, and ``ERROR`` bit 9 is
       never set.
     - ``test=responses`` (``removal_peak``): 200 lines in banks 0 and 4,
       completed at the peak alone and with inserts to the same banks,
       then every line looked up. It fails on the frozen RTL and passes
       with the map
   * - C-3
     - The replay entry's ``direct`` bit was cleared by a compare of every
       read sent in its first cycle, spare paths included. That cone of 24
       levels is the worst setup path of run 012 (-40.3 ps at SS).
     - medium
     - The bit looks at the slot reads alone, and each slot's live bit is
       kept in a flop of its own. Nothing changes at the ports.
     - ``test=hazard`` (``lookup_replay``): conflict-free lookups held to
       six cycles while blocked reads are looked up again through the
       idle slot, at 8 banks only. Routed with it, run 025 signed off
       with setup +10.3 ps at SS (runs 021 and 023 before it: +3.6 and
       +14.1 ps)

Closure changes
---------------

The closure commit changes three parts of the design: the ID tables get a
six-entry write buffer with a direct write and a room rule worked out each
cycle, each hazard bank keeps a map of waiting removals in place of its
removal queue, and the replay unit keeps ``slot_live`` in flops and clears
``direct`` from the slot reads alone. The starvation guard also goes from 7
to 15 cycles. We worked the cases below through the RTL of the commit, ran
the testbench on it and on the RTL before it, and synthesized the two
changed modules on their own. The removal map and the replay change hold in
every case we tried. The write rate now holds on every seed, but the
lookup rate misses on more seeds than before, and the change costs area
on the frozen outline.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Finding
     - Case
     - Outcome
   * - Lookup rate below the specification's 1,500 a kcycle (fault)
     - ``make bench-seeds`` (40 seeds) on the closure RTL gives 1,000.0
       writes on every seed, but fewer than 1,500 lookups on 17 seeds
       (1,494.0 at the lowest). The same RTL with the guard put back to 7
       cycles loses 8 writes on 6 seeds and 54 lookups on 15 seeds, and
       the limit of 15 loses 84 lookups. On seed 16, at the lowest free
       count, 18 of the 32 replay entries held blocked lookups and 9 were
       in lookup, so 5 were free against the 6 kept in reserve. The
       free-count room then closed both ports for 32 cycles, and a
       re-lookup waiting for a slot closed port 1 for 16 more.
     - Open. Neither guard limit meets both goals. The limit of 15 buys 8
       writes for 30 lookups over 160,000 window cycles, and the rest of
       the loss comes from blocked lookups, which hold their entries for a
       whole write round trip. The replay queue needs room for them,
       for example a larger queue or blocked entries kept apart from the
       32 that new lookups use. Both were tried on a branch with the
       bench alone (40 seeds, not landed). With 36, 40 or 48 entries one
       seed stays short (1,499.8), and with a 24-entry store for blocked
       lookups two seeds stay short and one loses a write. In each case
       the remaining closures come from a second rule: a re-lookup that
       waits two cycles for an idle slot closes port 1, while the
       workload leaves both slots idle in only one cycle of four. The
       store with a three-cycle wait met both goals on 40 seeds, but adds
       about 900 um² to the replay unit in synthesis and is tuned to the
       workload's offer pattern, so it waits for its own review and a
       routed run.
   * - Start utilization above 56% on the frozen outline (fault)
     - We mapped both modules with the flow's settings at SS, before and
       after the commit. A hazard bank grows from 116.7 to 347.0 um² (the
       flops add 49.6 um², the drain pick, the mark decode and the map
       select add 180.7 um²), and an ID-table buffer grows from 220.6 to
       351.1 um². Over 8 banks and 4 tables that is 2,365 um². The flat
       count of the commit rises by 15% (100,037 to 115,317 cells). On
       the outline sized at 55.4%, the start utilization becomes about 62
       to 64%, and run 012 already ended with 129 routing violations at
       55.4%.
     - Open. After the review the drain pick became a pointer over the
       16 groups and the map's reset moved into its logic, which took a
       bank from 347.0 to 290.2 um² (454 um² over 8 banks, bank alone at
       synthesis). The lookup's 128-to-1 select is now the largest piece
       left. Start utilization on the frozen outline stays above 56%.
   * - Timing of the new paths (question)
     - ``idtab_room`` was a flop and is now logic of ``read_valid``,
       ``read_id[8]``, ``grant_valid``, ``grant_id[9:8]``, ``full`` and
       ``almost_full``, which enters the one-cycle credit and pick loop.
       The drain pick runs from 256 map bits through two priority levels
       to the macro's write address and mask (50 ps setup), and the map
       bits of the lookup set are a 128-to-1 select behind the replay
       unit's read-set mux. No timing was run on any of them.
     - Run 021's sign-off timed them with the rest of the design: setup
       is met at SS (+3.6 ps, the worst path from the replay queue into
       hazard bank 2's macro).
   * - Comment on the guard limit (question)
     - The comment above ``g_starve`` says that the limit of 7 closed the
       port a few times in 4,000 cycles. The plan says about once in
       16,000, and our run of the limit of 7 lost 8 writes in 160,000
       cycles.
     - The comment should give the plan's figure.
   * - Order of the drain (question)
     - The drain always took the lowest marked set, so a removal in a
       high set could wait as long as lower sets kept being marked, and
       its way looked taken to inserts meanwhile.
     - Changed after the review. A pointer now steps round the 16 groups
       of eight sets and drains the lowest marked set of its group, so
       every group is visited within 16 steps and a single removal on an
       idle port is written within 16 cycles. A backlog in one group
       drains one set a round (about 128 cycles for eight sets). Waits in
       the workload are not measured.
   * - ID-table room (sound)
     - With count 5 at cycle t, a read and a grant give 6 at t + 1, and
       room at t is low, so no grant arrives at t + 1. A read at t + 1
       keeps 6 with room low, and a cycle without a read pops to 5 and
       raises room. Room at t - 1 keeps the count at 5 or less in any
       cycle in which a grant arrives, so a full buffer never meets a read
       and a grant. The pick in cycle t arrives in cycle t + 1, as the
       rule assumes.
     - No overflow, and no grant refused with room left. Every seed gives
       1,000.0 writes.
   * - One ID granted and completed (sound)
     - A completion of ID X accepted in cycle a frees X at edge a, the ID
       table reads X in cycle a + 1, and the held free index can offer X
       at a + 2 at the earliest, so the read always comes before a new
       grant of X. A completion is accepted only while X is busy, from
       pick + 1, so its read comes at pick + 2 or later, after the entry
       was either written directly at pick + 1 or pushed into the buffer.
     - The read never meets its own grant or the next grant of its ID.
   * - Read while the entry waits in the buffer (sound)
     - The buffer is searched in the read cycle and the hit is registered
       with the read, and pops and direct writes happen only in cycles
       without a read. Entries leave in order, so an old entry of X is
       written before a new one. With both in the buffer, the rank from
       the head takes the youngest (slot 0 with the head at 5 ranks 1).
     - The completion read gets the entry of the write that it completes.
   * - Removal map (sound)
     - When a mark and a pop meet on one set in one cycle, the pop's mask
       comes from the old map and the new mark survives. When both
       channels mark one set, both bits are set and one masked write
       clears them. A way
       with a marked removal keeps its valid bit in the macro until the
       pop, and the map bit clears at the same edge, so an insert sees it
       as taken until then (a read in the pop's cycle returns the old
       row). A lookup sees the mark until that edge and the cleared way
       after it. A core reset clears the map, and the sweep runs only
       after a reset and holds off the pop. A copy in the CAM
       (``loc[11]``) goes to the CAM's decrement and never touches the
       map. Inserts can take a bank's write port only for free ways,
       which only pops make, so the drain cannot starve for good.
     - No removal is lost, and ``ERROR`` bit 9 stays clear.
       ``test=responses`` (``removal_peak``) passes.
   * - Replay ``slot_live`` and ``direct`` (sound)
     - ``new0`` is nonzero exactly when ``slot_new[0]`` is high and an
       entry is free, and ``stage_entry`` is nonzero exactly when
       ``stage_valid`` is high, because both are reset together and
       loaded together under ``stage_open``. The new flops therefore
       equal the OR of the slot entries after every reset and wake. An
       entry started in cycle s is FREE or STAGED in s, so no spare path
       picks it then, and in s + 1 its ``path_taken`` is zero while
       ``pending`` is 11.
     - The old and the new tests of ``direct`` agree in every cycle.
       ``test=hazard`` (``lookup_replay``) passes.
   * - Guard limit and the six-cycle bound (sound)
     - An insert reads a given bank with odds of 1 in 4, and 15 in a row
       come with odds of about 9 in 10^10. Lookups without a bank conflict
       never wait on the guard.
     - The six-cycle bound is unchanged.

.. table:: Workload over 40 seeds, 4,000-cycle windows

   =====================  ============  ===========  ============  ===========
   RTL                    Writes lost   Seeds below  Lookups lost  Seeds below
                                        1,000                      1,500
   =====================  ============  ===========  ============  ===========
   Before the commit      117           40           104           8
   Commit, guard at 7     8             6            54            15
   Commit, guard at 15    0             0            84            17
   =====================  ============  ===========  ============  ===========

We ran ``make bench`` on the commit (all 12 runs pass), ``make
bench-seeds`` on the commit, on the RTL before it and on the commit with
the guard at 7, a copy of the replay unit that counts port closures and
entry states on seeds 1, 6 and 16, and the module synthesis above. We did
not run the six-bank bench, a synthesis of the whole design, any timing,
the reset check in Icarus or the function sign-off.

Lookup admission
----------------

The lookup admission change moves blocked lookups out of the lookup queue
into a hold store of their own, sized from the traffic in the design
plan's section Throughput, and gives re-lookups a bounded wait for an idle
slot. A reviewer who had no part in it got only the specification, the
interface and the change (the plan's text of the change before its RTL
was written) and worked the cases below through it. A verification
engineer then wrote each failing case as a directed case of ``make
lookup-cases`` (``tests/lookup``) from the documents alone, without the
RTL, and the pipeline model got a third model with the hold store
(``models/wct_pipeline_hold.m``, in ``make model``). A name such as
``hold_double_relookup`` is a case of ``make lookup-cases``, outside the
sign-off's bench, whose testbench is locked.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LA-1
     - Hold entry H is woken and taken by the stage register. Its
       re-lookup loses its bank once, H still reads woken, and the stage
       register takes it a second time. Both re-lookups come back
       ``clear``, and the second frees H after another blocked lookup has
       moved into it, so a tag is released twice or a read is released
       with its write in flight.
     - high
     - Each hold entry has a busy bit from the stage register's take to
       its re-lookup's answer, and only woken entries that are not busy
       are offered. The take clears the woken bit, and a removal on the
       same edge sets it again. The hold model was changed to clear the
       bit at the take, as the RTL does, and still passes.
     - ``hold_double_relookup`` passes, and the model's invariant that a
       hold entry has at most its own re-lookup holds
   * - LA-2
     - A second removal of the line lands on the edge of the re-lookup's
       bank read or of its ``block`` answer. If the clear of the woken bit
       wins, the read waits for a wake-up that has already happened and is
       never released.
     - high
     - On every edge of a hold or queue entry a set of the woken bit beats
       a clear: at the take, at a ``block`` answer and at the move.
     - ``two_removals_sweep`` (the second completion swept over 25
       cycles) passes. The model's two seeded variants, a move that drops
       a same-edge wake-up and a hold entry deaf during its re-lookup, give
       their counterexamples
   * - LA-3
     - With the store full, a lookup blocked in its queue entry moves to
       the store while its re-lookup in place is still staged or running,
       and the answer lands on a queue entry already given to a fresh
       lookup.
     - high
     - Only an entry in state BLOCKED moves. An entry whose re-lookup is
       staged or running is not BLOCKED, and the move and the stage
       register's take from the queue never act in one cycle.
     - ``move_during_relookup`` passes
   * - LA-4
     - Two re-lookups come back ``clear`` in one cycle, while
       ``sch_rel_*`` carries one release a cycle.
     - high
     - One answer a cycle is taken, round robin, and the other waits in
       its queue entry. The interface states at most one release a cycle.
     - ``two_releases_one_cycle`` passes
   * - LA-5
     - The bound of eleven cycles from the stage register to the slot
       counts one register too few, a re-lookup refused at its slot has no
       stated re-arm, and 24 reads woken by one removal wait about 24 x 12
       cycles while both ports offer in every cycle.
     - medium
     - The plan gives the cycle-by-cycle account of the RTL (11 cycles)
       and the re-arm. A re-lookup queued right behind one that needed a
       drop drops port 1 in its first waiting cycle, so a backlog of n
       clears in about 11 + 4(n - 1) cycles, and the interface allows drops
       four cycles apart.
     - ``relookup_wait_bound``: one woken read passes; with 24 woken reads
       the case fails, since it requires drops at least eight cycles
       apart, the review's wording, against four in the interface. The
       case is kept as it was written and listed in ``signoff/pending``
   * - LA-6
     - At 6 banks lines 0x2E and 0x28 share a bank, set and tag. A hold
       entry that compared removals on the line address would never be
       released by the alias's completion.
     - high if built so
     - Hold entries compare removals as queue entries do, on the set bits
       and six tag bits with the removal's bank mask.
     - ``alias_release_banks6`` and ``alias_release_banks7`` pass
   * - LA-7
     - The store is sized for a round trip W = 380 cycles as if it were
       the longest wait, and for blocked lookups that arrive one by one.
       Reads of one line in pairs fill a 16-entry store far more often.
     - medium
     - The plan states W as a typical round trip and gives the figure for
       pairs. A lookup that finds the store full waits in its queue entry
       and is looked up again there, so the tail costs queue room, not a
       lost read.
     - Not covered: the store's occupancy was counted on the first hold
       build only, and clustered lookups were not run
   * - LA-8
     - The re-lookup odds rest on independent offers at 75% a cycle, and
       the workload's three cycles of four never fire the port-1 drop.
     - low
     - The plan bounds the cost from the traffic: at most one port-1 cycle
       a re-lookup and one re-lookup a wake-up. The table for random
       offers stays as an example.
     - ``both_ports_every_cycle`` passes, and ``make lookup-rate`` passes
       on 20 seeds with random offers at 75% a port
   * - LA-9
     - "Lookups arriving in the cycle" is undefined, and one reading makes
       ready depend on the same cycle's valid.
     - low
     - The count is of lookups already transferred, and every lookup
       ready comes from registers.
     - ``ready_from_registers`` passes
   * - LA-10
     - The interface says both ports behave the same and gives no rule for
       when a lookup ready falls.
     - low
     - The interface has a table of when each lookup ready falls: the
       room rule, the port-1 drop for re-lookups and the late-answer drop
       of either port.
     - ``port0_ready_rule`` fails: the case was written for a 24-entry
       queue and store and counts room from them, where the design has 26
       and 16. Listed in ``signoff/pending``
   * - LA-11
     - Text of the old single queue remained in the plan (units, data
       flow, drain map, direct bit, protocol models, sizes).
     - low
     - Changed.
     - None needed

The reviewer also found that the sizes table gave the ID-table write
buffer four entries where its section gave six. The table now gives
seven, the depth that the same change takes to keep every write on seed
34 (design plan, section ID tables). The reviewer also noted that
the interface does not say what happens to a lookup that has transferred
but has no answer when the core reset starts. That gap is older than the
change and is left as it is.

Two attempts on the way were taken back. Without the re-lookup in place,
a lookup that finds the store full waits in its queue entry until a hold
entry frees. It cannot deadlock and saves 125.3 um² in synthesis, but the
locked random test blocks about 64% of its lookups, so the store is full
most of the time, and a woken read then waits for other reads' writes:
both seeds failed with a read released more than 300 cycles after its
line was clear. A queue of 24 entries with a store of 20 left one seed at
1,499.5 lookups a kcycle.
