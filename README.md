# Fornax-WCT

Fornax-WCT is the write-credit and persistence-flush tracker of one
two-channel DDR5 persistent-memory controller. It grants scheduler writes
against per-DIMM credits and write IDs, blocks reads that hit a write still
in flight, and reports when a write group is flushed or persisted. The block
is one flat level, `wct`, hardened on ASAP7 at 850 MHz with 14 SRAM macros,
and is placed six times on the server chip.

![wct placed, macros by unit and standard cells coloured by unit, run 040 (main)](runs/040-floorplan.png)

The picture shows the placed database of run 040, main's RTL, drawn by
`make picture-floorplan` (`flow/picture_floorplan.tcl`).
The macros stand on the north and south edges in pairs mirrored about
their pin channels. A cell without a hierarchical name is coloured by the
nearest named cell on its nets. Run 038's routed layout, the last one
finished, is runs/038-final.png (`make picture-final`, M2 to M7), and
release 1.1's is runs/030-final.png.

**Release 1.1 is signed off** against the limits of its day, which let
the size check allow 150,000 cells. It is commit e53620a, whose database
is the final one of run 030 (SIGNOFF PASS, 28 checks, and every project
script passes). With the specification's about 50,000 cells its 102,429
logic cells miss the size check too.

Main has moved on and is not signed off. Its RTL has the lookup admission
revision (a hold store for blocked lookups, a bounded re-lookup wait, a
22-bit ID-table removal key), four port mends and the starvation guards
of the lookup path. The port mends: the west readies fall with the core
reset pin, the CAM copy count holds 1,056 copies of one line, a bank read
that keeps losing its bank to slot reads drops both lookup readies after
sixteen cycles, and the ring node forgets its READ data when it accepts a
READ. The starvation guards keep the reads that wait for a starved bank
until each has been read, close the write port while inserts keep a
wanted bank (until the first cycle in which none takes it), and close
every port for a lookup that has had no result for
100 cycles, so every lookup that meets a bank conflict has its result
within 161 cycles with eight hazard banks and 187 with six or seven
(interface specification, section Lookups). The sign-off's bench, the 30
port cases and the 200 reset seeds pass on it, and the 40-seed workload
run misses the lookup rate on 5 seeds by at most one lookup a kcycle
(figures below).

The layout of main's RTL is run 040, a new run from `rtl/` on 12 threads
(runs/040-insert-guard-run.rst), which has not reached sign-off. Its
clock-tree stage repairs only the clock port wires now, and moves
registers that the tree builder left on branch nets to leaf buffers,
which let it take out a 26 ps delay buffer ahead of the ungated
registers. It is routed with no violation and has been through the ECO,
the threshold swaps, the repair and hold stages (nothing left to repair),
`make finish` and `make views`. `make measure-clocks` on its final
database, with the repair stage's extraction in place of the sign-off's,
reads core_clk at 46.7 ps of skew and 330.6 ps of insertion at SS,
scan_clk at 48.9 and 321.7 ps in shift, and every planned macro offset in
its window. The sign-off and the project's scripts on its extraction are
still to run. Run 039,
the layout of commit 0ef8021's RTL, stopped at the repair stage on a clock
tree whose repeaters made core_clk 104.1 ps of skew and 374.8 ps of
insertion; its record names the cause. `views/` still holds run 038's
views. Run 038 is the layout of commit
17a7dc4, whose RTL had the earlier starvation mend (counts held at their
limit while reads want the bank, no age limit), put into run 037's routed
database as a functional ECO. Its sign-off (runs/038-signoff.txt) gave
SIGNOFF OPEN with every check that applies passing (27) and the size check
open on its pending row, and every project script passed on it. The ECO's
stage (`flow/eco_rtl.tcl`, `make eco-rtl`) and the patch that took the
mend out of the layout's synthesis (`flow/layout_rtl.patch`) run at
commit 17a7dc4 and are outside the build since. The layout figures of the
table below are run 038's unless they name run 040.

