Fornax-WCT interface
====================

The tracker sits between the write scheduler of one two-channel DDR5
controller and its command encoder. It serves four persistent-memory DIMMs:
DIMM 0 and 1 on channel 0, DIMM 2 and 3 on channel 1. This document gives
what is seen at the ports and registers, precisely enough to build a
testbench from. Cycle numbers count rising edges of ``core_clk`` unless a
clock is named.

Ports
-----

Every port is registered at the block edge. Every ``ready`` comes from
registered state, so no combinational path runs from an input port to an
output port. A transfer happens on a rising edge at which ``valid`` and its
``ready`` are both high. Data inputs are ignored while ``valid`` is low.

.. list-table:: West edge, scheduler side (``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sch_wr_valid``
     - in
     - 1
     - write request
   * - ``sch_wr_ready``
     - out
     - 4
     - one bit a DIMM; the write transfers when ``sch_wr_valid`` and
       ``sch_wr_ready[sch_wr_dimm]`` are high
   * - ``sch_wr_addr``
     - in
     - 40
     - line address
   * - ``sch_wr_dimm``
     - in
     - 2
     - target DIMM
   * - ``sch_wr_group``
     - in
     - 5
     - write group
   * - ``sch_grant_valid``
     - out
     - 1
     - a write has been issued
   * - ``sch_grant_ready``
     - in
     - 1
     - the scheduler takes the grant
   * - ``sch_grant_id``
     - out
     - 10
     - write ID, ``{dimm, index}``
   * - ``sch_lk0_valid``, ``sch_lk1_valid``
     - in
     - 1
     - read lookup request
   * - ``sch_lk0_ready``, ``sch_lk1_ready``
     - out
     - 1
     - lookup port can take a request
   * - ``sch_lk0_addr``, ``sch_lk1_addr``
     - in
     - 40
     - line address of the read
   * - ``sch_lk0_tag``, ``sch_lk1_tag``
     - in
     - 6
     - the scheduler's tag for the read
   * - ``sch_lk0_rsp_valid``, ``sch_lk1_rsp_valid``
     - out
     - 1
     - lookup result, no ready
   * - ``sch_lk0_rsp_tag``, ``sch_lk1_rsp_tag``
     - out
     - 6
     - tag of the answered lookup
   * - ``sch_lk0_rsp_block``, ``sch_lk1_rsp_block``
     - out
     - 1
     - 1 for block, 0 for clear
   * - ``sch_rel_valid``
     - out
     - 1
     - a blocked read is released, no ready
   * - ``sch_rel_port``
     - out
     - 1
     - lookup port of the released read
   * - ``sch_rel_tag``
     - out
     - 6
     - tag of the released read
   * - ``sch_fl_valid``
     - in
     - 1
     - flush or persist request
   * - ``sch_fl_ready``
     - out
     - 4
     - one bit a DIMM, used like ``sch_wr_ready``
   * - ``sch_fl_dimm``
     - in
     - 2
     - DIMM of the request
   * - ``sch_fl_group``
     - in
     - 5
     - write group of the request
   * - ``sch_fl_persist``
     - in
     - 1
     - 1 for PERSIST, 0 for FLUSH
   * - ``sch_fl_done_valid``
     - out
     - 1
     - a request has completed
   * - ``sch_fl_done_ready``
     - in
     - 1
     - the scheduler takes the completion
   * - ``sch_fl_done_dimm``
     - out
     - 2
     - DIMM of the completed request
   * - ``sch_fl_done_group``
     - out
     - 5
     - group of the completed request

.. list-table:: East edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cmd_wr_valid``
     - out
     - 1
     - ``core_clk``
     - issued write, no ready
   * - ``cmd_wr_addr``
     - out
     - 40
     - ``core_clk``
     - line address
   * - ``cmd_wr_id``
     - out
     - 10
     - ``core_clk``
     - write ID
   * - ``cmd_wr_group``
     - out
     - 5
     - ``core_clk``
     - write group
   * - ``dfi_rsp0_valid``, ``dfi_rsp1_valid``
     - in
     - 1
     - ``dfi_clk``
     - response word from channel 0 or 1, no ready
   * - ``dfi_rsp0_data``, ``dfi_rsp1_data``
     - in
     - 32
     - ``dfi_clk``
     - response word

.. list-table:: South edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring word from the previous node
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring word to the next node
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - ring word
   * - ``test_mode``
     - in
     - 1
     - none
     - selects ``scan_clk`` at every clock root
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs

The clock and reset inputs are ``core_clk`` and ``core_rst_n`` (west),
``dfi_clk`` and ``dfi_rst_n`` (east), ``ring_clk``, ``ring_rst_n`` and
``scan_clk`` (south). The resets are active low. In functional mode
``test_mode`` and ``scan_en`` must be low.

During scan shift the tester holds the five pins below from before the
first ``scan_clk`` edge of a load until after its last edge. ``scan_clk``
then clocks every flop, and the chains run from ``scan_in`` to
``scan_out``. The functional clocks and every other input are not held, and
the shift does not depend on them.

.. list-table::
   :header-rows: 1

   * - Pin
     - Held at
     - Why
   * - ``test_mode``
     - 1
     - selects ``scan_clk`` at the three clock muxes
   * - ``scan_en``
     - 1
     - selects the scan input of every scan flop and opens the clock gates
   * - ``core_rst_n``, ``dfi_rst_n``, ``ring_rst_n``
     - 1
     - keeps the reset synchronizers released, so that no flop is cleared
       during a load

Writes
------

A write transfers when ``sch_wr_valid`` and the ready bit of its DIMM are
high. That edge is the write's ordering point against lookups and flushes.
The write waits in its DIMM's queue (eight entries, shared with flush
markers) until the DIMM has a credit, a write ID is free and the ID table of
the DIMM can take it. The issue arbiter then grants one DIMM a cycle, round
robin among the eligible ones. The grant decrements the DIMM's credit count
and takes the lowest free index of the DIMM, so the write ID is
``{dimm, index}``.

