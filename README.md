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

The design is **not signed off**. Both partitions are routed to GDS with
no routing violation, and their whole sign-off runs end in SIGNOFF OPEN:
every check passes but setup and hold slack, slew, and the lane's IR drop,
which stand in `signoff/pending`. The
top is routed on the partitions' abstracts with no routing violation,
after its global route moved to CUGR, and streamed out to GDS with its
partitions, but misses setup by 178 ps and hold by 173 ps and has had no
whole sign-off run yet (`runs/top_route.rst`). Figures below name the run
that made them. The partitions' flow is that of commit `c9cd839`, and the
RTL has not changed since commit `19f25d8`.

## Targets and results

The following table gives the targets against the measured results.
Partition figures come from the whole sign-off runs of the first routed
pass (`runs/signoff.csv`, `runs/partition_route.rst`). The top's come from
its placement and clock tree on the routed partitions' abstracts
(`runs/top_route.rst`).
Figures that rest on an SRAM's typical view or on an abstract are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, random binary64 | at least 600 values per 1000 cycles | 798 | bench `workload` |
| Setup WNS at SS, lane | 0 at sign-off | -45.9 ps routed, 79 endpoints (digit emitter) | `signoff run`, `runs/partition_route.rst` |
| Setup WNS at SS, packer | 0 at sign-off | -43.4 ps routed, 121 endpoints | `signoff run`, `runs/partition_route.rst` |
| Hold WNS at FF | 0 at sign-off | lane -3.9 ps (table SRAM write data), packer +2.1 ps | `signoff run` |
| Placed WNS at SS, top | no worse than -47 ps (5% of 0.943 ns) | +13.4 ps on the routed partitions' abstracts; -163.5 ps after the clock tree | `runs/top_route.rst` |
| Lane cells | 26,000 (estimate) | 54,582 synthesized, 62,762 routed | `signoff run` |
| Packer cells | 19,000 (estimate) | 28,565 synthesized, 40,382 routed | `runs/partition_route.rst` |
| Top own cells | 9,000 (estimate) | 5,579 synthesized, 7,707 placed | `runs/top_route.rst` |
| Lane outline | 1:2, 52% utilization routed | die 113.40 x 226.80 um, 51.3% routed | `runs/partition_route.rst` |
| Packer outline | 3:1, 48% utilization routed | die 235.44 x 78.48 um, 51.8% routed | `runs/partition_route.rst` |
| Top outline | 3:2 | die 520.56 x 349.92 um (W:H 1.488) | `runs/top_route.rst` |
| Clock insertion, skew | at most 600 ps flat, 100 ps skew; 300 ps in a partition | lane 272 ps and 49 ps, packer 315 ps and 61 ps, at SS routed; top registers up to 807 ps and 336 ps apart, partitions' registers at a mean of 616 ps, on placement parasitics | `runs/partition_route.rst`, `runs/top_route.rst` |
| SLVT share | at most 35% at each level | 18.1% lane, 16.4% packer routed; 6.2% top placed | `runs/partition_route.rst`, `flow/checks/targets.tcl` |
| Spare cells | at least 2% of cell area, 25 um reach | 2.21% lane, 1.99% packer (open) routed; 4.64% top placed; reach at most 24.7 um in the partitions, 23.28 um at the top | `runs/partition_route.rst`, `flow/checks/targets.tcl` |
| IR drop | 0.5% in a partition | lane 0.510% (open), packer 0.263% | `signoff run` |
| Power at TT, workload activity | none | lane 32.5 mW, packer 17.4 mW | `signoff run` |
| DRC, LVS | no class of error beyond a stock block's | 0 violations and LVS pass in both partitions | `signoff run` |
| Slew | at most 320 ps | lane 61 to 66 pins over, packer 76 to 158 (open) | `signoff run` |
| Mutants, top | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | `signoff run --only mutants` |
| Mutants, packer | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | `signoff run` |
| Mutants, lane | 85% of 30, 70% of 20 | 26 of 30, 19 of 20; the top bench alone now also catches 26 of 30 | `signoff run` |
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
  design's own changes C1 to C7 (`doc/`).
- Reference model of the engine in Tcl with its own tests, and the table
  generator (`model/`, `tests/model/`).
- RTL of every level at full size: four lanes, the packer and the top,
  14 SRAMs behind their wrappers, with own models of both SRAMs.
- Top-level testbench, ten runs from the specification, checked against
  the model; the packer's and the lane's own benches run in their
  partitions' sign-off. Coverage runs in CI at every level.
- Constraints by level and mode, which pass `signoff run --early` at every
  level on the placed databases.
- Flow from synthesis to GDS for the partitions: scan swap and stitching,
  clock gates, spare clusters, clock tree with the SRAMs on register
  leaves, global and detailed route on M2 to M6, final views, GDS, and
  abstracts written one corner a session from the routed database.
- Whole sign-off runs of both partitions: bench, coverage, mutants, gate
  simulation, equivalence, structure, crossings, placement, macros, grid,
  routing, power, DRC, LVS, corners, parasitics, clocks, SDC and
  exceptions pass. The project's scan shift simulation passes on both
  final netlists and the four-state simulation on the RTL. `make signoff`
  runs every level and the project's checks.

Open:

- The top's sign-off. It routes with no violation since its global route
  uses CUGR (FastRoute overflowed by 37,041 on the nets over the lanes),
  but its setup (-178 ps) and hold (-173 ps) are unrepaired, its clock tree
  is over the 600 ps limit (695 ps, 345 ps between its registers), and its
  whole sign-off run and flat timing on routed views have not been run
  (`runs/top_route.rst`).
- Setup slack in both partitions (about -45 ps), hold at the lane's table
  SRAM inputs (-3.9 ps), slew at 60 to 160 pins, the lane's IR drop
  (0.510%) and the packer's spare area (1.99%). A scripted ECO stage on the
  routed database was tried and left 1.4 million router violations after an
  incremental reroute (`runs/partition_route.rst`), so it is not part of
  the flow yet.
- RTL changes that these runs call for: the lane's digit emitter path, the
  enables of wide clock gates, and the packer's output pin registers. The
  RTL freeze waits for them.
- A column of values such as 1.0, whose shortest strings drop many digits,
  runs at about 0.21 values a cycle (specification, section 5.4).
- The clock relations still assumed by the bridge are given in the top's
  notes (Marshal-CVT top, section 8).
- Flat timing runs in the functional mode only (Marshal-CVT project
  checks, section 5).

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
