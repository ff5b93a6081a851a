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

The fourteenth pass (`runs/fourteenth_pass.rst`) ran `make -j4 signoff`
once, from an empty build folder in a clean clone, with no restart, at
commit `2a9d710` (the flow's inputs are those of `0e4a8ff`), in 4 h 8
min. Every level of both revisions ends in **SIGNOFF PASS**, each with
its figures compared with `runs/signoff.csv`: the lane, the packer and
the top (28, 28 and 29 checks) and revision A1's lane and top (29 and 30
checks). Flat timing through every level passes in both modes at both
corners (setup +7.4 ps at SS, hold +5.1 ps at FF), A1's GDS is identical
to A0's through M1 at every level, and the hand-off views of both
revisions are written. Every database of this run is byte for byte the
thirteenth pass's (`runs/thirteenth_pass.rst`), and its GDS differ only
in their header dates, so the flow repeats from the synthesis to the
final views.
One target of the specification is missed: the packer's routed
utilization, 50.7% against 48% within a point (`signoff/pending`), which
is the one failed item of the run. Release 1.0 is not named.

The tenth and eleventh passes (commits `a5de80d` and `0950811`) were
signed off at every level in both revisions on an older flow, whose
tree stage did not repeat from run to run. Figures below name the run
that made them.

## Targets and results

