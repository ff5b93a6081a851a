.. ---------------------------------------------------------------------------
.. thirteenth_pass.rst : thirteenth pass, every level on a new machine
.. ---------------------------------------------------------------------------

==========================================================================
Run record: thirteenth pass, every level on a new machine
==========================================================================

The thirteenth pass builds every level from an empty build folder on a
new machine, in a clean clone under ``/var/cache``, with ``make -j4
signoff``. It repairs the packer's hold at the data inputs of its reorder
SRAMs, where the twelfth pass's flat timing missed hold at FF by 1.7 ps,
and the A1 top's window route, which the twelfth pass could not finish.

1. How the run was made
=======================

The clone was made at commit ``8da46b3`` and ``make -j4 signoff`` started
at 10:41 UTC. At 12:45, with the partitions routed and the packer's final
database written, the run was stopped, the clone was brought to commit
``32ca0cc`` (the hold swap of section 3 and the document corrections of
``bc2d5af``, whose only source change is a comment in
``rtl/top/top_reset.v``), and ``make -j4 signoff`` was started again at
12:46. It remade the final threshold voltage stage and the later stages
of both partitions and every stage of the top, and ended at 15:02 with 21
items passed and 4 failed (``signoff_marshal_top_a1``,
``m1_compare_marshal_top`` and ``handoff`` without an A1 top, and
``floorplan_marshal_packer`` on the listed utilization). The A1 top's fix
(section 4, commit ``04faff3``) was then pulled into the clone, and make
remade the A1 lane, the A1 top and the items that depend on them.

No other file of the clone was changed during the run.

2. The stages repeat
====================

The packer's ``4_cts.odb`` has the MD5 sum
``c21503c6b50a7e2406403437e690a958``, the same as in the three runs of the
twelfth pass, and the lane's ``3_3_place.odb`` is byte for byte the
twelfth pass's. The lane, whose stages did not change, ends with the same
figures as in the twelfth pass (63,528 cells, 8,369.0 um2, setup +5.3 ps
at SS, hold +5.9 ps at FF), and its sign-off figures in
``runs/signoff.csv`` did not change.

3. Hold at the packer's SRAM inputs
===================================

The ECO stage repairs hold on the routed database with estimated wires
for its new buffers, and then routes every signal wire again. In the
ninth to twelfth passes it repaired to 8 ps and ended at +2.3 to +3.3 ps
at FF. This pass first raised the packer's ECO hold margin to 14 ps
(``ECO_HOLD_MARGIN``, commit ``8da46b3``) and reported the stage after
the repair. The repair could not reach 14 ps everywhere: it stopped at
+5.4 ps on an input port path, with 1,050 hold buffers (+0.9% area), and
the routed wires then left +2.8 ps at an SRAM data input:

::

    Startpoint: gen_lane[2].u_assembly.bytes_head[58]_reg
    Endpoint: u_store.u_even.u_macro (wd_in[66])
     170.4  170.4   clock network delay (propagated)
      31.7  202.1 v bytes_head[58]_reg/QN (SDFHx1_ASAP7_75t_L)
      15.0  217.1 v _47636_/Y (OA222x2_ASAP7_75t_SL)
       3.2  220.3 ^ _47637_/Y (OAI21x1_ASAP7_75t_SL)
       8.4  228.7 ^ hold8610/Y (BUFx2_ASAP7_75t_SL)
      14.1  242.8 ^ place4494/Y (BUFx5_ASAP7_75t_SL)
      30.2  273.1 ^ hold8611/Y (BUFx2_ASAP7_75t_SL)
       9.6  282.7 ^ u_store.u_even.u_macro/wd_in[66]
     221.8  221.8   clock network delay (propagated)
      50.0  279.8   library hold time
             2.8   slack (MET)

The path holds five SLVT cells. The final threshold voltage stage
(``flow/common/vt_final.tcl``) now also repairs hold on the final wires,
where a level sets ``VT_HOLD_MARGIN``: each SLVT cell on a path under the
margin takes its LVT twin, which keeps outline, pins and metal, and a
swap that brings the setup slack through the cell below the setup margin
is taken back. The packer takes it at 8 ps (commit ``32ca0cc``). On the
packer's routed database it moved 5 cells to LVT, with none taken back.
The five worst hold paths of the final packer are input port paths to
its pin registers (+5.0 to +7.6 ps at FF). In flat timing the worst hold
path at FF is again at an SRAM data input
(``u_packer/gen_lane[1].u_assembly.bytes_middle[5]_reg`` to
``u_packer/u_store.u_odd.u_macro``), now with +5.1 ps.

