# Marshal-CVT

Marshal-CVT is the numeric cast and formatting engine of one scan pipeline
of an analytics query accelerator. It prints binary64 and binary32 values as
their shortest round-trip strings (Ryu's method), prints 64-bit integers,
parses decimal text into binary64 with a cast-error fallback, and rescales
64-bit decimals. Values arrive on a 256-bit stream from the column reader
and leave in input order as compacted records on a 512-bit stream to the
column writer. The table, control and status use an AHB-Lite slave.

The engine is built in ASAP7 for 1.06 GHz at the slow corner. The top level
`marshal_top` holds four lane partitions (`marshal_lane`, three 256x128
table SRAMs each) and one packer partition (`marshal_packer`, two 64x256
reorder SRAMs).

![Top level after routing](runs/marshal_top_route.png)

The design is **not signed off**. Every level is routed to GDS with no
routing violation, and every level has had a whole sign-off run that ends
in SIGNOFF OPEN: every failure is on `signoff/pending` with its figure.
Both partitions miss setup and hold slack and slew, and the lane its IR
drop share. The top (`runs/top_route.rst`, section 5) passes 25 checks,
DRC and LVS among them, and misses setup by 66 ps and hold by 78 ps,
slew at 22 to 44 pins and clock slew at 105 register clock pins; in flat
timing through every level its clock sinks lie 169 ps apart at SS and
the latest is reached at 611 ps. Figures below name the run that made
them. The layouts are of the RTL frozen at commit `19f25d8` (section RTL
freeze), with the flow of commit `5fa4f22`; the top's GDS was streamed
again with `flow/common/gds.py` of commit `396785c`. The RTL on this
branch has the lane multiplier's narrow mode (merged at `9e4cf9e`), whose
lane is being laid out again; the top has not yet been built on it.

## Targets and results

The following table gives the targets against the measured results.
Partition figures come from the whole sign-off runs of the second routed
pass (`runs/signoff.csv`, `runs/partition_route.rst`, section 8), and the
top's from its routed database and whole sign-off run
(`runs/top_route.rst`, section 5).
Figures that rest on an SRAM's typical view or on an abstract are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, random binary64 | at least 600 values per 1000 cycles | 798 | bench `workload` |
| Setup WNS at SS, lane | 0 at sign-off | -46.4 ps routed, 62 endpoints (digit emitter) | `signoff run`, `runs/partition_route.rst` |
| Setup WNS at SS, packer | 0 at sign-off | -67.8 ps routed, 332 endpoints (compactor to output skid) | `signoff run`, `runs/partition_route.rst` |
| Hold WNS at FF | 0 at sign-off | lane -3.5 ps (table SRAM write data), packer +3.9 ps, top -77.8 ps | `signoff run` |
| Setup WNS at SS, top | 0 at sign-off; placed no worse than -47 ps | -66.1 ps at sign-off, -89.5 ps flat; placed +18.8 ps, -88.2 ps after the clock tree | `runs/top_route.rst` |
| Lane cells | 26,000 (estimate) | 54,582 synthesized, 62,750 routed | `signoff run` |
| Packer cells | 19,000 (estimate) | 29,716 synthesized, 40,377 routed | `runs/partition_route.rst` |
| Top own cells | 9,000 (estimate) | 5,619 synthesized, 7,645 placed, 10,722 routed with the clock tree's delay stages | `runs/top_route.rst` |
| Lane outline | 1:2, 52% utilization routed | die 113.40 x 226.80 um, 51.3% routed | `runs/partition_route.rst` |
| Packer outline | 3:1, 48% utilization routed | die 235.44 x 78.48 um, 51.7% routed (open) | `runs/partition_route.rst` |
| Top outline | 3:2 | die 520.56 x 349.92 um (W:H 1.488) | `runs/top_route.rst` |
| Clock insertion, skew | at most 600 ps flat, 100 ps skew; 300 ps in a partition | lane 272 ps and 49 ps, packer 316 ps and 65 ps, at SS routed; flat through all levels 442 to 611 ps at SS, 169 ps apart (113 ps at FF), on routed views (`make check-flat-slow`, `-fast`) | `runs/partition_route.rst`, `runs/top_route.rst` |
| SLVT share | at most 35% at each level | 18.7% lane, 16.3% packer, 11.8% top routed | `runs/partition_route.rst`, `flow/checks/targets.tcl` |
| Spare cells | at least 2% of cell area, 25 um reach | 2.21% lane, 1.995% packer (open), 3.49% top routed; reach at most 24.74 um in the partitions, 23.28 um at the top | `runs/partition_route.rst`, `flow/checks/targets.tcl` |
| IR drop | 0.5% in a partition, 1.5% at the top | lane 0.508% (open), packer 0.26%, top 0.97% VDD and 0.84% VSS | `signoff run` |
| Power at TT, workload activity | none | lane 32.5 mW, packer 17.4 mW, top 154.3 mW with the partitions | `signoff run` |
| DRC, LVS | no class of error beyond a stock block's | DRC and LVS pass at every level (the top's DRC on 371 of 1,855 windows) | `signoff run` |
| Slew | at most 320 ps | lane 34 to 56 pins over, packer 114 to 157, top 22 to 44 (open) | `signoff run` |
| Mutants, top | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 with narrow mode; each survivor changes no port (`doc/verification.rst`, section 10) | `signoff run --only mutants` |
| Mutants, packer | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 with narrow mode; the survivor changes no port | `signoff run --only mutants` |
| Mutants, lane | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 with narrow mode; each survivor changes no port | `signoff run --only mutants` |
| Coverage | 90% lines and branches | 100% in both partitions, 99.8% and 99.9% at the top | `signoff run --only coverage` |
| Row latency with nothing ahead | at most 128 cycles (interface, section 11) | 115 cycles (binary64 1.0) | bench `latency` |