The following table gives the targets against the measured results.
Figures come from the fourteenth pass (`runs/fourteenth_pass.rst`,
`runs/signoff.csv`): one `make -j4 signoff` in a clean clone at commit
`2a9d710`, every level built from an empty build folder, unless the row
names another run. The thirteenth pass (`runs/thirteenth_pass.rst`)
made the same databases and figures.
Figures that rest on an SRAM's typical view or on an abstract are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, random binary64 | at least 600 values per 1000 cycles | 798 | bench `workload` |
| Setup WNS at SS, lane | 0 at sign-off | +5.3 ps, every output included | `signoff run` |
| Setup WNS at SS, packer | 0 at sign-off | +3.8 ps (+4.8 ps in the flow) | `signoff run` |
| Hold WNS at FF | 0 at sign-off | lane +5.9 ps, packer +3.3 ps, top +7.4 ps | `signoff run` |
| Setup WNS at SS, top | 0 at sign-off; placed no worse than -47 ps | +32.5 ps; +11.8 ps placed, +4.7 ps after global route (flow's estimates) | `signoff run`, flow's stage reports |
| Lane cells | 26,000 (estimate) | 56,724 synthesized, 63,528 routed | `signoff run` |
| Packer cells | 19,000 (estimate) | 29,716 synthesized, 37,736 routed | `signoff run` |
| Top own cells | 9,000 (estimate) | 5,561 synthesized, 9,427 after the clock tree, 9,626 routed | `signoff run`, flow's final report |
| Lane outline | 1:2, 52% utilization routed | die 113.40 x 226.80 um as frozen, 52.2% routed | flow's final report |
| Packer outline | 3:1, 48% utilization routed | die 235.44 x 78.48 um, 50.7% routed (open; 50.3% in the ninth to twelfth passes, 50.4% in the eighth, 50.9% in the sixth) | `flow/checks/floorplan_check.tcl` |
| Top outline | 3:2 | die 520.56 x 349.92 um (W:H 1.488) | `flow/checks/floorplan_check.tcl` |
| Clock insertion, skew | at most 600 ps flat, 100 ps skew; 300 ps in a partition | flat through all levels 397.7 to 480.1 ps at SS, 82.4 ps apart, 267.3 to 326.8 ps and 59.5 ps at FF, the same in shift mode | `make check-flat-slow`, `-fast`, `-shift-slow`, `-shift-fast` |
| Flat setup and hold | 0 | setup +7.4 ps at SS (inside `u_lane0`; the table paths into `u_lane3` +52.5 ps), hold +20.5 ps at SS and +5.1 ps at FF (at a reorder SRAM data input inside the packer), in both modes | `make check-flat-*` |
| SLVT share | at most 35% at each level | 10.9% lane, 20.7% packer, 10.4% top routed | `make check-targets-LEVEL CHECK_STAGE=6_final` |
| Spare cells | at least 2% of cell area, 25 um reach | 2.15% lane, 2.43% packer, 3.05% top; reach 24.72 um in the lane, 23.36 um in the packer and 23.28 um at the top | `make check-targets-LEVEL CHECK_STAGE=6_final` |
| IR drop | 0.5% in a partition, 1.5% at the top | lane 0.17%, packer 0.38%, top 0.97% | `signoff run` |
| DRC, LVS | no class of error beyond a stock block's | DRC and LVS pass at every level | `signoff run` |
| Slew | at most 320 ps | every level passes (clock slew at TT 50.3, 43.1 and 36.6 ps against 60 ps) | `signoff run` |
| Mutants, top | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 on the new reservation; both survivors of control logic proved to change no port (`doc/verification.rst`, section 10) | `signoff run`, `make prove-mutants` |
| Mutants, packer | 85% of 30, 70% of 20 | 29 of 30, 20 of 20; the survivor proved to change no port | `signoff run`, `make prove-mutants` |
| Mutants, lane | 85% of 30, 70% of 20 | 28 of 30, 19 of 20; two survivors proved to change no port, the third open, its emitter part proved under an exponent assumption | `signoff run`, `make prove-mutants` |
| Coverage | 90% lines and branches | 100% in both partitions, 99.8% and 99.9% at the top | `signoff run --only coverage` |
| Row latency with nothing ahead | at most 128 cycles (interface, section 11) | 115 cycles (binary64 1.0) | bench `latency` |
| Revision A1, lane | rescale ties to even, at most 25 gates on `round_increment`, spares only, M1 identical to A0's | 1 spare `AO21` (`spare_18_54`, 0.6 um from its place), no cell added, moved, removed or resized, 8 nets wired, 6 of them routed again; setup +5.3 ps at SS, hold +5.9 ps at FF; SIGNOFF PASS, 29 checks; M1 and every layer below identical | `signoff run signoff/marshal_lane_a1.toml`, `make check-m1-marshal_lane` |
| Revision A1, top | `STATUS` bit 4 sticky fallback flag, at most 10 gates and one spare flop already on a clock leaf and a chain, M1 identical | 10 spare gates and `spare_57_6`, window route with no marker on a new route (nine rounds in the thirteenth pass); setup +32.5 ps at SS, hold +7.4 ps at FF, 155.1 mW; SIGNOFF PASS, 30 checks, record compared; M1 and every layer below identical to A0's | `signoff run signoff/marshal_top_a1.toml`, `make check-m1-marshal_top` |
| Revision A1, packer | unchanged | A0's database and GDS (M1 comparison passes on the same file) | `make check-m1-marshal_packer` |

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
- Top-level testbench, twelve runs from the specification, checked against
  the model; the packer's and the lane's own benches run in their
  partitions' sign-off. The top and lane benches also run in revision A1
  (`make bench-a1`, on the patched copy of the RTL). Coverage runs in CI at every level.
- Constraints by level and mode, which pass `signoff run --early` at every
  level on the placed databases.
- Flow from synthesis to GDS at every level: scan swap and stitching,
  clock gates, spare clusters, clock trees with the SRAMs on register
  leaves, the top's tree by region with its partitions balanced to it,
  global and detailed route on M2 to M6 (M7 at the top), final views,
  GDS with the partitions' layouts in the top's, and abstracts written
  one corner a session from the routed partitions.
- Fourth pass of every level to GDS (`runs/fourth_pass.rst`): the lane's
  prefix increment, proven equivalent to the frozen rounding
  (`tests/equiv/lane_prefix.sh`, in CI) and reviewed (design review, P1
  to P9); the packer's pin registers and scan chains ordered by clock
  leaf (hold buffers after the tree from 5,513 to 1,727); the top's clock
  trunk through a blocked window in the channel under the port, with a
  tree under each region root (there was none before, CTS-0105) and each
  partition balanced on its own (design review, K1 to K7); the top's
  global route with FastRoute, no overflow and the repair after it. The
  lane's targets, floorplan and scan shift checks pass on its final
  database, and the top's targets and floorplan checks on its own.
  `make signoff` runs every level and the project's checks, and revision
  A1 after A0.
- Fifth pass of every level to GDS (`runs/fifth_pass.rst`): the
  partitions' leaf balance and early launch registers after the tree (the
  lane's emitter path no longer fails), distant leaf groups at the top
  (its clock slew passes), each partition's mean clock arrival written
  with its views and used by the top's partition balance, resistance-aware
  global route of the top's critical nets (setup at global route -82.0 to
  -16.7 ps), the lane's M5 straps at 2.7 um (static drop 0.52% to 0.17%);
  reviewed independently (design review, L1 to L8).