For every grant the tracker presents exactly one ``sch_grant_valid`` with
the ID and drives exactly one ``cmd_wr_valid`` with the address, ID and
group. Both come in grant order, and for one DIMM in the order in which its
writes transferred. Grants wait in an eight-entry grant queue while
``sch_grant_ready`` is low, and the arbiter stops granting while that queue
is full, so the scheduler should hold ``sch_grant_ready`` high. The command
port has no ready, because credits are its flow control.

A write is in flight from its grant until its completion is taken from the
response path. Its ID is free again from that point. A write that waits at
the head of its queue for a credit blocks only its own DIMM.

Lookups
-------

Each lookup port takes one request a cycle. A lookup asks whether a write to
its line is in flight. The result is ``block`` when a write to the same line
transferred before the lookup and had not completed when the lookup read
the hazard banks, and ``clear`` otherwise. A write and a lookup to one line
that transfer on the same edge are ordered lookup first, so that write does
not block that lookup.

Each lookup gets exactly one result on the ``rsp`` signals of its own port,
with its tag. When the lookup meets no bank conflict the result comes at
most six cycles after the transfer: a lookup that transfers at edge ``n``
has ``rsp_valid`` high at edge ``n + 6`` or earlier. Results of one port
may come out of transfer order. The scheduler must not reuse a tag on a
port while the lookup with that tag has no result or is blocked and not yet
released. Two lookups to one line in one cycle are answered independently.

A lookup ready is high in every cycle outside the reset and the sweep,
except in the cases of the table below. Each of them is decided from
registered state, so neither ready depends on ``sch_lk0_valid`` or
``sch_lk1_valid`` in the same cycle, and an offer that meets a low ready
can stay on the port and transfer when ready returns.

