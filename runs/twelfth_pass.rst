.. ---------------------------------------------------------------------------
.. twelfth_pass.rst : twelfth pass, every level from a clean clone
.. ---------------------------------------------------------------------------

==========================================================================
Run record: twelfth pass, every level from a clean clone
==========================================================================

The twelfth pass changes the flow in three ways (commit ``1f487fa``) and
then runs ``make -j4 signoff`` once in a clean clone of that commit under
``/var/cache``, with an empty build folder, from 22:03 to 02:13 UTC
(4 h 10 min). No other file of the clone was changed during the run.

1. Changes to the flow
======================

- The tree stage no longer mirrors cells after its hold repair
  (``optimize_mirroring`` left out of ``flow/common/cts.tcl``). In the
  eleventh pass it gave a different packer database in each of three
  runs on the same placed database (``runs/eleventh_pass.rst``,
  section 5).
- The packer's stages run on 8 threads and the lane's on 6 (6 and 8
  before), so that the packer, whose routing takes longest, gets the
  larger share while both partitions build side by side.
- The top repairs setup after global route to a margin of 30 ps
  (``GRT_SETUP_MARGIN``, 5 ps elsewhere) and gives SLVT twins to cells on
  paths within 30 ps of a setup miss on the routed wires
  (``ECO_SETUP_MARGIN``), since flat timing read the table data path
  from ``tbl_data[24]_reg`` to ``u_lane3`` 27 ps worse than the top did
  on the lanes' views (+19.7 ps in the flow, -7.8 ps flat at SS, in the
  eleventh pass's clean run).

2. The tree stage repeats
=========================

The packer's tree stage ran three times on the same ``3_3_place``
database at 8 threads: twice in scratch folders and once in the clean
run. All three ``4_cts.odb`` files have the MD5 sum
``c21503c6b50a7e2406403437e690a958``. The ``3_3_place`` databases of the
lane and the packer in the clean run are byte for byte those of the
tenth pass (their stages did not change). A second run of the whole
flow, to show that every later stage repeats too, was not made in this
pass.

3. Results
==========

Stage times of the clean run: the packer's routed database at 23:54
(detailed route 47 min, ECO stage 46 min), the lane's at 00:02 (39 and
42 min), the top's at 01:04 (detailed route 19 min).

====================  ============  ============  ============
Figure                Lane          Packer        Top
====================  ============  ============  ============
Routed cells          63,528        36,808        9,610
Cell area             8,369.0 um2   5,438.3 um2   1,423.9 um2
Utilization           52.2%         50.3%         68.9%
SLVT share            10.89%        21.13%        10.59%
Spare area            2.154%        2.457%        3.040%
Spare reach           24.72 um      23.36 um      23.28 um
Flow setup at SS      +5.3 ps       +5.2 ps       +39.8 ps
Flow hold at FF       +5.9 ps       +2.3 ps       +2.4 ps
Sign-off setup        +5.3 ps       +4.4 ps       +36.0 ps
Sign-off hold         +5.9 ps       +2.3 ps       +5.8 ps
IR drop               0.17%         0.38%         0.96%
Clock slew at TT      50.3 ps       43.1 ps       58.0 ps
====================  ============  ============  ============

Sign-off runs:

- ``marshal_lane``: SIGNOFF PASS, 28 checks.
- ``marshal_packer``: SIGNOFF PASS, 28 checks.
- ``marshal_lane_a1``: SIGNOFF PASS, 29 checks, frozen table and
  equivalence included; the patch takes 1 spare gate (``a1_gates``).
- ``marshal_top``: SIGNOFF FAIL on the record check alone in the clean run (28 checks
  passed, DRC, LVS, timing and levels among them). Its setup slack,
  +36.0 ps, lies outside 2% of the +6.2 ps in ``runs/signoff.csv``, the
  record of the tenth pass, because of the top's new setup margin. The
  clean run's figures were then written to ``runs/signoff.csv``
  (``flow/signoff_record.py``) for the lane, the packer, the top and the
  A1 lane, and the top's run was repeated on the same databases (section
  4).
- ``marshal_top_a1``: no database (section 5).

In the clone the sign-off runs found no folder of locked limits beside
the project, so their lock check was not applicable; the locked limits
themselves are included from ``signoff/`` as in every run.

The routed pictures ``runs/LEVEL_route.png`` are of this build, made by
the commands of the Makefile's ``runs/%_route.png`` rule on its
``6_final`` databases; the placed pictures are still the tenth pass's.

Project checks: targets at every level, floorplan of the lane and the
top, scan shift at every level, four-state, A1 gate budgets, M1
comparison of the lane and the packer and its own failure test pass.
The packer's floorplan check fails on the listed utilization (50.3%
against 48% within a point).