- ECO stage on the routed database (`flow/common/eco.tcl`), which repairs
  slew and capacitance (in the partitions) and hold, and routes every
  signal net again on its kept guides.
- Sixth pass of every level to GDS (`runs/sixth_pass.rst`): band
  repeater windows at the top with a repeater on each net across the lane
  band, port registers from the ports' cones and a clock slew limit in the
  partitions' launch step (the packer's port skew and clock slew pass),
  scan chains that neither start nor end on a moved register, a threshold
  voltage swap on the routed wires of every level (`5_4_vt`), the packer's
  ECO stage, the lane's ECO stage without its electrical repair, and at
  the top the partitions' delay stages set again on the extracted wires
  (flat skew from 168.3 to 100.6 ps at SS); reviewed independently
  (design review, M1 to M8). The lane, the packer and the lane's revision
  A1 are signed off.
- Seventh pass of the top to GDS (`runs/seventh_pass.rst`): the
  distributor's next `reserve_tag` selected from four sums of flops
  (proven equal to the frozen adder by `tests/equiv/top_reserve.sh`, in
  CI), band repeaters again after the repairs at global route, spare
  clusters in the band windows and none level with the lanes, and clock
  gate copies from 16 registers; reviewed independently (design review,
  N1 to N6). The top is signed off, with its DRC and levels check, and
  its targets, floorplan, scan shift and four-state checks pass.
- Eighth pass of every level to GDS from an empty build folder
  (`runs/eighth_pass.rst`): the lane and its revision A1 repeat their
  figures and are signed off; the packer without its launch step (its
  own skew at SS from 100.6 to 58 ps) and the ECO stage's buffers sized by
  their loads; the top on the new packer. Flat timing passes in both
  modes at both corners, its skew at SS included.
- Ninth pass of the packer from its clock tree and of the top
  (`runs/ninth_pass.rst`): the packer's leaf balance window from 25 to
  15 ps (its own skew at SS 57.6 to 46.9 ps, routed setup -28.2 to
  -17.0 ps, after the ECO stage +2.6 ps). The lane, the packer and the
  top are signed off (**SIGNOFF PASS**, 29, 28 and 30 checks passed),
  the top's levels check included; flat timing passes in both modes at
  both corners; the targets, scan shift and four-state checks pass at
  every level, and the floorplan check at the lane and the top.
- Tenth pass, every level from an empty build folder on a new machine
  (`runs/tenth_pass.rst`): each level repeats its earlier figures stage
  for stage, and the lane, the packer and the top are signed off
  (**SIGNOFF PASS**, 28, 28 and 29 checks passed with `--record`). The
  targets, scan shift and four-state checks pass at every level, the
  floorplan check at the lane and the top, and flat timing in both modes
  at both corners.
- Revision A1 of the lane (**SIGNOFF PASS**, 29 checks, frozen table and
  equivalence to the patched RTL included) and of the top (eleventh pass,
  `runs/eleventh_pass.rst`: **SIGNOFF PASS**, 30 checks, routing and DRC
  included, once each kept via's minimum-area patch on M2 was drawn away
  from a facing one), and M1 comparison of both
  revisions at every level (`make check-m1-LEVEL`, which
  `make test-m1-compare` sees fail on a copy with one M1 shape moved).
- Twelfth pass, every level from a clean clone with one `make -j4
  signoff` (`runs/twelfth_pass.rst`): the tree stage without its
  mirroring step, whose packer database came out the same in three runs,
  and the top's setup margins after global route and on the routed wires
  (30 ps), which took the table data path to `u_lane3` from -7.8 to
  +17.9 ps in flat timing at SS. The lane, the packer, the top (29 checks,
  on the recorded figures) and the A1 lane are signed off, and flat
  timing at SS passes in both modes.