Cell counts are the plan's estimates. The lane came in at about twice its
estimate at a slice width of 32, so the width stays at 32 and the planned
size is corrected, as the sizing rule of the specification (section 5.3)
requires. The locked limits allow 1.5 times their planned sizes of 52,000,
38,000 and 18,000 cells.

## Die outlines

The outlines follow from the utilization targets and aspect ratios of the
specification and are fixed for the rest of the work.

| Level | Die (um) | Core (um) |
|---|---|---|
| `marshal_lane` | 113.40 x 226.80 | 2.16 um inside the die on every side |
| `marshal_packer` | 235.44 x 78.48 | 2.16 um inside the die on every side |
| `marshal_top` | 520.56 x 349.92 | 2.16 um inside the die on every side |

## Status

Closed:

- Specification, interface, unit notes and the review table with the plan's
  findings R1 to R13, the second reading's S1 to S4 and the review of the
  design's own changes C1 to C11 (`doc/`).
- Reference model of the engine in Tcl with its own tests, and the table
  generator (`model/`, `tests/model/`).
- RTL of every level at full size: four lanes, the packer and the top,
  14 SRAMs behind their wrappers, with own models of both SRAMs.
- Top-level testbench, eleven runs from the specification, checked against
  the model; the packer's and the lane's own benches run in their
  partitions' sign-off. Coverage runs in CI at every level.
- Constraints by level and mode, which pass `signoff run --early` at every
  level on the placed databases.
- Flow from synthesis to GDS at every level: scan swap and stitching,
  clock gates, spare clusters, clock trees with the SRAMs on register
  leaves, the top's tree by region with its partitions balanced to it,
  global and detailed route on M2 to M6 (M7 at the top), final views,
  GDS with the partitions' layouts in the top's, and abstracts written
  one corner a session from the routed partitions.
- Whole sign-off runs of both partitions, in which bench, coverage,
  mutants, gate simulation, equivalence, structure, crossings, placement,
  macros, grid, routing, power, DRC, LVS, corners, parasitics, clocks, SDC
  and exceptions pass. The project's scan shift simulation passes on both
  final partition netlists and the four-state simulation on the RTL.
  `make signoff` runs every level and the project's checks.
- Whole sign-off run of the routed top, ending in SIGNOFF OPEN with 25
  checks passed, DRC and LVS among them, and slack, electrical, clocks
  and levels open, each on the pending list (`runs/top_route.rst`,
  section 5; `runs/signoff_marshal_top.txt`).
- RTL freeze (section RTL freeze).

Open:

- The top's setup (-66.1 ps at sign-off, -89.5 ps flat) and hold
  (-77.8 ps at FF): the resizer cannot repair on CUGR's routes (RSZ-0074),
  and no ECO stage on the routed database exists yet. The core clock's
  sinks lie 169 ps apart at SS in flat timing against 100 ps, and the
  latest is reached at 611 ps against 600 ps.