=====================  ============  ============  ============
Packer at FF           Twelfth pass  After ECO     Final
=====================  ============  ============  ============
Flow hold              +2.3 ps       +2.8 ps       +5.0 ps
Sign-off hold          +2.3 ps       n/a           +3.3 ps
Flat hold (top)        -1.7 ps       n/a           +5.1 ps
Setup at SS (flow)     +5.2 ps       -0.4 ps       +4.8 ps
Cell area              5,438.3 um2   5,506.0 um2   5,506.0 um2
=====================  ============  ============  ============

The 14 ps margin of the ECO stage cost 0.4 point of the packer's routed
utilization (50.7% against 50.3%), which already missed its target, and
did not give the margin at the SRAM inputs. It stays in this build, whose
figures these are.

4. The A1 top's window route
============================

The A1 top's window route ended its ten rounds with one marker on a new
route, a Cut Short on V1 of ``net2565`` at (92.088, 70.578) um, in every
round from the seventh. The router had put its own ``VIA12`` on the kept
A0 via of the same pin, at the same place, so the joined wiring held two
cuts there. Blocking the site did not move it, since the router takes
that pin access point through the kept wiring, which stands on a net of
its own during the route. The twelfth pass's marker on ``_0105_`` was of
the same kind, with the two cuts 9 nm apart.

``a1_final.tcl`` now leaves out a new via whose cut overlaps a kept
via's cut on the same net, since the new wire lands on the kept via's
enclosure there (commit ``04faff3``). Run on the last round's routes of
this pass, it left out that one via and found no marker on the new
routes.

With the fix the A1 lane and the A1 top were made again in the clone
(``make -j2 build/a1/marshal_top/6_final.gds``, 14:54 to 15:48). The A1
lane left out no via and routed as before (15 markers in its window, none
on a new route). The A1 top's patch took 10 spare gates and 1 spare flop
against its budget of 10 and 1, and its window route ended in the ninth
round with no marker on a new route, leaving out one new via on a kept
one:

::

    [INFO FLW-0145] A1: 10 gates and 1 flops of spares used, against 10 and 1.
    [INFO FLW-0170] A1: 1 new vias on the cut of a kept via left out.
    [INFO FLW-0153] A1: 29 rule markers in the window, 0 of them on the new routes.

Its flow figures at the final stage are those of A0 (setup +32.5 ps at
SS, hold +6.6 ps at FF).

5. Results
==========

Stage times: the packer's routed database at 11:41 (detailed route 46
min, ECO stage 54 min), the lane's at 11:55 (44 and 47 min), the top's
at 13:59 (detailed route 18 min, ECO stage 16 min).

====================  ============  ============  ============
Figure                Lane          Packer        Top
====================  ============  ============  ============
Routed cells          63,528        37,736        9,626
Cell area             8,369.0 um2   5,506.0 um2   1,419.3 um2
Utilization           52.2%         50.7%         68.9%
SLVT share            10.89%        20.67%        10.37%
Spare area            2.154%        2.426%        3.050%
Spare reach           24.72 um      23.36 um      23.28 um
Flow setup at SS      +5.3 ps       +4.8 ps       +32.5 ps
Flow hold at FF       +5.9 ps       +5.0 ps       +6.6 ps
Sign-off setup        +5.3 ps       +3.8 ps       +32.5 ps
Sign-off hold         +5.9 ps       +3.3 ps       +7.4 ps
IR drop               0.17%         0.38%         0.97%
Clock slew at TT      50.3 ps       43.1 ps       36.6 ps
====================  ============  ============  ============

Sign-off runs of the make (``flow/signoff.mk``):

- ``marshal_lane``: SIGNOFF PASS, 28 checks.
- ``marshal_packer``: SIGNOFF PASS, 28 checks.
- ``marshal_top``: SIGNOFF PASS, 29 checks, record included.
- ``marshal_lane_a1``: SIGNOFF PASS, 29 checks, on the A1 lane made at
  ``32ca0cc``, and again on the A1 lane made at ``04faff3``, with the
  same figures.
- ``marshal_top_a1``: SIGNOFF PASS, 29 checks, in a second run made in
  the make's order after the A1 lane's, with ``--record`` (section 7):
  setup +32.5 ps at SS, hold +7.4 ps at FF, 155.1 mW. Since the run wrote
  its figures to ``runs/signoff.csv``, its record check compared nothing.