- Thirteenth pass, every level from an empty build folder on a new
  machine (`runs/thirteenth_pass.rst`): the final threshold voltage stage
  repairs hold as well where a level asks for it, and at the packer's
  SRAM inputs flat hold at FF went from -1.7 to +5.1 ps; the packer's
  tree stage gave the same database as in the twelfth pass's three runs,
  and the lane repeated its figures. The lane, the packer and the top are
  signed off (28, 28 and 29 checks), and flat timing passes in both
  modes at both corners. The A1 lane is signed off (29 checks), and the
  A1 top routes with 10 spare gates and 1 spare flop once a new via on a
  kept one is left out, and is signed off (29 checks, setup +32.5 ps at
  SS, hold +7.4 ps at FF), in a run that recorded its figures.
- Fourteenth pass, the whole flow at one commit (`runs/fourteenth_pass.rst`):
  one `make -j4 signoff` from an empty build folder, with no restart, in
  4 h 8 min. Every level of both revisions ends in SIGNOFF PASS with its
  figures compared with the record (28, 28, 29, 29 and 30 checks), and
  every database is byte for byte the thirteenth pass's.
- The documents give the cause of the block's rate on random binary64:
  a lane that is never held takes a value about every 4.0 cycles, and
  the packer holds each lane in about 20% of the workload's cycles
  (`make rate-runs`, `doc/verification.rst`, section 12).
- The floorplan check judges utilization on CI's placed lane, with the
  growth to the routed lane measured in the thirteenth pass, and its test
  sees the item fail on a copy with cells added (Marshal-CVT constraints,
  section 9).