.. list-table:: When a lookup ready falls
   :header-rows: 1

   * - Cause
     - Ports
     - Length
   * - The tracker's lookup queue has fewer free entries than seven plus
       the lookups already transferred that take an entry at the next
       edge. This needs at least 18 of its 26 entries in use. They are
       used by lookups between transfer and answer (ten when both ports
       take a lookup in every cycle), by lookups waiting for a bank, and
       by blocked reads that are not in the tracker's hold store, which
       keeps 16 and takes in one a cycle.
     - both
     - until entries free
   * - A re-lookup of a woken blocked read has waited eight cycles for a
       cycle with an idle lookup port, or waits right behind a re-lookup
       that needed such a drop
     - port 1
     - one cycle, at least three ready cycles between two drops
   * - An answer that met a bank conflict has lost its port to the
       answers of conflict-free lookups for sixteen cycles in a row
     - that port
     - one cycle
   * - A bank read that met a conflict has waited sixteen cycles in a row
       with no spare-path read reaching its bank, for example while the
       other port or re-lookups keep that bank busy
     - both
     - until every read then waiting for that bank has been read, rising
       while spare-path reads reach the bank
   * - A lookup has had no result for 100 cycles since it took its queue
       entry (the write ready falls too)
     - both
     - until that lookup's result goes out

A read that meets a bank conflict waits for a spare read path. There are
two, one for banks 0 to 3 and one for banks 4 to 7, and each reads one
waiting read a cycle, round robin among the queue entries, from a bank
that no slot read or insert takes. Three guards keep the wait bounded.
When inserts have taken a read's bank for 15 cycles in a row, the write
readies fall. They rise again after the first cycle in which no insert
takes that bank or no read waits for it, so lookups alone never hold them
low. When a bank has had no
spare-path read for 16 cycles in a row while reads wait for it, for
example because slot reads of later lookups or re-lookups keep it, both
lookup readies fall and re-lookups wait (the table above). The reads that
wait for the bank at that point are kept, and until each of them has been
read, a spare-path read to the bank lets the readies rise again only for
as long as such reads keep coming, and they fall again two cycles after
the last. Neither count sees every wait. Spare-path reads can keep
serving later reads of a bank while an older read loses its turn, inserts
can leave a bank free once in a while, and a late answer loses its port
to prompt answers. The third guard therefore works per lookup. A lookup
that has had no result for 100 cycles since it took its queue entry
closes both lookup ports and the write port until its result goes out.
Lookups and writes already transferred still take their banks for a few
cycles.

A lookup that meets a bank conflict has its result at most 161 cycles
after its transfer with eight hazard banks, and at most 187 cycles with
six or seven. Counted in edges after the transfer, the lookup's age count
reaches 100 at edge 102. The readies and the write readies have fallen,
and the lookups and inserts already transferred have taken their banks,
by the fourth edge after that, from which no slot read or insert takes a
bank. Each spare path then reads one waiting read a cycle, and its round
robin reaches every queue entry once before it comes back to any. With
eight banks the two reads of a lookup lie in different halves, so its read
comes by the 26th path read, 29 cycles after the limit. With six or seven
both reads can lie in banks 0 to 3 and need two rounds, so they come by
the 52nd, 55 cycles after the limit. The result leaves at most five cycles
after the read, and a late answer can wait for the answers of the other 25
entries on its port. That gives 102 + 29 + 5 + 25 = 161 and
102 + 55 + 5 + 25 = 187 cycles.

A blocked read is held by the tracker. Exactly one ``sch_rel_valid`` with
the port and tag of the read follows every ``block``, once no write that
blocked it remains in flight. The release comes at least one cycle after
its ``block`` answer, and at most one release comes in a cycle. Releases
follow no order among reads, of one port or both, so a read blocked later
or by another write can be released first. While it holds a blocked read,
the scheduler must not send a write to that line. If it does, the release can also wait
for that write.

