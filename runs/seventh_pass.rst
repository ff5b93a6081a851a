.. ---------------------------------------------------------------------------
.. seventh_pass.rst : seventh pass, top from synthesis on the new reservation
.. ---------------------------------------------------------------------------

==========================================================
Run record: seventh pass, the top on the new reservation
==========================================================

The seventh pass builds the top again from synthesis, at 8 threads, on
the RTL with the distributor's new tag reservation and on the partitions
of the sixth pass (``runs/sixth_pass.rst``), which did not change. Each
change answers a miss of the sixth pass's top. Rows of
``runs/runs.csv`` begin with ``seventh_``.

1. Tag reservation
==================

The sixth pass's top missed setup at SS by 68.9 ps from ``col_type[1]``
into ``u_distributor.reserve_tag[5..7]_reg``. The path ran through the
type compare, the value count, an 8-bit increment and the hold
multiplexer, ten gates with their repair buffers:

::

    0.3800    0.8599 v input external delay
    ...       1.0427 ^ _6681_/Y (AO21x2_ASAP7_75t_SL)
    ...       1.2413 v _6686_/Y (OR3x2_ASAP7_75t_SL)
    ...       1.3238 ^ _9284_/Y (XNOR2x2_ASAP7_75t_SL)
              1.4119 ^ u_distributor.reserve_tag[7]_reg/D

The distributor now forms the four sums ``reserve_tag`` + 1 to + 4 from
flops, and the transfer, ``col_type`` and ``col_count`` select one of them
by an AND-OR of one-hot terms (Marshal-CVT top, section 3.1). The select is
not written as a case, so that Yosys does not share the adders behind a
multiplexer (``opt_share``). ``tests/equiv/top_reserve.sh`` proves the new
module equal to the frozen one (1,442 equivalence cells) and fails on a
copy in which a three-value beat reserves two tags. The top's benches,
mutants and coverage pass on the new RTL (``signoff run --only
lock,design,bench,mutants`` and ``--only coverage``), and so does the
four-state check.

The top's setup at SS, in the flow, before and after:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Sixth pass
     - Seventh pass
   * - Detailed placement
     - \-47.5 ps
     - \+15.6 ps
   * - Global route, after repair
     - \-77.1 ps
     - \+1.0 ps
   * - Detailed route
     - \-103.3 ps
     - \-18.7 ps
   * - ECO stage, extracted
     - \-79.5 ps
     - \+9.3 ps

After detailed routing the worst path ran from
``u_distributor.beat_type[2]_reg`` into ``in_data[62]_reg`` through two
``BUFx2`` fan-out buffers of 32 loads each. The ECO stage's threshold
voltage swap (37 cells) closed it.

2. Band repeaters after the repairs at global route
===================================================