- Hand-off views of both revisions (`make handoff`, 54 views with their
  manifest, fourteenth pass's databases) and the integration notes
  (`doc/integration.rst`).
- `make signoff` as a graph of sign-off runs and checks
  (`flow/signoff.mk`), each item started as soon as its databases exist.
- RTL freeze (section RTL freeze).

Open:

- The packer's routed utilization, 50.7% against 48% within a point
  (50.3% in the ninth to twelfth passes, 50.4% in the eighth and 50.9% in
  the sixth, each with a different change to the tree stage). The placed
  packer is at 47.7%; the clock tree, its balance and the repairs add the
  rest. The thirteenth pass's ECO hold repair to 14 ps added 1,050
  buffers (0.4 point) and did not keep that margin at the SRAM inputs,
  which the hold swap on the final wires then gave. The floorplan check
  fails on it at the packer, and `signoff/pending` lists it.
- Release 1.0 is not named; naming it is deferred. The fourteenth pass
  is a run from which it could be named: every level of both revisions
  signed off at commit `2a9d710`, with the packer's utilization as the
  one listed miss.
- A column of values such as 1.0, whose shortest strings drop many digits,
  runs at about 0.21 values a cycle (specification, section 5.4).
- The clock relations still assumed by the bridge are given in the top's
  notes (Marshal-CVT top, section 8).

## RTL freeze

The RTL is frozen at commit `19f25d8`. Every layout, abstract and
sign-off figure of the second routed pass is of that RTL. A later change
needs a reason from a report, a review or a failing test, and is listed
here with it.

| Change | Commit | Reason |
|---|---|---|
| Narrow mode of the lane multiplier: a binary32 splits the array into two operand halves and takes 3 passes instead of 4 at a slice width of 32 | `9e4cf9e` | the requirements ask for one wide multiplier serving one wide operand or several narrow ones, and the frozen RTL had wide mode only (design review, C8) |
| Prefix increment in the lane's binary rounding (`lane_ones_prefix`): the carries of the round increment come from a parallel all-ones prefix of the kept bits, and the exponent field and overflow for each carry are formed before it arrives | `08560b6` | the third pass's lane missed setup by 21.8 ps at SS over 63 endpoints on the ripple carry of 20 gates from the parse rounding's kept bits (`runs/narrow_pass.rst`); the new module is proven equivalent to the frozen one by `tests/equiv/lane_prefix.sh` |
| Tag reservation of the distributor: the next `reserve_tag` is one of four sums formed from flops, selected by the transfer, `col_type` and `col_count`, in place of an adder after them | `2ffecbd` | the sixth pass's routed top missed setup at SS by 68.9 ps from `col_type[1]` into `u_distributor.reserve_tag[5..7]_reg`, an input cone of 527 ps of logic against the 535 ps left inside the top (`runs/sixth_pass.rst`, section 5); proven equivalent to the frozen adder by `tests/equiv/top_reserve.sh`, reviewed as N1 to N6 (`doc/design_review.rst`) |

The second routed pass (`runs/partition_route.rst`, `runs/top_route.rst`)
is of the frozen RTL; the third pass (`runs/narrow_pass.rst`) is of the
narrow-mode RTL, and the fourth pass (`runs/fourth_pass.rst`) and every
figure in the table of targets of the RTL with the prefix increment as
well. On the latter the benches and mutant runs of every level pass in
the sign-off's source groups (a rehearsal of CI on commit `44976d2`).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, unit notes, constraints, implementation, cell count, integration notes, verification, design review |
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
- `make handoff` writes the hand-off views of revisions A0 and A1 under
  `build/handoff` (GDS, abstract LEF, Liberty at SS, TT and FF, netlist,
  SPEF and SDC by mode of every level) with a checksum manifest, from the
  routed databases under `build` and `build/a1`; it stops if a revision's
  databases are missing, and `make handoff-A0` leaves A1 out
  (`doc/integration.rst`, section 9).
- `make cell-count` synthesizes each level with its hierarchy kept and
  writes the cell count by unit (`doc/cell_count.rst`).
- `make -j4 signoff` builds every level of both revisions from its
  sources to GDS, runs `signoff run` at every level and the project's own
  checks as items of `flow/signoff.mk`, writes the hand-off views, and
  tallies the results (`flow/signoff.sh`, which counts a missing result
  as failed); from a clean clone it took 4 h 8 min at 4 jobs, both
  revisions included (fourteenth pass; 4 h 10 min in the twelfth, whose
  A1 top did not route, and 5 h 3 min in the eleventh, on a machine
  shared with other runs). `SIGNOFF_ARGS=--record` records
  each run's figures in `runs/signoff.csv`.
- `make check-fourstate`, `make check-targets-LEVEL`,
  `make check-scan-LEVEL` and `make check-flat-slow` (or `-fast`,
  `-shift-slow`, `-shift-fast`, and `FLAT_LEVEL=LEVEL` for one
  partition) run the project's own checks of what `signoff` does not
  measure.
- `make a1-rtl` applies the revision A1 patches of `eco/` to a copy of
  `rtl/` under `build/a1/rtl`, and `make a1-gates` counts the cells that
  each patch adds against the respin's budgets (`doc/checks.rst`,
  section 6).
- `make a1-all` makes revision A1 of the lane and the top by ECO on the
  routed A0 databases under `build/a1`, `make check-m1-LEVEL` compares the
  two revisions' GDS through M1, and `make test-m1-compare` sees that
  comparison fail on a copy with one M1 shape moved
  (`doc/implementation.rst`, section 13).
- `python3 flow/signoff_record.py build LEVEL...` writes the main figures
  of each level's sign-off report into `runs/signoff.csv`, which the
  sign-off's record check compares the next run against.
- `tclsh tests/model/run.tcl` runs the model's tests.
- `make prove-mutants` runs the equivalence proofs of mutants that no bench
  can catch, with a caught mutant refuted by each proof setup, in about an
  hour and a quarter (`doc/verification.rst`, section 10.1).
- `make rate-runs` measures a lane's rate when it is never held (4.03
  cycles a random binary64) and the share of the top bench's workload in
  which the packer holds each lane (20%), in about two minutes
  (`doc/verification.rst`, section 12).

## Test command

`make ci` runs what continuous integration runs: the model tests, the
sign-off command's lock, design, bench, mutant and coverage checks at
every level, the short set of mutant equivalence proofs,
the flow through global placement of the lane with its stop checks, the
floorplan check and its test on broken databases, and `signoff run --early`
at every level. It ends with a line giving the number of checks passed and
failed.