A write completion and a lookup of the same line can meet inside the
tracker. A lookup that transfers after the completion word has been taken
into the core domain and processed can still see the write for a few
cycles, because a removal reaches the banks only after its ID-table read.
Such a lookup is answered ``block`` and released soon after. The testbench
therefore accepts ``block`` for a lookup that transfers within 64 cycles
after the edge at which the last blocking write's completion word was
presented at the ``dfi`` pins. Outside that window a ``block`` with no
write in flight is an error. With ``HAZARD_BANKS`` of 6 or 7 the hashed tag
no longer gives back the whole line, so a lookup can also be blocked by a
write to another line, and it is released when that write completes.

Overflow of the hazard banks goes to a 96-entry overflow CAM. The write
port is not ready while the CAM could not take every insert still in the
bank pipelines. In the sustained workload the CAM stays well below its
size, and its high-water mark is readable in ``CAM_HIGH``.

Flush and persist
-----------------

A flush or persist request transfers like a write, with its own ready bit
a DIMM. It enters its DIMM's queue as a marker behind every write of that
DIMM that transferred before it. A write and a request of one DIMM that
transfer on the same edge are ordered write first, so the request covers
that write. The marker leaves the queue head without a credit. Its count
test then starts behind every earlier write of that DIMM, and it covers
every write of its DIMM and group that transferred before the request.

A FLUSH completes once every covered write has completed. A PERSIST also
needs a persist acknowledgment for its DIMM and group. The tracker accepts
that acknowledgment from the edge at which the request transfers, including
while the marker is still queued. The persist command itself is sent by the
scheduler through the command encoder, and it must reach the DIMM after the
last covered write. The scheduler knows this point, because it sees the
grant of every covered write, and grants come in request order. An
acknowledgment that arrives while no PERSIST of its DIMM and group waits is
dropped and flagged. Each acknowledgment counts for one PERSIST, the
oldest of its DIMM and group that has transferred and not completed. The
scheduler must not send a persist command for a group until the done of any
earlier PERSIST of that group has arrived, and it sends a persist command
only while the DIMM is online, since an acknowledgment from an offline DIMM
is dropped.

A write to a group whose request is waiting is held at the queue head until
the request completes. Writes of other groups are not held, although a held
write at the head of a queue also holds the writes behind it. A second request to a group whose earlier request still waits
is held at the queue head the same way. Completions leave on
``sch_fl_done_*`` in the order in which the tracker finds them complete,
which need not be request order. They wait in a queue while
``sch_fl_done_ready`` is low.

Response words
--------------

Each channel delivers at most one 32-bit word a ``dfi_clk`` cycle, and the
response path has no ready. The core side takes one word from each
channel's FIFO every core cycle, and nothing after the FIFOs stalls that
drain. A word carries up to three independent fields.

.. list-table:: Response word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``cmp_valid``
     - the word completes a write
   * - 30:21
     - ``cmp_id``
     - write ID of the completed write
   * - 20
     - ``crd_valid``
     - the word returns credits
   * - 19:18
     - ``crd_dimm``
     - DIMM that returns them
   * - 17:14
     - ``crd_count``
     - number of credits returned, 0 to 15
   * - 13
     - ``prs_valid``
     - the word acknowledges a persist
   * - 12:11
     - ``prs_dimm``
     - DIMM of the acknowledgment
   * - 10:6
     - ``prs_group``
     - group of the acknowledgment
   * - 5:0
     - none
     - ignored

Each field is checked on its own. A field is dropped at the first check
that it fails, and only that check's bit is set. A dropped field is counted
in ``DROPPED``, and the other fields of the word are still used. A credit
return above the limit is the one exception. It is applied up to the
limit, sets its ``ERROR`` bit and is not counted in ``DROPPED``.

.. list-table:: Response checks, in order
   :header-rows: 1

   * - Case
     - Outcome
     - ``ERROR`` bit
   * - the field's DIMM is not on this channel (channel 0 carries DIMM 0
       and 1, channel 1 carries 2 and 3)
     - dropped
     - 4
   * - the field's DIMM is offline (not enabled since the last core reset)
     - dropped
     - 3
   * - a completion for an ID that is not in flight
     - dropped
     - 0
   * - a credit return that takes the count above the limit
     - count saturates at the limit
     - 1
   * - a persist acknowledgment with no PERSIST of that DIMM and group
       waiting
     - dropped
     - 2