``runs/signoff.csv`` holds this pass's figures of the lane, the packer
and the top (``flow/signoff_record.py``) and of the A1 top (the sign-off
command's ``--record``); the lane's are unchanged. The A1 lane's rows are
an earlier pass's, and this pass's A1 lane run matched them (record
passed).

In the clone the sign-off runs found no folder of locked limits beside
the project, so their lock check was not applicable. The locked limits
themselves are read from ``signoff/`` as in every run.

Flat timing through every level (``make check-flat-*``), all four pass:

- SS, functional: setup +7.4 ps, hold +20.5 ps; core clock insertion
  397.7 to 480.1 ps, skew 82.4 ps.
- FF, functional: hold +5.1 ps, setup +174.0 ps; insertion 267.3 to
  326.8 ps, skew 59.5 ps.
- Shift mode: setup +453.1 ps at SS and +701.1 ps at FF, hold as in
  the functional mode.

Project checks: targets, floorplan of the lane and the top, scan shift
at every level, four-state, A1 gate budgets, M1 comparison of the lane
and the packer and its own failure test pass. The packer's floorplan
check fails on the listed utilization (50.7% against 48% within a
point). Once the A1 top was made, the make's items for
the M1 comparison of the top (M1 COMPARE PASS, every layer through M1
identical to A0's) and the hand-off views of both revisions (54 views in
the manifest) passed.

The routed and placed pictures ``runs/LEVEL_route.png`` and
``runs/LEVEL_place.png`` are of this build, made by the commands of the
Makefile's picture rules on its databases.

6. Utilization in CI
====================

The floorplan check now judges utilization on CI's placed lane
(Marshal-CVT constraints, section 9). The growth comes from this pass:
CI's placement of the lane (``make ci-place``, 4 threads) has 7,814.4 um2
of standard cells and 49.56% utilization, and the routed lane 8,451.4
um2 and 52.19%, a growth of 1.082. The packer, placed the same way, has
46.67% and routes at 50.66%, a growth of 1.140. The check's test adds
buffers worth 2% of the core area to the placed lane and sees the item
fail (51.56% placed, 54.37% with growth):

::

    PASS added_cells: utilization PASS on the original, FAIL on the broken copy
    7 passed, 0 failed

7. Not run or open
==================

- The A1 top's sign-off run of the make follows the A1 lane's
  (``flow/signoff.mk``), and the two take about 95 min together. It was
  therefore started by hand beside the A1 lane's, with the make's command
  and 8 jobs, in a folder of its own (``signoff run
  signoff/marshal_top_a1.toml --out ... -j 8``). It ended in SIGNOFF FAIL.
  26 groups passed, DRC, LVS, routing, frozen, equivalence and slack
  among them. Power, IR and levels could not read the A1 lane's report,
  because the A1 lane's run, started a minute earlier, had emptied its
  folder (the reason for the make's order). The record check compared
  against the eleventh pass's A1 top figures in ``runs/signoff.csv``
  (setup +6.2 ps against +32.5 ps now) and found power unmeasured:

  ::

      ERROR power        0 of 1 items passed, 383 s
              error run: macro.report: there is no file build/signoff/marshal_lane_a1/report.json
      PASS  drc          3 of 3 items passed, 2065 s
      FAIL  record       15 of 17 items passed, 0 s
              fail setup_slack_ns: 0.032463, recorded as 0.006236 (within 0.0189)
      SIGNOFF FAIL marshal_top_a1 (not signed off): 26 passed; failed: power, ir, levels, record

  The run was then made again in the make's order, once the A1 lane's
  run had ended, with the make's command and ``--record``
  (``make build/signoff/signoff_marshal_top_a1.result
  SIGNOFF_ARGS=--record``, 4 jobs, 51 min, DRC the longest at 3,058 s).
  Every group passed, and the verdict was SIGNOFF PASS, 29 checks
  (``runs/signoff_marshal_top_a1.txt``). The make was told to take the
  packer's sign-off result as it stood (``-o``), since its only newer
  input was the pending list's wording of the packer's row. The
  fourteenth pass compares the A1 top with these recorded figures
  (``runs/fourteenth_pass.rst``).
- A CI rehearsal of ``.ci/run`` on a clean clone of ``080a1b2`` with an
  empty ``HOME``, run beside this pass's flow on a loaded machine, gave
  17 passed and 1 failed: the short mutant proof ``lane_4`` was undecided
  at its 300 s limit (PDR at frame 9). Run again alone in the same clone
  once the flow had finished (``make prove-mutants-short``), every short
  proof passed, ``lane_4`` in 89 s. A second rehearsal on a clean clone
  of ``a26fcbd``, beside the A1 sign-off runs, gave 18 passed and 0
  failed. CI's proofs come close to their limit only on a loaded
  machine.
- The packer's routed utilization, 50.7% against 48% within a point,
  stays in ``signoff/pending``.
- A second run of the whole flow at one commit, to show that every
  stage after the tree repeats, was not made in this pass; the fourteenth
  pass made it (``runs/fourteenth_pass.rst``).
