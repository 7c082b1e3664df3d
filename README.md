# Fornax-WCT

Fornax-WCT is the write-credit and persistence-flush tracker of one
two-channel DDR5 persistent-memory controller. It grants scheduler writes
against per-DIMM credits and write IDs, blocks reads that hit a write still
in flight, and reports when a write group is flushed or persisted. The block
is one flat level, `wct`, hardened on ASAP7 at 850 MHz with 14 SRAM macros,
and is placed six times on the server chip.

![wct routed, M2 to M7, run 023](runs/023-final.png)

The final database of run 023 is **signed off**: `signoff run` gave
SIGNOFF PASS (29 checks passed) on it. Run 023 took run 021's routed
database (run 021 rebuilt the design from the committed files of commit
69a8da4), routed every net again in the ECO stage of commit aa56b58 and
swapped 19 cells to faster threshold flavours in the stage of commit
fdf411d; the figures below come from it. It was not a `make signoff` from
a clean checkout, so release 1.0 is not made.

The flow has changed since run 023: new clock-tree rules (commits f6e1f87
and 75022fa, run 024) and port buffers placed at their pins (commit
9e6fc10). Run 025 is `make signoff` from a clean clone of commit 9e6fc10.
It routed to no violation, and after the ECO's routing of every net and
two threshold swaps the flow's own extraction read setup +10.27 ps and hold
+7.29 ps. The session ended while its views were written, so it has no sign-off yet
(runs/025), and its figures are not in the table below.