- Setup slack in both partitions (lane -46.4 ps, packer -67.8 ps), hold
  at the lane's table SRAM inputs (-3.5 ps), slew at 34 to 157 pins, the
  lane's IR drop (0.508%), the packer's spare area (1.995%) and its routed
  utilization (51.7% against 48%). The lane's slew misses are the loads
  of one 122-pin net. A scripted ECO stage on the routed database was
  tried in the first pass and left 1.4 million router violations after an
  incremental reroute (`runs/partition_route.rst`, section 7), and is not
  part of the flow.
- The clock tree's insertion limit of 600 ps (611 ps flat at SS): the
  top's latest registers, a gated group in the south-west corner behind the wire across
  the lanes' band, set the level that every other group is raised to
  (`runs/top_clock.rst`).
- The lane's digit emitter path, the enables of wide clock gates and the
  packer's output pin registers miss setup by up to 68 ps. The RTL is
  frozen without changes for them (section RTL freeze).
- A column of values such as 1.0, whose shortest strings drop many digits,
  runs at about 0.21 values a cycle (specification, section 5.4).
- The clock relations still assumed by the bridge are given in the top's
  notes (Marshal-CVT top, section 8).
- Flat timing runs in the functional mode only (Marshal-CVT project
  checks, section 5).

## RTL freeze

The RTL is frozen at commit `19f25d8`. Every layout, abstract and
sign-off figure of the second routed pass is of that RTL. A later change
needs a reason from a report, a review or a failing test, and is listed
here with it.

| Change | Commit | Reason |
|---|---|---|
| Narrow mode of the lane multiplier: a binary32 splits the array into two operand halves and takes 3 passes instead of 4 at a slice width of 32 | `9e4cf9e` | the requirements ask for one wide multiplier serving one wide operand or several narrow ones, and the frozen RTL had wide mode only (design review, C8) |

The layouts and sign-off runs above are of the frozen RTL, so narrow mode
has no layout yet. On the narrow-mode RTL the lane and top benches pass,
the lane core's unit bench passes at slice widths of 32, 43 and 48, and the
mutant and coverage checks give the figures in the table of targets. The
accumulator loop is unchanged. The lane on the narrow-mode RTL synthesizes
to 55,421 cells (54,582 before) and places at -4.6 ps of setup at SS (run
`narrow_place` in `runs/runs.csv`, at 4 threads in a folder of its own),
against -8.2 ps for the frozen RTL.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, unit notes, constraints, implementation, verification, design review |
| `rtl/` | hand-written Verilog, one module per file (`common`, `lane`, `packer`, `top`) |
| `model/` | reference model of the engine in Tcl, and the table generator |
| `tb/` | top-level testbench and the SRAM simulation models |
| `tests/` | model tests, unit benches, vector generators and their vectors (`tests/cases/`) |
| `constraints/` | SDC files by level and mode |
| `flow/` | Tcl flow library: synthesis, floorplan, power grid, scan, spares, placement, checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs these installed tools: the sign-off command `signoff`,
OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Tcl 8.6 with tcllib, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS
from `signoff` counts as signed off.

## Use

- `make place-all` synthesizes and places every level.
- `make final-LEVEL` takes a level to GDS; a top needs its partitions'
  routed abstracts first (`make abstract-LEVEL`).
- `make handoff` collects GDS, netlist, SPEF, SDC, LEF and Liberty of
  every level under `build/handoff`.
- `make signoff` builds every level from its sources to GDS, runs
  `signoff run` at every level and the project's own checks, and takes
  hours.
- `make check-fourstate`, `make check-targets-LEVEL`,
  `make check-scan-LEVEL` and `make check-flat-slow` (or `-fast`) run the
  project's own checks of what `signoff` does not measure.
- `tclsh tests/model/run.tcl` runs the model's tests.

## Test command

`make ci` runs what continuous integration runs: the model tests, the
sign-off command's lock, design, bench, mutant and coverage checks at
every level,
the flow through global placement of the lane with its stop checks, the
floorplan check and its test on broken databases, and `signoff run --early`
at every level. It ends with a line giving the number of checks passed and
failed.
