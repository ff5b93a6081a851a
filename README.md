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

![Top level after placement](runs/marshal_top_place.png)

The design is **not signed off**. Every level is placed with scan flops,
clock gates and spare clusters. Clock trees, routing, GDS and the whole
sign-off run are the next stage of work.

## Targets and results

The following table gives the targets against the measured results. The
figures come from commit `ed8e82b` (RTL and flow unchanged since), from the
runs named in the last column.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, random binary64 | at least 600 values per 1000 cycles | 798 | bench `workload` |
| Placed WNS at SS, lane | no worse than -47 ps (5% of 0.943 ns) | -34.5 ps (TNS -1.18 ns) | `runs/lane_place.rst` |
| Placed WNS at SS, packer | no worse than -47 ps | -42.3 ps (TNS -0.37 ns) | `runs/packer_place.rst` |
| Placed WNS at SS, top | no worse than -47 ps | +7.2 ps, on the partitions' abstracts | `runs/top_place.rst` |
| Lane cells | 26,000 (estimate) | 54,835 synthesized, 60,356 placed | `runs/lane_place.rst` |
| Packer cells | 19,000 (estimate) | 28,565 synthesized, 32,382 placed | `runs/packer_place.rst` |
| Top own cells | 9,000 (estimate) | 5,579 synthesized, 7,808 placed | `runs/top_place.rst` |
| Lane utilization, aspect | 52%, 1:2 | 48.6% placed (before clock tree and hold repair), core 112.32 x 222.48 um | `runs/lane_place.rst` |
| Packer utilization, aspect | 48%, 3:1 | 45.1% placed, core 231.12 x 77.76 um | `runs/packer_place.rst` |
| Top aspect | 3:2 | core 529.20 x 354.24 um | `runs/top_place.rst` |
| SLVT share | at most 35% at each level | 12.9% lane, 16.2% packer, 5.2% top | placement runs |
| Spare cells | at least 2% of cell area, 25 um reach | 2.38%, 2.29%, 6.99%; reach at most 23.3 um | placement runs |
| Mutants at the top | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | `signoff run --only mutants` |
| Mutants at the packer | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | `signoff run --only mutants` |
| Mutants at the lane | 85% of 30, 70% of 20 | 22 of 30 (open) | `signoff run --only mutants` |
| Row latency with nothing ahead | at most 128 cycles (interface section 11) | 115 cycles (binary64 1.0) | bench `latency` |
| Insertion, skew, IR drop, DRC, LVS | see the specification | not yet measured | none |

Cell counts are the estimates of the plan. The lane came in at about twice
its estimate at a slice width of 32, so the width stays at 32 and the
planned size is corrected, as the sizing rule of the specification
(section 5.3) requires. The locked limits allow 1.5 times their planned
sizes of 52,000, 38,000 and 18,000 cells.

## Status

Closed:

- Specification, interface, unit notes and the review table with the plan's
  findings R1 to R13, the second reading's S1 to S4 and the review of the
  design's own changes C1 to C7 (`doc/`).
- Reference model of the engine in Tcl with its own tests, and the table
  generator (`model/`, `tests/model/`).
- RTL of every level at full size: four lanes, the packer and the top,
  14 SRAMs behind their wrappers, with own models of both SRAMs.
- Top-level testbench, nine runs from the specification, checked against
  the model; the packer's own bench runs in the packer's sign-off.
- Constraints by level and mode, which pass `signoff run --early` at every
  level on the placed databases.
- Flow through detailed placement at every level, with scan swap and
  stitching, clock gates, spare clusters, and timing within 5% of the
  period.

Open:

- Clock trees, routing, GDS, partition abstracts from routed databases, the
  whole sign-off run, and the respin ECOs. `signoff/pending` lists every
  check that cannot run yet.
- The lane-level mutant bar: 22 of 30 caught against 26. The survivors need
  sharper tests at the lane's ports.
- Narrow mode of the lane multiplier is not built. A binary32 takes the four
  passes of a binary64.
- A column of values such as 1.0, whose shortest strings drop many digits,
  runs at about 0.21 values a cycle (specification, section 5.4).
- The clock relations still assumed by the bridge are given in the top's
  notes (Marshal-CVT top, section 8).
- RTL freeze has not been declared.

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

- `make place-all` synthesizes and places every level, the partitions first,
  then their abstracts and the top.
- `make check-fourstate`, `make check-targets-LEVEL` and
  `make check-scan-LEVEL` run the project's own checks of what `signoff`
  does not measure.
- `tclsh tests/model/run.tcl` runs the model's tests.

## Test command

`make ci` runs what continuous integration runs: the model tests, the
sign-off command's lock, design, bench and mutant checks at every level,
the flow through global placement of the lane with its stop checks, the
floorplan check and its test on broken databases, and `signoff run --early`
at every level. It ends with a line giving the number of checks passed and
failed.