Open items, in `signoff/pending`: the cell count and the start
utilization, both over the specification, two lookup cases, and the bench
rows that name what the bench cannot see. `signoff run --release` was not
run, since the pending list is not empty. Outside the sign-off's checks,
the lookup rate stays below 1,500 a kcycle on 5 of the 40 workload seeds,
and run 040 has its sign-off still to come.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Writes granted, sustained, 8 banks | at least 1,000 a kcycle | 1,000.0 on all 40 seeds (`make bench-seeds`) on main, commit 6456378; release 1.1 missed one write on seed 63 of 100 | bench `test=workload` |
| Lookups taken, sustained, 8 banks | at least 1,500 a kcycle | 1,500.0 on seed 1, which the sign-off's bench runs; `make bench-seeds` on main, commit 6456378: minimum 1,499.0, below 1,500 on 5 of 40 seeds (3, 4, 8, 13, 24; missed), against 1,496.0 on 9 seeds for run 038's RTL and 1,499.0 on 5 before the starvation mend (release 1.1: below on 17 of 40, minimum 1,494.0). Random offers at 75% a port are all taken (`make lookup-rate`, 20 seeds, accepted minimum 1,488.5 a kcycle against 1,488.5 offered) | bench `test=workload` |
| Lookup latency without conflicts | at most 6 cycles | at most 6 in the directed cases, replay queue busy included | bench `test=hazard` |
| Writes in flight | 1,024 | 1,024, CAM high-water 77 of 96 | sign-off bench, run 038 |
| Standard cells | about 50,000 (the sign-off's size check allows 75,000 logic cells) | 113,231 cells after synthesis, 104,243 of them logic with buffers and ties set aside: missed, listed in `signoff/pending` | run 040, synthesis |
| Utilization, cells over the core outside the macros | 56% at the start | 62.82% at the floorplan: missed, listed in `signoff/pending` and held there by the floorplan check | run 040 |
| Setup at SS, routed and extracted | 0 ps or better | +22.1 ps (met); +251.4 ps at TT, +337.1 ps at FF | runs/038 |
| Hold, both modes, SS and FF, routed and extracted | 0 ps or better | met; worst +4.9 ps at FF, in both modes on one scan path | runs/038 |
| Detailed routing | no violation | 0 after four iterations of the functional ECO's router on its 218 touched nets (19 minutes on 13 threads) | runs/038 |
| DRC and LVS | clean | clean (DRC on the sign-off's 74 windows of 368) | runs/038 |
| Slew at SS | at most 320 ps | met at every corner; worst 261.7 ps at SS, 278.8 ps at FF | runs/038 |
| SLVT cells | at most 25% | 12.59% | runs/038 |
| Global-route overflow | 0 | 0; M2 at 63.65% and M3 at 56.14% of their derated tracks | runs/035 (runs 037 and 038 kept its global route) |
| Skew among unscheduled sinks, core_clk | at most 80 ps | 57.3 ps at SS, 40.7 at FF (met) | runs/038 |
| Insertion delay, core_clk | at most 350 ps | 335.3 ps at SS, 223.3 at FF (met) | runs/038 |
| Insertion delay, scan_clk in shift | at most 350 ps | 328.4 ps at SS (met), 213.8 at FF; skew 57.3 ps | runs/038 |
| Insertion delay and skew, dfi_clk and ring_clk | 350 and 80 ps | 177.9 and 14.7 ps, 141.2 and 15.9 ps at SS (met) | runs/038 |
| Planned macro clock offset, 20 ps early | within 15 ps at SS and FF | 24 of 24 pins at SS (16.4 to 27.0 ps) and at FF (10.0 to 20.1 ps), both modes | runs/038 |
| Hold buffers | under 10% of cell area | 3,750 buffers, 1.50% of standard-cell area | runs/038 |
| Static IR drop | at most 3% a rail | 2.47% on VDD, 1.85% on VSS (drop map runs/038-drop-map.png) | runs/038 |
| Scan shift through every chain | every chain | 16 chains, 20,070 flops | runs/038 |
| Liberty views against the block | within 5 ps at every port group | 0.66 ps at SS, 0.65 ps at FF | runs/038 |
| Die area, frozen outline | 34,740 um2 | 34,740 um2 | runs/038 |

Timing figures are from the sign-off's own extraction of the routed
design. Every path through a macro, the power and the IR drop rest on the
macros' typical-only views, with a 10% derate on timing, so they are
estimates.

## Releases

| Release | Commit | Database | Notes |
|---|---|---|---|
| 1.1 | e53620a | run 030, final | SIGNOFF PASS under the limits of its day (150,000 cells), a size miss under the current ones; every project script passes; views `views/wct.lef`, `views/wct_SS.lib`, `views/wct_FF.lib` |
| 1.0 | 2ab3c35 | run 027, final | missed scan_clk's insertion in scan shift (399.8 ps at SS) |

doc/integration.rst gives the chip what it needs for the six copies, and
doc/skew_plan.rst the clock plan as built. How each release run was made
is in runs/, with its record and its rows of runs/signoff.csv.

## RTL freeze

The RTL is frozen at commit 6b4b6ab. Synthesis gives 100,037 cells and
15,227 um2 of standard cells with the scan flops in, beside 5,618 um2 of
macros. At 56% utilization and 1.4:1 this gives a core of 216.00 x 153.36
um and a die of 220.32 x 157.68 um, 34,740 um2, which the sign-off
specification's limits hold as a goal on `die_area_um2`, and the flow
holds as fixed figures. Later RTL changes need a reason from a report, a
review finding or a failing test. The closure changes of commits 80b5908
and 7b11764 (ID-table schedule, removal map, replay select) had such
reasons and a review (doc/design_review.rst); they take synthesis to
115,317 cells and the start utilization on the frozen outline to 61.6%.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, Perl, Python 3 and,
for `make model`, rumur (Debian package). The ASAP7 platform of
OpenROAD-flow-scripts is read where it lies (`$FLOW_HOME`).

## Test command

    make ci

`.ci/run` calls it on a clean clone. It runs `signoff run signoff/wct.toml
--only lock,design,bench,coverage,mutants`, the flow through global
placement with its checks for unconstrained endpoints, unmatched
constraints, illegal macros and unconnected supplies, `signoff run --early`
on the placed database, the floorplan and scan check on the legalized
placement with its start-utilization self-test, the four-state reset
simulation and the port cases. Global placement runs
without its timing-driven pass (`WCT_GP_TIMING_DRIVEN=0`), since none of
these checks judges timing; the setting enters the stage's hash, so such a
placement never stands in for the flow's own. It takes about 11 to 15
minutes (runs/README.rst gives the timings).

## Sign-off

    make signoff

rebuilds the design from the committed files to GDS, writes the hand-off
views (`make views`) and runs `signoff run signoff/wct.toml` (both modes,
all corners, every group), then the project's own scripts: `make measure`
(skew among unscheduled sinks and insertion delay of every clock in the
mode that uses it, planned offsets, hold-buffer area, SLVT share,
utilization), `make scan-shift`, `make measure-selftest`, `make reset-x`
and `make views-check`. With one flat level there is no flat-timing
script to write: sign-off times the whole design as it stands.

Every tool step runs on 12 threads, which is how databases are built
from run 040 on (runs up to 039 used 13), since the router's result
depends on the count. The count is part
of each stage's hash, and `WCT_THREADS` changes it for a run that is not
a release. The detailed router holds up to about 46 GB by its own count
(runs/031), so `make signoff` wants a 48 GB machine to itself; it takes
about six hours. How the ECO stage keeps wires and restarts is described
in runs/README.rst.

## Other targets

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | one flow stage each, saved as a database in `build/wct` |
| `make area-units` | standard-cell area by unit with the unit levels kept, beside the flat synthesis (`build/wct/reports/area_units.txt`; stops on a missing unit or an unreadable report) |
| `make cts` | clock trees and macro taps (`4_1_cts`), scan reorder and hold repair (`4_cts`) |
| `make global-route`, `route` | global routing with setup and hold repair (`5_1_grt`), detailed routing (`5_route`) |
| `make eco`, `vt-swap`, `fix`, `hold`, `finish` | ECO on the routed database, routing the touched nets again (`5_2_eco`), threshold swaps for setup on its extracted wires (`5_3_vt`), the last repairs (`5_4_fix`: trunk wire width, driver clones for slew, drivers for the north-west macro taps that read under 8 ps early at FF), hold on their extracted wires (`5_5_hold`), fill, GDS, DEF, netlist and SPEF (`6_final`) |
| `make picture`, `picture-final`, `picture-congestion` | layout pictures of the placed and final databases, and the wire-demand heat map of the global routes |
| `make picture-floorplan` | the placed database with the macros labelled and the cells coloured by unit (`PICTURE_FLOORPLAN_ODB` and `PICTURE_FLOORPLAN` name the database and the picture) |
| `make bench` | every bench run outside sign-off |
| `make bench-banks6` | the bench at six hazard banks |
| `make reset-x` | four-state reset simulation in Icarus |
| `make model` | the Murphi message and pipeline models, the pipeline also with the hold store, and their seeded variants (outside CI, about 4 minutes on two threads) |
| `make measure` | skew, insertion, offsets, hold-buffer area, SLVT share, utilization |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist |
| `make drop-map` | static IR-drop map of both rails from the last sign-off's drop analysis (`scripts/drop_map.py`; stops on a missing file or an unparsed line) |
| `make measure-selftest` | runs the target scripts, the scan shift and the view check on bad inputs, each of which must fail (about 30 minutes) |
| `make bench-seeds` | the workload on 40 seeds, with the minimum and median of writes and lookups a kcycle |
| `make bench-reset-seeds` | the reset test on 200 seeds; every seed must pass |
| `make replay-saturate` | the hazard unit alone with both lookup ports offering in every cycle, every answer and release held to its bound (`tests/replay/run.sh`) |
| `make lookup-rate` | random lookup offers held until they transfer, on 20 seeds (`LOOKUP_SEEDS`), with the minimum and median of accepted and offered lookups, backlog, not-ready cycles and writes (`tests/lookup`) |
| `make lookup-cases` | the directed lookup cases: a full replay store, a core reset in mid-traffic, back-to-back lookups on one line, both lookup ports closing at once, and the hold-store cases of the lookup admission review (LA-1 to LA-10), two of them on 6- and 7-bank builds |
| `make port-cases` | directed cases at the ports from `tests/cases`, at 8 and 6 banks: a line with 1,020 to 1,056 copies in flight, bank reads starved by slot reads and by woken re-lookups, reads queued on one bank behind re-lookups, inserts or the other port (`queued_*`), path reads that overtake an older read and late answers behind prompt answers, the bank guard firing three times on every bank (`starve_repeat`), writes against both lookup ports on one bank pair, with at least 2,500 grants in 5,000 cycles and the write readies low for at most 59 cycles in a row (85 at 6 banks) (`write_contest`), and a FETCH 2 to 7 ring cycles behind its READ. Every lookup wait is held to the bound that the interface states in section Lookups, and the cases fail if that sentence is missing (`tests/port`; also fails on a missing case file, an unknown key, a time-out or an unparsed line) |
| `make views` | GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF and the SDC of each mode, in `build/wct/handoff` |
| `make views-check` | compares each Liberty view with the block's own timing at its corner |
| `make view-margins` | the slack that each Liberty view gives away against the block's sign-off timing, and the hold margin at the block's outputs, in `build/wct/handoff/margins` |
| `make skew-plan SKEW_PLAN_RUN=NNN` | writes the achieved columns of the clock plan (`doc/skew_plan.rst`) from the measure results |

A stage is rebuilt when the content of its inputs changes, not their dates.
`build/` may be a link to a cache folder.

The probes and patches in `tests/probes` are not part of the flow, the
build or CI. Each ran on the flow of the commit named here, against the
databases that its run record names; at other commits it may need changes.

| Probe or patch | What it did | Commit |
|---|---|---|
| `clock_root_probe.diff` | patch of the tree stage: the ungated root buffer out and the gated root beside its mux (run 036), not taken | 7fbd823 |
| `scan_select_probe.tcl` | ECO probe: scan_clk's core select gate moved to its pin on a routed database (run 030), since taken into `flow/eco_scan_clock.tcl` | 1c50122 |
| `icg_swap.tcl` | clock gates one size up in SLVT ahead of the tree stage (run 014) | a08ec46 |
| `eco_readback.tcl` | the router's reading of an unchanged routed database (runs 022 and 023) | 1bb6bc8 |
| `route_memory.tcl` | the routing stage's router alone, for its memory and time (run 031) | 160e8d2 |
| `grid_drop.tcl`, `power_units.tcl` | static drop of a grid at the bumps (run 015), and power by unit | 834044e |
| `parasitics_correlation.tcl`, `path_table.py`, `layer_rc_fit.py` | slack on estimates against extraction, and the layer RC fit | 19209df |
| `wire_dump.tcl` | the wires of two databases, net by net (run 027) | df035bb |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module a file; `rtl/wct.f` lists it, `rtl/models/` holds simulation models of the two macros |
| `tb/` | reference model and self-checking testbench |
| `models/` | Murphi models of the messages and the hazard pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `flow.sdc` for the flow from the clock tree on |
| `flow/` | the Tcl flow, a file a stage |
| `scripts/` | target scripts, floorplan check, CAM sizing |
| `tests/` | scan shift bench, cases, fixtures and probes |
| `views/` | the committed LEF and Liberty views, which sign-off compares with the rebuilt ones |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, the interface, the review table, integration notes |
| `runs/` | a table of the runs and a record of each run that decided something |