The sixth pass's top missed slew at 3 pins, up to 404 ps at SS, on nets
that ``repair_design`` split after the band step. Its wire buffers cannot
stand over a lane, so a split wire still crossed the band from the lane's
edge. A scan of the sixth pass's databases found 0 crossing nets without a
repeater after placement, 3 after the tree (the stage's own repairs), and
3 after global route (``wire3823``, ``wire5037``, ``wire5079``). The step
now runs again after the repairs of the global route stage, ahead of its
last incremental route, and leaves tie nets alone. In this pass it placed
87 repeaters after legalization, 2 after the chain reorder and 2 after the
repairs at global route, and the final database has no net across the
band without one. Sign-off's electrical group passes (13 of 13).

3. Spares at the band
=====================

The sixth pass's top missed the spare reach (``check-targets``) by
93 um, at (2.2, 213.9) um in the west strip's band window. The windows'
rows take fillers in the final stage, where their blockages are removed,
so they count as placeable, and the nearest cluster stood about 115 um
away. Two changes were made (implementation, section 7). Each band window
holds a cluster of gates on its top row, fixed, with the blockage rebuilt
around it. Tile centres level with the lanes, where there is no row, move
to the nearest row outside the band first. Before that change, the first
run of this pass stopped in legalization (RSZ-3006 on ``spare_2_tie_lo``):
a cluster left in the band had been legalized in parts 170 um apart, and
its tie net crossed the band. A second run failed the placement padding
check (DPL-0011) on the window clusters, whose cells abutted. They now
stand two sites apart.

::

    [INFO FLW-0110] Spares: 62 clusters of 8 cells, 42.9 um2 (4.19% of cell area), farthest row point 22.6 um
    [INFO FLW-0133] Spares: 36 clusters farther than 40 um from every register hold no flop.
    PASS spare_reach      worst 23.28 um at (2.2, 2.2) over 10518 points on a 1.99 x 2.00 um grid (limit 25 um)

The window clusters hold no flop, since no register lies within 40 um of
a window.

4. Clock gate copies and flat timing
====================================

The top copies a clock gate from 16 registers on (24 in the sixth pass,
where one copy drove 21 registers and missed the clock slew limit at TT at
18 pins). The tree stage added 99 copies. Sign-off's clocks group passes
(16 of 16).

Flat timing through every level (``make check-flat-*``) gave the following
figures. Shift mode gives the same insertion, skew and hold.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - SS
     - FF
   * - core_clk insertion
     - 380.7 to 505.2 ps
     - 268.1 to 343.2 ps
   * - core_clk skew
     - 124.5 ps (limit 100 ps; 100.6 ps in the sixth pass)
     - 75.1 ps
   * - Setup, functional mode
     - \+7.9 ps
     - \+177.7 ps
   * - Hold
     - \+20.6 ps
     - \+2.9 ps

The skew at SS spans from the packer's earliest register to lane 3's
table SRAM:

::

    u_packer   sinks   6267 min_ps 380.7 max_ps 481.3
    marshal_top sinks   1199 min_ps 415.9 max_ps 468.2
    u_lane0    sinks   6495 min_ps 419.7 max_ps 494.7
    u_lane3    sinks   6495 min_ps 430.2 max_ps 505.2

The packer's own sinks span 100.6 ps, from the registers that its launch
step clocks early for setup (``u_compactor.fill[0..3]_reg``,
``merge_first_string_reg``) to its latest leaves, and each lane's span
75 ps. The partitions' delay stages at the top shift a partition as a
whole, so no balance at the top brings the flat skew under 100 ps. It can
only close in the packer, by a smaller launch advance there, which costs
the packer's setup at SS that the advance bought. This is the third pass
that misses the flat skew (168.3, 100.6 and 124.5 ps), and the row stays
in ``signoff/pending``.

5. Sign-off and checks of the pass
==================================

The top had a whole sign-off run on its final database with ``--record``,
which wrote its figures to ``runs/signoff.csv``. Every group passed but
the levels check, which found the partitions' reports older than the new
distributor source. The partitions, whose databases are those of the
sixth pass, then had whole runs on the new sources, and the top a second
whole run (excerpts in ``runs/signoff_marshal_*.txt``).

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Level
     - Verdict
     - Figures
   * - Lane
     - PASS, 29 passed
     - setup +7.9 ps at SS, hold +4.4 ps at FF, static drop 0.17%
   * - Packer
     - PASS, 29 passed
     - setup +4.4 ps at SS, hold +3.5 ps at FF, static drop 0.41%
   * - Top
     - PASS, 30 passed
     - setup +9.3 ps at SS, hold +0.2 ps at FF (the ``col_data`` inputs
       into ``skid_data``, -7.1 ps in the flow's final report), clock
       slew 45.8 ps at TT, port skew 26.9 ps, static drop 0.97%, DRC
       on 371 of 1,855 windows with no marker outside the rules that
       stock blocks break, mutants 30 of 30 and 18 of 20

The project's checks on the same databases: the targets of the top
(SLVT 9.6%, spares 3.05% with a reach of 23.28 um), its floorplan check,
the scan shift simulation through all 22 chains, the four-state
simulation and the equivalence proofs of the top's two surviving
mutants (``top_107``, ``top_110``, and ``top_107_check`` refuted as
expected) pass.

6. Revision A1 of the top
=========================

``make a1-marshal_top`` ran on the new A0 top with 4 threads. The patch
went onto nine spare gates and one spare flop, within the budget of 10
and 1, and 20 of 27 touched nets were routed in a window of 229 by
293 um. Each window route ended with 2 violations, both end-of-line
keep-outs on M2 between the new route of ``_1439_`` and the A0 wiring
that the same net keeps:

::

    violation type: Lef58EolKeepOut
        srcs: net:_1439_ net:_1439__a0_kept
        bbox = (125.5910, 78.7140) - (125.6080, 78.7140) on Layer M2

The window route holds the kept wiring on a net of its own, so the router
reports spacing between two parts of one net, and blocking the marker
moved nothing. Such violations now pass the window route, and the rule
check of ``a1_final.tcl``, which reads the joined net, found none of them
on the joined wiring.

The window route still did not converge. After the first round had
blocked five new V1 vias off their pins, every round's rule check found
one corner spacing marker on a new route, between
``u_registers.read_select[4]`` at its driver's pin ``_5484_/Y`` and the
held M2 wire of ``net2210``:

::

    violation type: Corner Spacing
        srcs: net:u_registers.read_select\[4\] net:net2210
        bbox = (50.7560, 62.4600) - (50.7730, 62.4780) on Layer M2

Blocking the marker moved the route by a few nm to the next corner, in
each of four rounds. Two further ideas were tried and dropped: moving the
net's join to another kept pin (the net keeps no pin but its driver), and
blocking a corner marker with a 36 nm halo (the marker came back at
(50.756, 62.496) um). The top's A1 therefore has no database, GDS, M1
comparison or sign-off in this pass. The fix left is to route ``net2210``
again with the touched nets, which A1 allows from V1 up, or to take the
read path's spare from another cluster.

7. Not run or open
==================

- The top's A1 (section 6), and so its hand-off views and release 1.0.
- The flat skew at SS (section 4).
- The partitions were not laid out again. Their sign-off runs were
  repeated on their sixth-pass databases because the sources changed.