A returned credit that is registered in the core domain on one edge can
grant a write on the next. A credit return and a grant of one DIMM in one
cycle both take effect.

Words presented while ``dfi_rst_n`` or ``core_rst_n`` is asserted, or at
the first two ``dfi_clk`` edges after both are high again, are lost
without a flag beyond the one that the reset itself sets.

Registers
---------

The register file lives in the core domain and is reached over the ring.
A core reset clears it. A ring reset alone leaves it as it is.

.. list-table:: Registers (word addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x57430100
     - block identifier and version
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - [3:0] DIMM enable
   * - 0x002
     - ``STATUS``
     - RO
     - 0x0F00
     - [3:0] online, [7:4] enable, [11:8] every credit home, [12] sweep
       done
   * - 0x004 to 0x007
     - ``LIMIT0`` to ``LIMIT3``
     - RW
     - 0
     - [8:0] credit limit of DIMM 0 to 3, at most 256
   * - 0x008 to 0x00B
     - ``CREDIT0`` to ``CREDIT3``
     - RO
     - 0
     - [8:0] credits available to DIMM 0 to 3
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0
     - sticky error flags, listed below
   * - 0x00D
     - ``DROPPED``
     - RO
     - 0
     - response fields dropped
   * - 0x010
     - ``WRITES``
     - RO
     - 0
     - writes granted
   * - 0x011
     - ``LOOKUPS``
     - RO
     - 0
     - lookups taken, both ports
   * - 0x012
     - ``BLOCKS``
     - RO
     - 0
     - lookups answered ``block``
   * - 0x013
     - ``COMPLETIONS``
     - RO
     - 0
     - write completions taken
   * - 0x014
     - ``CAM_HIGH``
     - RO
     - 0
     - [6:0] overflow CAM high-water mark, in entries
   * - 0x015
     - ``FIFO_HIGH``
     - RO
     - 0
     - [4:0] channel 0 and [12:8] channel 1 response FIFO high-water
       mark, in words
   * - 0x016
     - ``IN_FLIGHT``
     - RO
     - 0
     - [10:0] writes in flight

Counters are 32 bits wide and wrap. Reads of other addresses return 0, and
writes to them are ignored. ``ERROR`` bits are cleared by writing 1.

.. list-table:: ``ERROR`` bits
   :header-rows: 1

   * - Bit
     - Set when
   * - 0
     - a completion names an ID that is not in flight
   * - 1
     - a credit return goes above the limit
   * - 2
     - a persist acknowledgment has no request waiting
   * - 3
     - a response field names an offline DIMM
   * - 4
     - a response field names a DIMM of the other channel
   * - 5
     - a limit write was ignored
   * - 6
     - the channel 0 response FIFO overflowed
   * - 7
     - the channel 1 response FIFO overflowed
   * - 8
     - a ``dfi`` reset emptied the response FIFOs
   * - 9
     - never set, because every removal is kept until it is written
   * - 10
     - a pending completion count overflowed

DIMM state
~~~~~~~~~~

Setting an enable bit in ``CONTROL`` enables the DIMM and puts it online.
Clearing it disables the DIMM: no new write of that DIMM is granted, and
its queued writes wait. A disabled DIMM stays online, so the responses of
its writes in flight are processed as usual and its credits come home. Only
a core reset takes a DIMM offline, and responses for an offline DIMM are
dropped.

A limit write takes effect only while the DIMM is disabled and every credit
is home (the credit count equals the limit). It then sets both the limit
and the count to the new value. Any other limit write, and any written word
above 256, is ignored and sets ``ERROR`` bit 5. Outstanding credits therefore
never exceed the limit in force.

After a core reset the tracker has forgotten every write in flight. A DIMM
may be enabled again only after it has finished every write that it was
sent before the reset and their responses have drained, or after it has
been reset itself. Otherwise a late completion could match a new write with
a reused ID. Before that point, responses of the DIMM are dropped because it
is offline.

Ring node
~~~~~~~~~

Every frame is two words on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high: a header and a payload. The node registers every
word at its input and forwards it two cycles later on ``ring_out_*``, and
changes only ENUM frames and the frames that are addressed to it.

.. list-table:: Ring header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode: 1 ENUM, 2 WRITE, 3 READ, 4 FETCH. Other opcodes are
       forwarded unchanged.
   * - 27:20
     - node address
   * - 19
     - done, set by the addressed node
   * - 18
     - busy, set by the addressed node
   * - 17:12
     - forwarded unchanged
   * - 11:0
     - register word address

``ring_out_valid`` is low from the second ``ring_clk`` edge of a ring
reset. After a ring reset the ring master sends its first word at the third
``ring_clk`` edge after the release or later, because the node ignores the
words at the first two. The node then has no address and forwards every
frame unchanged except ENUM. On ENUM it takes the header's node address as
its own and forwards the frame with that address plus one, so the next node
takes the next address. A later ENUM replaces the address.

A WRITE or READ addressed to the node starts a register access through the
handshake to the core domain, and the node sets done in the forwarded
header. If an earlier access is still in progress the node sets busy
instead and the frame has no effect. The data of a READ is returned by a
later FETCH to the node. If the read has finished, the node puts the
register value in the payload and sets done, and otherwise it sets busy.

An access takes under 60 ns, so a FETCH sent 8 ring cycles after its READ
finds the data. A FETCH answers busy until a READ has finished since the
last ring reset. A READ cut by a core reset never finishes, so the master
sends the READ again.

Resets
------

Each domain has its own reset. Each reset is asserted asynchronously at its
pin and released through a synchronizer in its domain. Every clock must run
while its reset and any reset that reaches it are asserted.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - 40 ns (4 ``ring_clk`` cycles)
     - all tracking state, the register file, both response FIFOs, both
       sides of the register handshake; every DIMM goes offline and
       disabled
   * - ``dfi_rst_n``
     - 10 ns (8 ``dfi_clk`` cycles)
     - both response FIFOs
   * - ``ring_rst_n``
     - 40 ns (4 ``ring_clk`` cycles)
     - the ring node, its address and both sides of the register
       handshake

Each minimum covers two synchronizer stages and two more edges of the
slowest clock that the reset must reach. After ``core_rst_n`` is released
the tracker clears every hazard set and group row, which takes 128 core
cycles, and ``STATUS`` bit 12 is then set. No west port is ready during the
reset or the sweep. A write, lookup or request may transfer in the first
cycle in which its ready is high.

A core reset alone forgets every write in flight and every blocked read,
and produces no release or completion for them. A ring reset alone
restarts the ring node, which must be enumerated again. A register access
in progress when a ring or core reset starts may or may not take effect.

A ``dfi`` reset alone drops the response words in the FIFOs and sets
``ERROR`` bit 8. The writes that those words would have completed stay in
flight until a core reset. Reads of their lines stay blocked, and enough
held reads close both lookup ports. Credits that were returned in the lost
words stay out, so the DIMM's credits never come home and its limit cannot
be written. Requests that cover those writes never complete. A core reset
must therefore follow a ``dfi`` reset alone before normal traffic resumes.

Throughput
----------

With ``HAZARD_BANKS`` at 8, the tracker sustains one write granted a cycle
and 1.5 lookups taken a cycle, on hashed random line addresses with random
DIMMs, up to 1,024 writes in flight. The testbench measures this as
``writes_per_kcycle``, the grants in a window of core cycles times 1,000
over the window's length, and ``lookups_per_kcycle``, the lookup transfers
over the same window. The window starts once the workload has reached its
steady number of writes in flight. The scheduler model offers a write
every cycle and a lookup on each port in three cycles of four, and the DIMM
model returns a completion and a credit for every write.
