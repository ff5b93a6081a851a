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
clock gates and spare clusters within 5% of the clock period. Clock trees
and routing have started on the partitions. GDS and the whole sign-off run
are the next stage of work.

## Targets and results

The following table gives the targets against the measured results. The
partitions' figures come from the placement runs on outlines of exact
aspect (`runs/outline_aspect.rst`, flow of commit `dc6d4ed`, RTL unchanged
since), and the top's from its placement on their abstracts
(`runs/top_place.rst`, flow of commit `d7b5b4a`). Figures that rest on an
SRAM's typical view or on an abstract are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, random binary64 | at least 600 values per 1000 cycles | 798 | bench `workload` |
| Placed WNS at SS, lane | no worse than -47 ps (5% of 0.943 ns) | -8.2 ps (TNS -26 ps) | `runs/outline_aspect.rst` |
| Placed WNS at SS, packer | no worse than -47 ps | -37.0 ps (TNS -361 ps) | `runs/outline_aspect.rst` |
| Placed WNS at SS, top | no worse than -47 ps | +10.2 ps, on the partitions' abstracts | `runs/top_place.rst` |
| Lane cells | 26,000 (estimate) | 54,835 synthesized, 59,401 placed | `runs/outline_aspect.rst` |
| Packer cells | 19,000 (estimate) | 28,565 synthesized, 32,582 placed | `runs/outline_aspect.rst` |
| Top own cells | 9,000 (estimate) | 5,579 synthesized, 7,704 placed | `runs/top_place.rst` |
| Lane outline | 1:2, 52% utilization routed | die 113.40 x 226.80 um, 49.7% placed (before clock tree and hold repair) | `runs/outline_aspect.rst` |
| Packer outline | 3:1, 48% utilization routed | die 235.44 x 78.48 um, 47.5% placed | `runs/outline_aspect.rst` |
| Top outline | 3:2 | die 520.56 x 349.92 um (W:H 1.488) | `runs/top_place.rst` |
| SLVT share | at most 35% at each level | 11.5% lane, 16.0% packer, 5.1% top | placement runs |
| Spare cells | at least 2% of cell area, 25 um reach | 2.32%, 2.29%, 6.40%; reach at most 24.7 um in the partitions, 25.18 um at the top (open) | placement runs, `flow/checks/targets.tcl` |
| Mutants, top | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | `signoff run --only mutants` |
| Mutants, packer | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | `signoff run --only mutants` |
| Mutants, lane | 85% of 30, 70% of 20 | 26 of 30, 20 of 20 (with the lane bench; 22 of 30 by the top bench alone) | `signoff run --only mutants` |
| Row latency with nothing ahead | at most 128 cycles (interface, section 11) | 115 cycles (binary64 1.0) | bench `latency` |
| Clock insertion, skew | at most 300 ps in a partition, 100 ps skew | largest insertion 308 ps and skew 41.8 ps (lane), 348 ps and 63.9 ps (packer), at SS after global route on the earlier outlines | `runs/lane_route.rst`, `runs/packer_route.rst` |
| IR drop, DRC, LVS, routed timing | see the specification | not yet measured | none |

Cell counts are the plan's estimates. The lane came in at about twice its
estimate at a slice width of 32, so the width stays at 32 and the planned
size is corrected, as the sizing rule of the specification (section 5.3)
requires. The locked limits allow 1.5 times their planned sizes of 52,000,
38,000 and 18,000 cells.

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

- Routing, GDS, partition abstracts from routed databases, the whole
  sign-off run, and the respin ECOs. The clock tree and global route stages
  are written and reach global route on both partitions with no overflow,
  but the packer's insertion is over its 300 ps budget, hold misses remain
  on input pin registers, and detailed routing did not converge in the
  time. `signoff/pending` lists every check that cannot run yet.
- The lane meets the mutant bar only with its own bench, which counts in
  CI but not at a release, where the top bench alone reaches 22 of 30.
- Narrow mode of the lane multiplier is not built. A binary32 takes the four
  passes of a binary64.
- A column of values such as 1.0, whose shortest strings drop many digits,
  runs at about 0.21 values a cycle (specification, section 5.4).
- The clock relations still assumed by the bridge are given in the top's
  notes (Marshal-CVT top, section 8).
- The top's spare reach is 25.18 um at its south-west core corner against
  25 um: the spare script places its sites within 24.3 um, but
  legalization moves each cluster's cells about a micron.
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