Open, in `signoff/pending` and outside the sign-off's checks: core_clk
misses its insertion and skew targets at SS; lookups fall below 1,500 a
kcycle on some workload seeds (three attempts on the bench, none landed);
the FF Liberty view of run 023 is 5.0 and 5.5 ps off at two outputs, whose
port buffers stood far from their pins. runs/023 to runs/025 record the
last runs.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Writes granted, sustained, 8 banks | at least 1,000 a kcycle | 1,000 on the sign-off seed; 1,000.0 on all 40 seeds (`make bench-seeds`) | bench `test=workload` |
| Lookups taken, sustained, 8 banks | at least 1,500 a kcycle | 1,500 on the sign-off seed; below 1,500 on 17 of 40 seeds, minimum 1,494.0 (missed) | bench `test=workload` |
| Lookup latency without conflicts | at most 6 cycles | at most 6 in the directed cases, replay queue busy included | bench `test=hazard` |
| Writes in flight | 1,024 | 1,024, CAM high-water 72 of 96 | bench `test=inflight` |
| Logic cells, synthesized | at most 150,000 (1.5 x 100,000) | 115,317 | runs/019 (same synthesis in run 021) |
| Utilization, cells over the core outside the macros | 56% at the start | 61.6% at the floorplan on the frozen outline (over), 66.2% in the final database | runs/019 and runs/023 |
| Setup at SS, routed and extracted | 0 ps or better | +14.1 ps (met); +263.5 ps at TT, +351.8 ps at FF | runs/023 |
| Hold, both modes, SS and FF, routed and extracted | 0 ps or better | met; worst +8.2 ps at FF in both modes | runs/023 |
| Detailed routing | no violation | 0 after seven iterations of the ECO's routing of every net (119.3 minutes on 13 threads) | runs/023 |
| DRC and LVS | clean | clean (DRC on the sign-off's windows) | runs/023 |
| Slew at SS | at most 320 ps | met at every corner | runs/023 |
| SLVT cells | at most 25% | 12.42% | runs/023 |
| Global-route overflow | 0 | 0; M2 at 64% and M3 at 57% of their derated tracks | runs/021 |
| Skew among unscheduled sinks, core_clk | at most 80 ps | 104.3 ps at SS (missed), 77.9 at FF | runs/023 |
| Insertion delay, core_clk | at most 350 ps | 392.4 ps at SS (missed), 257.8 at FF | runs/023 |
| Planned macro clock offset, 20 ps early | within 15 ps at SS and FF | 23 of 24 pins at SS (bank 0 wclk 38.0 ps), 24 of 24 at FF | runs/023 |
| Hold buffers | under 10% of cell area | 4,229 buffers, 1.69% of standard-cell area | runs/023 |
| Static IR drop | at most 3% a rail | 2.52% on VDD, 1.84% on VSS | runs/023 |
| Scan shift through every chain | every chain | 16 chains, 19,940 flops | runs/023 |
| Die area, frozen outline | 34,740 um2 | 34,740 um2 | runs/023 |

Timing figures are from the sign-off's own extraction of the routed
design. Every path through a macro, the power and the IR drop rest on the
macros' typical-only views, with a 10% derate on timing, so they are
estimates.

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
OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 and, for
`make model`, rumur (Debian package). The ASAP7 platform of
OpenROAD-flow-scripts is read where it lies (`$FLOW_HOME`).

## Test command

    make ci

`.ci/run` calls it on a clean clone. It runs `signoff run signoff/wct.toml
--only lock,design,bench,coverage,mutants`, the flow through global
placement with its checks for unconstrained endpoints, unmatched
constraints, illegal macros and unconnected supplies, `signoff run --early`
on the placed database, the floorplan and scan check on the legalized
placement, and the four-state reset simulation. The function sign-off
and the reset simulation run beside synthesis and placement (`make -j4`,
7 threads each). Global placement runs without its timing-driven pass
(`WCT_GP_TIMING_DRIVEN=0`, through `flow/global_place_untimed.tcl`), since
none of these checks judges timing; the pass alone took about 20 minutes.
The setting enters the stage's hash, so such a placement never stands in
for the flow's own.

A clean clone of commit d384f05 ran `.ci/run` in 829 seconds (13.8
minutes) on this machine, beside a sign-off run, and one of commit e9131b1
in 840 seconds, against the 20 aimed at. The parts of the second took:
synthesis 5.2 minutes, global placement 1.5, detailed placement 3.6, the
early sign-off 1.9, with the function sign-off (7.9 minutes) beside them.
The same clone of commit 83a4a69, with the timing-driven pass, took 2,227
seconds (37 minutes, 23.7 of them in global placement), and CI itself took
2,796 seconds for commit 627f342. The run of commit 83a4a69 shared this
machine with a sign-off run, and the run of commit e9131b1 with the last
few minutes of the other.

## Sign-off

    make signoff

rebuilds the design from the committed files to GDS, writes the hand-off
views (`make views`) and runs `signoff run signoff/wct.toml` (both modes,
all corners, every group), then the project's own scripts: `make measure`
(skew among unscheduled sinks and insertion delay of every clock in the
mode that uses it, planned offsets, hold-buffer area, SLVT share,
utilization), `make scan-shift`, `make measure-selftest`, `make reset-x`
and `make views-check`. With one flat level there is no flat-timing script
to write: sign-off times the whole design as it stands. The ECO stage
repairs slew, setup and hold on the routed parasitics and then routes
every net again from its guides. With the untouched wires kept, its router
reported faults on the wires of nets with a non-default rule, which the
DRC deck passed, and stopped twice (runs/022 and runs/023). That takes about
two hours and 46 GB by the router's own count, so `make signoff` wants the
machine to itself. The threshold-swap stage after it mends the setup that
the new wires cost by swapping cells to faster flavours, which keeps every
wire.

## Other targets

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | one flow stage each, saved as a database in `build/wct` |
| `make cts` | clock trees and macro taps (`4_1_cts`), scan reorder and hold repair (`4_cts`) |
| `make global-route`, `route` | global routing with setup and hold repair (`5_1_grt`), detailed routing (`5_route`) |
| `make eco`, `vt-swap`, `finish` | ECO on the routed database with every net routed again (`5_2_eco`), threshold swaps for setup on its extracted wires (`5_3_vt`), fill, GDS, DEF, netlist and SPEF (`6_final`) |
| `make picture`, `picture-final`, `picture-congestion` | layout pictures of the placed and final databases, and the wire-demand heat map of the global routes |
| `make bench` | every bench run outside sign-off |
| `make bench-banks6` | the bench at six hazard banks |
| `make reset-x` | four-state reset simulation in Icarus |
| `make model` | both Murphi protocol models (outside CI, about 3 minutes) |
| `make measure` | skew, insertion, offsets, hold-buffer area, SLVT share, utilization |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist |
| `make drop-map` | static IR-drop map of both rails from the last sign-off's drop analysis (`scripts/drop_map.py`; stops on a missing file or an unparsed line) |
| `make measure-selftest` | runs the target scripts, the scan shift and the view check on bad inputs, each of which must fail (about 30 minutes) |
| `make bench-seeds` | the workload on 40 seeds, with the minimum and median of writes and lookups a kcycle |
| `make bench-reset-seeds` | the reset test on 200 seeds; every seed must pass |
| `make views` | GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF and the SDC of each mode, in `build/wct/handoff` |
| `make views-check` | compares each Liberty view with the block's own timing at its corner |
| `make skew-plan SKEW_PLAN_RUN=NNN` | writes the achieved columns of the clock plan (`doc/skew_plan.rst`) from the measure results |

A stage is rebuilt when the content of its inputs changes, not their dates.
`build/` may be a link to a cache folder.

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
