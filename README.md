# Fornax-WCT

Fornax-WCT is the write-credit and persistence-flush tracker of one
two-channel DDR5 persistent-memory controller. It grants scheduler writes
against per-DIMM credits and write IDs, blocks reads that hit a write still
in flight, and reports when a write group is flushed or persisted. The block
is one flat level, `wct`, hardened on ASAP7 at 850 MHz with 14 SRAM macros,
and is placed six times on the server chip.

![wct after detailed placement, run 003](runs/003-placed-cells.png)

The design is **not signed off**. It has been taken through detailed
placement at the real clock, and its setup slack there is still 183 ps
short. No clock tree, routing or GDS has been made yet. Every open item
stands in `signoff/pending` with its figure.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Writes granted, sustained, 8 banks | at least 1,000 a kcycle | 999.5 a kcycle (missed) | bench `test=workload` |
| Lookups taken, sustained, 8 banks | at least 1,500 a kcycle | 1,500 a kcycle | bench `test=workload` |
| Lookup latency without conflicts | at most 6 cycles | at most 6 in the directed cases | bench `test=hazard` |
| Writes in flight | 1,024 | 1,024, CAM high-water 61 to 81 of 96 | bench `test=inflight` |
| Logic cells, synthesized | at most 150,000 (1.5 x 100,000) | 101,442 | runs/001 |
| Utilization, cells over the core outside the macros | 56% at the start | 55.5% at the floorplan, 57.3% placed | runs/003 |
| Setup at SS with OCV, placement estimate | 0 ps or better | -183.4 ps, TNS -26.6 ns (missed) | runs/003 |
| Hold at FF | 0 ps or better | -2.3 ps with ideal clocks, before hold repair | runs/003 |
| SLVT cells | at most 25% | 8.9% placed | runs/003 |
| Global-route overflow | 0 | 0 | runs/003 |
| Skew among unscheduled sinks | at most 80 ps | not measured, no clock tree yet | none |
| Insertion delay | at most 350 ps | not measured | none |
| Planned macro clock offset, 20 ps early | within 15 ps at SS and FF | not measured | none |
| Hold buffers | under 10% of cell area | not measured | none |
| Static IR drop | at most 3% a rail | not measured | none |

Timing figures are placement estimates at SS, and every path through a
macro rests on its typical-only view with a 10% derate, so they are
estimates. The cell count is twice the plan's estimate of about 50,000,
mostly in the 96-entry overflow CAM and the replay queue (runs/001).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 and, for
`make model`, rumur (Debian package). The ASAP7 platform of
OpenROAD-flow-scripts is read where it lies (`$FLOW_HOME`).

## Test command

    make ci

`.ci/run` calls it on a clean clone. It runs `signoff run signoff/wct.toml
--only lock,design,bench,mutants`, the flow through global placement with its
checks for unconstrained endpoints, unmatched constraints, illegal macros
and unconnected supplies, `signoff run --early` on the placed database, the
floorplan and scan check on the legalized placement, and the four-state
reset simulation. It takes about 70 minutes, most of it in synthesis and
global placement, against the 20 minutes aimed at.

With one flat level there is no flat-timing script: sign-off times the whole
design as it stands.

## Other targets

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | one flow stage each, saved as a database in `build/wct` |
| `make cts`, `route`, `finish` | the later stages, written but not yet run on the full design |
| `make bench` | every bench run outside sign-off |
| `make bench-banks6` | the bench at six hazard banks |
| `make reset-x` | four-state reset simulation in Icarus |
| `make model` | both Murphi protocol models (outside CI, about 3 minutes) |
| `make measure` | skew, insertion, offsets, hold-buffer area, SLVT share, utilization |
| `make scan-shift` | shifts a pattern through every scan chain |
| `make signoff` | the whole flow, `signoff run signoff/wct.toml` and the scripts above; not yet run |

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
