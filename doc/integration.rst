Integration notes
=================

Fornax-WCT is hardened once as the block ``wct`` and placed six times on
the chip, one copy for each two-channel controller. Each copy sits between
its controller's write scheduler (west edge), its command encoder and
channel PHY (east edge) and the register ring (south edge). The ports and
registers are defined in the interface specification. These notes give
what the chip needs to connect, start and test the six copies.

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
the block with at most 350 ps of insertion delay. The port budgets count
from the mean clock arrival at the port registers, and the Liberty view
includes the insertion delay.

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

A clock must run while its own reset, or a reset that reaches its domain,
is asserted. A core reset reaches all three domains, and a ``dfi`` or ring
reset also reaches the core domain. The resets may be asserted and
released in any order. After ``core_rst_n`` is released the block clears
its macros for 128 core cycles and then sets ``STATUS`` bit 12. No west
port is ready before then.

A core reset forgets the writes in flight and the blocked reads, and takes
the four DIMMs offline. A ``dfi`` reset alone loses the response words
in the FIFOs, so the writes that they would have completed stay in flight
until the next core reset. It should only be used together with a core
reset or in error recovery. A ring reset alone clears the node address,
and that copy must be enumerated again.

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

The views below are what the block hands over once it is routed. They are
not built yet, because the flow has reached placement only, and the make
target that will write them to ``build/wct/handoff/`` does not exist yet.

===================  ====================  =================================
View                 File                  Notes
===================  ====================  =================================
GDS                  ``wct.gds``           routed layout
LEF                  ``wct.lef``           abstract, pins and blockages
Liberty              ``wct_SS.lib``,       timing model at each sign-off
                     ``wct_FF.lib``        corner
Netlist              ``wct.v``             final netlist with scan chains
SPEF                 ``wct.spef``          extracted parasitics
SDC                  ``wct_func.sdc``,     functional and scan shift modes
                     ``wct_shift.sdc``
===================  ====================  =================================

The 14 macros inside the block have typical-only timing views with a 10%
derate, so the block's Liberty timing is an estimate where a path runs
through a macro.

Power
-----

The block's VDD and VSS pins are on the M9 mesh. Its signals use M1 to M7.
The block's sign-off limit is 3% IR drop on each rail, with the supply fed
at points that model the chip grid above it. That 3% is the block's own
share. The drop from the chip's bumps to those points adds to it and has
to fit in the chip budget. The drop analysis counts each ``fakeregfile_128x64`` at
1.4 mW and each ``fakeram_256x64`` at 1.2 mW, 18.8 mW for the 14 macros.

Scan
----

Scan shift runs with ``test_mode`` and ``scan_en`` high, with
``scan_clk`` at 100 MHz reaching every scan flop through the clock muxes.
Only shift is a timed mode. The block has 16 chains, each within one
clock domain.

==========  ========================  ========  ==========================
Chains      Ports                     Domain    Length
==========  ========================  ========  ==========================
0 to 12     ``scan_in[12:0]``,        core      about 700 flops each,
            ``scan_out[12:0]``                  within 10% of each other
13 and 14   ``scan_in[14:13]``,       ``dfi``   about 565 flops each
            ``scan_out[14:13]``
15          ``scan_in[15]``,          ring      about 200 flops
            ``scan_out[15]``
==========  ========================  ========  ==========================

The lengths are estimates until the chains are stitched. The longest
chain sets the shift time, about 7 us a load. The flops of the reset
synchronizers are not on any chain.
