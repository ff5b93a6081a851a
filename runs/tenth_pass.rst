.. ---------------------------------------------------------------------------
.. tenth_pass.rst : tenth pass, every level from an empty build folder
.. ---------------------------------------------------------------------------

==========================================================================
Run record: tenth pass, every level from an empty build folder
==========================================================================

The tenth pass builds every level from its sources in an empty build
folder on a new machine, with the flow and configuration of commit
``a5de80d`` (A0 inputs unchanged since ``607d238``), and makes the top's
revision A1 with a new mapping of one patch gate (section 2). Rows of
``runs/runs.csv`` begin with ``tenth_``.

1. A0 from an empty build folder
================================

``make -j3 gds-all abstracts`` built the lane (8 threads) and the packer
(6 threads) side by side, then the top (8 threads). The lane's GDS was
written 1 h 45 min after the start, the packer's 2 h 20 min after it, and
the top's 3 h 10 min after it. The sign-off runs and project checks of
each partition were started as make targets of ``flow/signoff.mk`` as soon
as its GDS existed, beside the builds still running.

Every level repeats its earlier figures exactly, stage for stage:

=================  ==========  ===========  ==========  ========  =====================
Level, 6_final     Cells       Area (um2)   Setup SS    Hold FF   Same as
=================  ==========  ===========  ==========  ========  =====================
``marshal_lane``   63,476      8,366.4      +7.4 ps     +4.4 ps   eighth pass
``marshal_packer`` 36,982      5,450.0      +2.6 ps     +2.8 ps   ninth pass
``marshal_top``    9,597       1,402.4      +11.1 ps    +5.1 ps   ninth pass
=================  ==========  ===========  ==========  ========  =====================

The sign-off runs with ``--record`` wrote figures equal to those already
in ``runs/signoff.csv``, which therefore did not change for the lane and
the packer.

2. Revision A1 of the top: fourth attempt
=========================================

The third attempt (``runs/ninth_pass.rst``, section 6) missed setup at SS
by 79.8 ps at the new flop, through ``spare_10_3``, an ``AO21`` taken
58.9 um from its inputs. The patch's ``OR2`` of the first two fallback
steps was an ``AO21`` with ``A1`` on ``A2``'s net, and every ``AO21`` spare
near the ``fallback_step`` registers (``spare_31_3``, ``spare_40_3``,
``spare_8_3``, ``spare_32_3``, ``spare_53_3``) runs its tie on through the
via of ``A1`` or ``A2``, so that each was left out. That ``OR2`` is now a
``NOR2`` and an ``INV`` (``eco/a1_top_spares.v``), 10 gates and the flop
against the budget of 10 gates and one flop. The rule that places a gate
ahead of the flop midway to it stays.

``make build/a1/marshal_top/6_final.gds`` on the tenth pass's top took
15 minutes at 4 threads. The patch was made twice: the first run left out
``spare_40_3`` (FLW-0163, its tie via would change M1), and the second
took 10 gates and the flop (FLW-0145), among them ``spare_31_1``
(``NOR2``, 6.6 um from its place) and ``spare_31_2`` (``INV``, 1.4 um)
for the new ``OR2``, ``spare_41_1`` (``NOR2``, 15.9 um) ahead of the flop
``spare_57_6``, and no spare far from its place (the farthest,
``spare_41_3``, 26.7 um). The window route took three rounds, two with
new V1 vias past their pins and the third with no rule marker on the new
routes (FLW-0153: 32 markers in the window, none on the new routes).
``make check-m1-marshal_top`` passed: M1 and every layer below identical
to A0's.

A first sign-off run failed only the pending check: nothing failed under
the pending row of the A1 top's setup, which was therefore removed with
the row that described the miss, and the run made again.
``signoff run signoff/marshal_top_a1.toml --record`` was then made
again. Slack, electrical, equivalence to the patched RTL, the frozen
table (placement, base layers, pins, outline, clock tree), LVS, IR and
the benches in revision A1 pass; setup at SS is +6.2 ps and hold at FF
+8.1 ps, as in A0. Routing fails:

::

    FAIL  routing      5 of 6 items passed
          fail rules/Lef58EolKeepOut/M2: 3, u_registers/a1_kept and
          u_registers/a1_stepped at 84.105 80.640, 80.649 and 80.658 um

The two nets are the inputs of the spare ``NOR2`` ``spare_41_1``. In A0 its
two input pins shared one M2 segment of the tie, ``( 84069 80649 )
( 84141 * )``, which FLW-0164 took out; each of the two kept vias then got
an M2 patch of 23 nm towards the segment that went, and the two patches
end 26 nm apart, inside the end-of-line keep-out. The window route's rule
check did not report it (FLW-0153: no marker on the new routes), since
the patches are kept wiring. The next step is to draw such a patch away
from the other via, or none where two kept vias face each other across
the segment that went, and to make the A1 top again. The DRC of this run
had not ended when this record was written, so the run's verdict line is
not given here; the routing failure alone keeps the A1 top from
sign-off. The eleventh pass (``runs/eleventh_pass.rst``) draws such
patches apart and signs the A1 top off.

3. Sign-off and checks of the pass
==================================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item of ``flow/signoff.mk``
     - Result
   * - ``signoff_marshal_lane``
     - SIGNOFF PASS, 28 checks with ``--record``: setup +7.9 ps at SS, hold
       +4.4 ps at FF (``runs/signoff_marshal_lane.txt``)
   * - ``signoff_marshal_packer``
     - SIGNOFF PASS, 28 checks with ``--record``: setup +7.3 ps at SS, hold
       +2.3 ps at FF (``runs/signoff_marshal_packer.txt``)
   * - ``signoff_marshal_top``
     - SIGNOFF PASS, 29 checks with ``--record``, its levels check
       included: setup +6.2 ps at SS, hold +8.1 ps at FF
       (``runs/signoff_marshal_top.txt``)
   * - ``signoff_marshal_lane_a1``
     - SIGNOFF PASS, 29 checks with ``--record``, its frozen table
       included: 1 spare gate, no cell added, moved, removed or resized
       (``runs/signoff_marshal_lane_a1.txt``)
   * - ``signoff_marshal_top_a1``
     - routing fails, every other check that had ended passes (section 2)
   * - ``m1_compare_*``
     - pass at the lane, the packer and the top; ``m1_compare_test`` sees
       the comparison fail on a copy with one M1 shape moved
   * - ``targets_*``, ``scan_*``
     - pass at every level
   * - ``floorplan_*``
     - pass at the lane and the top, fail at the packer on utilization
       alone (50.3%)
   * - ``fourstate``, ``a1_gates``
     - pass (A1 gates from synthesis: lane +1 of 25, top +8 of 10 and one
       flop of one)
   * - ``check-flat-*``
     - pass in both modes at SS and FF: insertion 384.8 to 479.4 ps and
       skew 94.6 ps at SS, 261.2 to 322.0 ps and 60.8 ps at FF, setup
       +0.3 ps at SS, hold +1.3 ps at FF
   * - ``handoff``
     - pass, the views of both revisions with their manifest; the top's A1
       views carry its routing miss

4. Not run or open
==================

- The packer's routed utilization, 50.3% against 48% within a point,
  stays in ``signoff/pending`` after the changes of the fourth, eighth and
  ninth passes; this pass repeats it.
- The A1 top misses the routing check (section 2), so it is not signed
  off and there is no release 1.0.
- ``make signoff`` did not run as one command: the build was
  ``make -j3 gds-all abstracts``, and the items of ``flow/signoff.mk``
  were made by their own targets beside it and after it, on the same
  build folder and committed inputs. The A1 top's first sign-off run was
  stopped once its slack check had passed, to remove the pending rows,
  and the partitions' results were kept across that change, since the
  rows removed concern the A1 top alone.
- The sign-off runs used ``--record``, so their record check compared
  nothing (N/A); the figures they wrote equal those already recorded for
  the lane and the packer.
