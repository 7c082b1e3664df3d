# Fornax-WCT

Fornax-WCT is the write-credit and persistence-flush tracker of one
two-channel DDR5 persistent-memory controller. It grants scheduler writes
against per-DIMM credits and write IDs, blocks reads that hit a write still
in flight, and reports when a write group is flushed or persisted. The block
is one flat level, `wct`, hardened on ASAP7 at 850 MHz with 14 SRAM macros,
and is placed six times on the server chip.

![wct after detailed placement, run 005](runs/005-placed-cells.png)

The design is **not signed off**. The RTL is frozen, placed setup at SS is
within 11 ps of the clock, the clock trees meet their skew at SS and FF,
and global routing closes setup and hold on its estimates (runs 005 to
010). No detailed routing has finished yet: the first two attempts on the
global routes of run 008 stalled on a crowded M2 (run 008), and routing
of the global routes of run 010, which move a third of the M2 demand
upward, was still running when this record was made (run 011). The ECO,
the GDS and the full `signoff run` come after it. Every open item stands
in `signoff/pending` with its figure or reason.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Writes granted, sustained, 8 banks | at least 1,000 a kcycle | 999.2 a kcycle (missed) | bench `test=workload` |
| Lookups taken, sustained, 8 banks | at least 1,500 a kcycle | 1,500 a kcycle | bench `test=workload` |
| Lookup latency without conflicts | at most 6 cycles | at most 6 in the directed cases | bench `test=hazard` |
| Writes in flight | 1,024 | 1,024, CAM high-water 73 of 96 | bench `test=inflight` |
| Logic cells, synthesized | at most 150,000 (1.5 x 100,000) | 100,037 | runs/005 |
| Utilization, cells over the core outside the macros | 56% at the start | 55.4% at the floorplan, 56.5% placed | runs/005 |
| Setup at SS with OCV, placement estimate | 0 ps or better | -10.35 ps, TNS -0.031 ns (missed) | runs/005 |
| Setup at SS, global-route estimate | 0 ps or better | +6.09 ps after repair | runs/010 |
| Hold at FF, global-route estimate | 0 ps or better | +4.79 ps after repair | runs/010 |
| SLVT cells | at most 25% | 12.9% after global routing | runs/008 |
| Global-route overflow | 0 | 0; M2 at 59% and M3 at 55% of their derated tracks | runs/010 |
| Skew among unscheduled sinks, core_clk | at most 80 ps | 70.0 ps at SS, 47.4 at FF, placement wires | runs/008 |
| Insertion delay, core_clk | at most 350 ps | 457 ps at SS, 275 at FF (missed); 411 at SS in a trial with the muxes at their ports | runs/008, runs/009 |
| Planned macro clock offset, 20 ps early | within 15 ps at SS and FF | missed on 2 of 24 pins at SS and 4 at FF | runs/008 |
| Hold buffers | under 10% of cell area | 2,517 buffers, 1.12% of standard-cell area after global routing | runs/008 |
| Static IR drop | at most 3% a rail | not measured, no routed design yet | none |
| Die area, frozen outline | 34,740 um2 | 34,740 um2 | runs/005 |

Timing figures are estimates from placement or global-route wires at SS,
and every path through a macro rests on its typical-only view with a 10%
derate, so they are estimates. The cell count is twice the plan's estimate
of about 50,000, mostly in the 96-entry overflow CAM and the replay queue.

## RTL freeze

The RTL is frozen at commit 6b4b6ab. Synthesis gives 100,037 cells and
15,227 um2 of standard cells with the scan flops in, beside 5,618 um2 of
macros. At 56% utilization and 1.4:1 this gives a core of 216.00 x 153.36
um and a die of 220.32 x 157.68 um, 34,740 um2, which the sign-off
configuration holds as a goal on `die_area_um2`. Later RTL changes need a
reason from a report, a review finding or a failing test.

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
placement, and the four-state reset simulation. A clean clone took 55
minutes on 7 cores, most of it in the mutants, synthesis and global
placement, against the 20 minutes aimed at.

## Sign-off

    make signoff

rebuilds the design from the committed files to GDS and runs `signoff run
signoff/wct.toml` (both modes, all corners, every group), then the
project's own scripts: `make measure` (skew among unscheduled sinks,
insertion delay, planned offsets, hold-buffer area, SLVT share,
utilization), `make scan-shift`, `make measure-selftest` and `make
reset-x`. With one flat level
there is no flat-timing script to write: sign-off times the whole design as
it stands.

## Other targets

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | one flow stage each, saved as a database in `build/wct` |
| `make cts` | clock trees and macro taps (`4_1_cts`), scan reorder and hold repair (`4_cts`) |
| `make global-route`, `route` | global routing with setup and hold repair (`5_1_grt`), detailed routing (`5_route`) |
| `make eco`, `finish` | ECO on the routed database (`5_2_eco`), fill, GDS, DEF, netlist and SPEF (`6_final`) |
| `make bench` | every bench run outside sign-off |
| `make bench-banks6` | the bench at six hazard banks |
| `make reset-x` | four-state reset simulation in Icarus |
| `make model` | both Murphi protocol models (outside CI, about 3 minutes) |
| `make measure` | skew, insertion, offsets, hold-buffer area, SLVT share, utilization |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist |
| `make measure-selftest` | runs the target scripts and the scan shift on bad inputs, each of which must fail (about 22 minutes) |

A stage is rebuilt when the content of its inputs changes, not their dates.
`build/` may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module a file; `rtl/wct.f` lists it, `rtl/models/` holds simulation models of the two macros |
| `tb/` | reference model and self-checking testbench |
| `models/` | Murphi models of the messages and the hazard pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the Tcl flow, a file a stage |
| `scripts/` | target scripts, floorplan check, CAM sizing |
| `tests/` | scan shift bench, cases and fixtures |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, the interface, the review table, integration notes |
| `runs/` | a table of the runs and a record of each run that decided something |