Flat timing through every level (``make check-flat-*``):

- SS, both modes: pass; setup +7.4 ps (inside ``u_lane0``, from
  ``u_core.array_operand[30]_reg`` to ``u_core.product_carry[35]_reg``),
  hold +14.9 ps; insertion 402.3 to 493.4 ps, skew 91.1 ps. The table
  data path to ``u_lane3`` now has +17.9 ps (``tbl_data[22]_reg``), against
  -7.8 ps in the eleventh pass.
- FF, both modes: fail; hold -1.7 ps, 3 endpoints, all inside the packer
  at the data inputs of its reorder SRAMs:

  ::

      -1.7 ps  u_packer/gen_lane[2].u_assembly.bytes_tail[56]_reg
               to u_packer/u_store.u_odd.u_macro (wd_in[192])
      -0.3 ps  u_packer/gen_lane[0].u_assembly.bytes_middle[55]_reg
               to u_packer/u_store.u_odd.u_macro
      -0.3 ps  u_packer/gen_lane[2].u_assembly.bytes_head[58]_reg
               to u_packer/u_store.u_even.u_macro

  The packer alone has +2.3 ps of hold at FF at sign-off; flat timing
  reads hold inside a partition about 4 ps worse (section 12.2 of the
  implementation notes), and the packer's ECO stage, which repairs hold
  to a margin of 8 ps on its extracted wires, ended at +2.3 ps. The
  tenth pass's packer had +2.3 ps alone and +1.3 ps flat. Insertion at FF
  270.5 to 337.7 ps, skew 67.2 ps.

The tally of the run: ``18 passed, 0 open, 7 failed`` (``signoff_marshal_top``
on the record check, ``signoff_marshal_top_a1``, ``m1_compare_marshal_top``
and ``handoff`` without the A1 top, ``floorplan_marshal_packer``,
``check-flat-fast``, ``check-flat-shift-fast``).

4. The top's sign-off on the new record
=======================================

``signoff run signoff/marshal_top.toml`` on the clean run's top, with
``runs/signoff.csv`` holding that run's figures: see the result line
below, taken from ``runs/signoff_marshal_top.txt``.

It ends in SIGNOFF PASS, 29 checks passed (record, DRC, LVS, timing
and levels among them), setup +36.0 ps at SS and hold +5.8 ps at FF, the
same figures as the clean run's, at 02:53 UTC:

::

    SIGNOFF PASS marshal_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

5. The A1 top did not route
===========================

The A1 top's patch (``flow/eco/a1.tcl``) took its spares as before. Its
window route (``flow/eco/eco_route.tcl``, ``a1_final.tcl``) ran its ten
rounds and ended with a marker on a route that it made:

::

    Cut Short        V1  net _0105_  (109.449, 73.548) to (109.458, 73.566) um
    Min Width        M3  net _3332_  (45.108, 59.837) to (45.126, 59.846) um
    Lef58EolKeepOut  M3  nets _0156_ _3332_

``_0105_`` is an A0 net held in the window. In round 3 a new route broke
a rule beside it, so the next rounds routed it again with 7 of its 43 A0
routing elements kept at its pins; from then on its V1 at the pin of
``_7100_`` (``MAJx2_ASAP7_75t_SL``) shorts, and blocking that site in the
next round did not move it. The two M3 markers touch no new route. The
eleventh pass's A1 tops, on two other A0 tops, routed in three rounds.
The cause was not found in this pass, and the A1 top, its sign-off, its
M1 comparison and the hand-off views were not made.

6. A trial not taken into the flow
==================================

The top's ``tbl_*`` registers (45, with the inverters behind them) were
fixed for global placement at their pins on ``u_lane0``, in the strip
above the lanes, instead of beside the bridge below them. Judged in a
scratch folder on the clean run's partitions: at the mean of all four
lanes' pins the registers' inputs missed setup by 253 ps after
placement; at ``u_lane0``'s pins the top reached +2.1 ps after global
route (+1.4 ps on the table data path in the clean run at that stage)
and +34.8 ps at SS and +7.6 ps at FF in the flow's final report, with
10,097 cells, 1,505.3 um2 and 15.0% SLVT. With the clean run's top at
+17.9 ps flat on that path, the change was not taken.

7. Not run or open
==================

- Release 1.0 is not named: flat hold at FF misses by 1.7 ps inside the
  packer, and the A1 top was not made.
- A second run of the whole flow at this commit, to show that every
  stage repeats, was not made.
- The packer's routed utilization, 50.3% against 48% within a point,
  stays in ``signoff/pending``.
