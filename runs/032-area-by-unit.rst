032 Area by unit: release 1.1 and the lookup admission revision
================================================================

Release 1.1 starts at 61.6% of the core outside the macros on the frozen
outline, against the specification's 56%. The closure changes after the
RTL freeze (ID-table schedule, removal map, replay select) took synthesis
from 100,037 to 115,317 cells. This record gives the area by unit, what
each change of the lookup admission revision cost or saved, and the
attempts at the 56%. Every figure is ``make synth`` (flat, SS, the flow's
settings) or ``make area-units``, which synthesizes with the same settings
but keeps each unit as its own level. Keeping the levels costs 957.3 um2
(6.2%) on release 1.1, because no optimization crosses a unit boundary, so
the unit rows add up to more than the flat total.

By unit
-------

Standard-cell area of each unit with its sub-units, um2, ``make
area-units``. Only units that moved by more than 1 um2 are listed beside
the totals.

========================================  ===========  ==========  ========
Unit                                      Release 1.1  Revision    Change
========================================  ===========  ==========  ========
Overflow CAM (``u_hazard.u_cam``)         3,935.8      3,935.8     0
Replay queue and hold store               3,098.1      3,152.3     +54.2
Hazard banks, eight                       2,322.3      2,323.6     +1.3
Hazard unit's own logic                   282.3        267.7       -14.6
ID tables' own logic (``u_idtab``)        161.6        105.3       -56.3
ID-table write buffers, four              1,066.0      893.2       -172.8
Issue unit's own logic                    479.8        461.4       -18.4
Register file (``u_ring.u_regs``)         164.2        161.6       -2.6
Total, units kept                         16,461.5     16,254.7    -206.8
Total, flat synthesis                     15,504.3     15,491.9    -12.4
Flat synthesis with the macros            21,008.0     20,995.7    -12.3
Same, last step below                     21,008.0     20,909.5    -98.5
========================================  ===========  ==========  ========

The largest units are the overflow CAM (96 lines of 40 bits with a 10-bit
count and two search ports, 1,460 um2 of it flops), the replay unit, the
eight hazard banks (290 um2 each, 90 um2 of it the 256-bit removal map),
the group table (1,889 um2) and the four write-ID pools (326 um2 each).
About 5,900 um2 of the 16,255 are flops.

Changes and what each one did
-----------------------------

Flat synthesis with the macros, um2, in the order in which the changes
were made:

=======================================================  ==========  ========
Step                                                     Area        Change
=======================================================  ==========  ========
Release 1.1                                              21,008.0
Each ID-table buffer keeps the one-hot slot of its       20,974.9    -33.1
search hit, not a 57-bit copy of the entry
Hold store of 16, lookup queue 32 to 26, re-lookup wait  21,060.8    +85.9
bound, ID-table room that counts the next read
ID-table entry holds a 22-bit removal key (address       20,927.0    -133.8
bits 15:0, choice-0 bank and fold) instead of the
40-bit line address
Seventh ID-table buffer entry, for the write that seed   21,069.4    +142.4
34 lost
At 8 banks the removal mask is the one-hot of            20,995.7    -73.7
address bits 2:0, as synthesis found it before the key
At 8 banks the ID table stores the bank and fold bits    20,909.5    -86.2
as zero, since nothing reads them
=======================================================  ==========  ========

The removal key is the saving at its cause. After a completion reads its
ID-table entry, the address is used only to wake replay entries, on
address bits 15:3 and the bank and fold that the hash gives for choice 0.
Each of the 28 buffer entries and each fetch register therefore carried
24 bits that nobody read, and the replay unit hashed the address again
for every removal. The last step gives back to synthesis what the stored
key hid from it: at 8 banks the bank and fold bits always combine to
address bits 2:0, and the last one stops storing the two fields there. The
table by unit above was made before that last step.

Attempts at 56%
---------------

====================================================  ================  ===============================
Attempt                                               Figure            Outcome
====================================================  ================  ===============================
ABC script without its two SOP-balancing rounds       -153.8 um2, ABC   Taken back: placement setup of
(``&if -g``, ``&synch2``), release 1.1's RTL          delay 1,464.4 ps  release 1.1 is +33.81 ps and
                                                      against 1,396.8   the mapper's path grows 67.7 ps
ABC script with one balancing round, the RTL of       -42.4 um2, ABC    Taken back: too little area for
commit eb2f71c                                        delay 1,542.0 ps  the delay
Lookup queue without the re-lookup in place           -125.3 um2        Taken back: the locked random
                                                                        test released reads more than
                                                                        300 cycles late
Lookup queue of 24 and hold store of 20               -91.3 um2         Taken back: one seed at 1,499.5
                                                                        lookups a kcycle
ID-table slot pointer and 22-bit removal key          -253.1 um2        Kept (table above)
====================================================  ================  ===============================

The removal map and drain pick of the banks, the lookup's 128-to-1 map
select and the CAM were read gate by gate and left as they are. The map
needs a bit a way, since a removal must never be lost, and its set and
clear logic is about one gate a bit. The lookup and the drain read the map
in the same cycle, so they cannot share one select. The CAM's two search
ports are live in every cycle, its 40-bit lines cannot be derived, and its
counts must reach 1,024 writes in flight.

What limits the 56% is therefore the size of the structures that the
specification's rates and the 1,024 writes in flight require, not
waste in their logic. The floorplan of run 033, on the revision with every
step above, starts at 61.29% (16,858.4 um2 of cells, release 1.1 61.64%).
The gap to 56% is about 1,450 um2 of cells at the floorplan, nearly 9%,
and no change that keeps every function and the rates closes it.

What was not run
----------------

The area table was not repeated on the same RTL to show that it is
exactly reproducible; two untouched units moved by a few um2 between
builds, which is yosys's internal naming. The ABC variants were judged
at synthesis only.
