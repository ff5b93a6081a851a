.. ---------------------------------------------------------------------------
.. eleventh_pass.rst : eleventh pass, revision A1 of the top made again
.. ---------------------------------------------------------------------------

==========================================================================
Run record: eleventh pass, revision A1 of the top made again
==========================================================================

The eleventh pass makes the top's revision A1 again on the tenth pass's
build folder (``runs/tenth_pass.rst``), with the ECO scripts of commit
``0950811``, and then runs ``make -j4 signoff`` once from a clean clone
(section 5), with a flat timing test at the top (section 4). The A0 databases of every level and the A1 lane are those of
the tenth pass; their inputs did not change (section 3).

1. The patch of a kept via
==========================

The tenth pass's A1 top failed sign-off's routing check on 3
``Lef58EolKeepOut`` markers on M2 at (84.105, 80.64 to 80.66) um, between
``u_registers/a1_kept`` and ``u_registers/a1_stepped``, the two inputs of
the spare ``NOR2`` ``spare_41_1``. In A0 the two input pins shared one M2
segment of the tie, ``( 84069 80649 ) ( 84141 * )``, 72 nm long, which
FLW-0164 takes out so that the two pins' kept V1 vias do not join two A1
nets. Each via then got an M2 patch of 23 nm towards the segment that
went, for the minimum area of M2 (37 by 18 nm in the technology LEF, the
via's enclosure alone being 28 by 18 nm). The two patches ended 26 nm
apart, inside M2's end-of-line keep-out of 31 nm.

Where the removed segment's other end is the kept via of another pin,
each patch now lies away from the other (FLW-0167); a via alone keeps its
patch towards the segment that went, on the track that the segment
frees. The top has two such pairs, at x = 51777/51849 and 84069/84141 nm
on y = 80649 nm. The routed DEF has the patches at 84046 to 84069 nm
(``a1_stepped``) and 84141 to 84164 nm (``a1_kept``), 44 nm between the
two vias' enclosures, and nothing else on that track from 83600 to
84600 nm; ``a1_not_request``'s patch at 51849 to 51872 nm stands 143 nm
from the next shape on its track.

``a1_final.tcl``'s rule check did not count the tenth pass's markers,
since they touched kept wiring and no new route. The patches are now
listed in ``6_eco_patches.txt``, and a marker that touches one and no new
route stops the stage with an error. The check was run on the tenth
pass's patched database, plan and window route, with the three patches
that it had drawn listed, and stopped so:

::

    Error: a1_final.tcl, 140 ECO: a rule marker (Lef58EolKeepOut) at an M2
    patch of a kept via, between u_registers/a1_kept and
    u_registers/a1_stepped (.../reports/6_eco_check.rpt), which no
    routing round changes

2. Revision A1 of the top
=========================

``make build/a1/marshal_top/6_final.gds`` took 15 minutes at 4 threads.
The patch was made twice, as in the tenth pass: the first run left out
``spare_40_3`` (FLW-0163), and the second took the same 10 gates and the
flop ``spare_57_6`` (FLW-0141, FLW-0145). The window route took three
rounds, two with new V1 vias past their pins, and the third left no rule
marker on the new routes (FLW-0153: 29 markers in the window, none on the
new routes; 32 in the tenth pass). The flow's final report gives setup
+11.1 ps at SS and hold +5.1 ps at FF, as A0.
``make check-m1-marshal_top`` passed: M1 and every layer below identical
to A0's.

With the pending row of the routing miss removed,
``signoff run signoff/marshal_top_a1.toml --record`` (10 jobs) gave:

::

    PASS  slack        30 of 30 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 1822 s
    SIGNOFF PASS marshal_top_a1: 30 passed; not applicable: antenna,
    rebuilt, faults, record

Setup at SS is +6.2 ps and hold at FF +8.1 ps, as in A0 and in the tenth
pass; the run took 30 minutes at 10 jobs, DRC the last (excerpt
``runs/signoff_marshal_top_a1.txt``). Its figures replace the tenth
pass's A1 top rows of ``runs/signoff.csv``: setup from -79.8 ps (the
third attempt's, since the tenth pass's run had not ended when its
figures were landed)
to +6.2 ps, power 154.4 mW as A0's, wire length 233,810 um. The mutant
run's two survivors (107 and 110, both in control logic of the lanes)
are those of the A0 top's run, which ``make prove-mutants`` proves to
change no port (``doc/verification.rst``, section 10).

``make build/signoff/handoff.result`` then wrote the hand-off views of
both revisions again, the top's A1 from this database, and passed.

3. Inputs of the other results
==============================

The change of commit ``0950811`` is in ``flow/eco/eco_procs.tcl``,
``a1.tcl`` and ``a1_final.tcl``, on which the A1 lane depends as well.
The lane's patch (``a1.tcl``) was run again in a scratch folder with the
new scripts: it drew no patch (``6_eco_patches.txt`` empty, no FLW-0164)
and wrote a plan byte for byte equal to the tenth pass's
``6_eco_plan.txt``, which is all that ``eco_keep_plan`` gives the later
steps. The A1 lane, its sign-off run and its M1 comparison were therefore
kept from the tenth pass. The pending list lost only the A1 top's row,
so the results of the other levels' sign-off runs were kept as well.

4. Flat timing test at the top
==============================

``make test-flat-timing FLAT_LEVEL=marshal_top`` on the tenth pass's
routed views failed 2 of its 9 cases on its first run, in 4 minutes: the
missing lane SPEF passed the views item, and the open scan enable of a
lane's clock gate passed the scan enable item. Every case's first line
named ``marshal_packer``: the test's loops over the levels linked used
the variable that holds the level checked, so that at the top it ran
every case on the packer alone, with the lane's files out of reach. The
loops now use a name of their own (``tests/flow/flat_timing_test.sh``).
Run again, the test passed all 11 of its cases at the top in 42 minutes,
the two that only the top has among them (``hclk`` port open in shift
mode, ``u_lane1`` scan enable open), which had not run on a routed top
before:

::

    PASS original views checked, exit 0, link PASS, clock_reach PASS:
         FLAT PASS marshal_top func slow
    PASS missing marshal_lane SPEF: exit 1, views FAIL
    PASS shift mode: ... FLAT PASS marshal_top shift slow
    PASS gate condition rewritten in shift mode: exit 1, clock_reach FAIL
    PASS clock gate SE open in marshal_lane, shift mode: exit 1, scan_enable FAIL
    PASS hclk port open in shift mode: exit 1, clock_reach FAIL, hclk_insertion FAIL
    PASS u_lane1 scan_en open in shift mode: exit 1, scan_enable FAIL
    PASS marshal_packer module renamed: exit 1, link FAIL
    PASS skew limit relaxed to 1000 ps: exit 1, limits FAIL
    PASS u_lane2 core_clk open: exit 1, clock_reach PASS on the original,
         FAIL on the copy
    PASS insertion limit of 1 ps: exit 1, core_clk FAIL, hclk FAIL
    11 passed, 0 failed

With the fix the test also passed all 9 of its cases on the tenth pass's
routed lane and packer, about 5 minutes each.

5. make signoff from a clean clone
==================================

``make -j4 signoff`` ran in a clean clone of ``88576be`` under
``/var/cache``, started at 16:14 UTC. The clone was fast-forwarded to
``8466e82`` at 16:36 and to ``c35a21a`` at 17:36, before any sign-off
run had started; the files that changed are the run records, the
documents, ``runs/signoff.csv`` (which the sign-off runs' record check
reads) and the flat timing test, none of them an input of the build. The
run did not repeat the tenth pass's figures at the packer and the top.

The lane repeated them exactly: SIGNOFF PASS, 28 checks, setup +7.9 ps at
SS and hold +4.4 ps at FF, its record check passed; its A1, SIGNOFF PASS,
29 checks; targets, floorplan, scan shift and M1 comparison pass.

The packer's stages up to ``3_3_place`` gave databases byte for byte equal
to the tenth pass's. Its tree stage (``4_cts``) did not: the log is the
same up to the mirroring step after the hold repair
(``optimize_mirroring``), which mirrored 14,116 cells against 14,117 and
left an HPWL of 291,506.1 um against 291,506.2 um. That stage was run a
third time on the same ``3_3_place`` database, at the same 6 threads, and
gave 291,506.3 um, so the step does not repeat from run to run on this
machine. From there the packer differs: 36,939 routed cells against
36,982, setup +7.5 ps at SS in the flow's final report against +2.6 ps,
SLVT share 20.5% against 21.2%; SIGNOFF PASS, 28 checks, setup +7.7 ps at
SS and hold +3.9 ps at FF (record check passed within its tolerance);
utilization 50.3% as before, so its floorplan check fails as listed;
targets, scan shift and M1 comparison pass.

The top built on that packer came out at 9,511 cells and 1,416.9 um2
(9,597 and 1,402.4 in the tenth pass), setup +19.7 ps at SS and hold
+8.2 ps at FF in the flow's final report; targets (SLVT 11.8%, spares
3.03%, reach 23.28 um), floorplan and scan shift pass. Flat timing passes
at FF and in shift mode at SS and FF (insertion 400.3 to 480.9 ps and
skew 80.7 ps at SS, 268.4 to 326.4 ps and 58.0 ps at FF, hold +1.8 ps at
FF), and fails setup at SS by 7.8 ps at one endpoint:

::

    FAIL setup   worst slack -7.8 ps, TNS -7.8 ps, 1 endpoints negative
         u_lane3/u_table_write.pin_data[24]_reg/D from tbl_data[24]_reg/QN

It is the table data wire from the top's ``tbl_data`` registers across
the die to ``u_lane3``, through 9 repeaters and, inside the lane, a hold
buffer (``hold11103``, 51 ps) ahead of the pin register; the tenth pass's
flat run gave +0.3 ps at SS on its worst path. The A1 top's patch on
this top took the same spares but ``spare_57_1`` for ``spare_40_1``
(FLW-0141) and left no rule marker on the new routes (FLW-0153).

The sign-off runs of the top and of its A1 both end in SIGNOFF PASS (29
and 30 checks): setup +19.7 ps at SS and +19.6 ps in A1, hold +5.0 ps at
FF, record checks passed within their tolerance. They time the
partitions through their abstracts, not flat, and so do not see the flat
miss. M1 comparison and hand-off pass.

The run ended at 21:17 UTC, 5 h 3 min after its start, with the tally
``23 passed, 0 open, 2 failed`` (``floorplan_marshal_packer`` on the
listed utilization, ``check-flat-slow`` on the setup miss above) and make
exiting 1. Every ``signoff run`` of both revisions passed. The figures of
the README stay those of the tenth pass and of section 2, whose databases
were signed off; release 1.0 waits for a pass whose one ``make signoff``
repeats them.

6. Not run or open
==================

- Release 1.0 is not named: the one ``make signoff`` of section 5 did not
  repeat the released figures at the packer and the top, and failed flat
  setup at SS on the rebuilt top.
- The packer's tree stage does not repeat from run to run (section 5).
  It was not changed in this pass, since every level would have to be
  built and signed off again.
- The packer's routed utilization, 50.3% against 48% within a point,
  stays in ``signoff/pending``.
- The A1 top of section 2 was made on the tenth pass's build folder, not
  from an empty one; the A1 lane there is the tenth pass's (section 3).
