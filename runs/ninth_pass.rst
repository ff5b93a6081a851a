.. ---------------------------------------------------------------------------
.. ninth_pass.rst : ninth pass, packer tree balance and revision A1 spares
.. ---------------------------------------------------------------------------

==========================================================================
Run record: ninth pass, packer tree balance and revision A1 spare choice
==========================================================================

The ninth pass starts from the eighth pass's databases (same machine,
same build folder). The packer is built again from its tree stage with a
narrower leaf balance window (section 1), the top again from its
floorplan on the new packer (section 4), and revision A1 takes its spares
and blocks its router markers by new rules (section 3). The lane and its
A1 are those of the eighth pass. Rows of ``runs/runs.csv`` begin with
``ninth_``.

1. Packer: leaf balance window of 15 ps
=======================================

The eighth pass's packer missed setup at SS at its own sign-off by 1.6 ps
at one endpoint, from ``str_ready`` into ``str_data[415]_reg``, whose pin
registers were clocked 52 ps before the port's reference: the tree
stage's leaf balance raises a register group only where its earliest
register lies more than 25 ps before the mean arrival, and that group lay
34 ps before it. Every cell on the ``str_ready`` fan-out was SLVT already
(``runs/eighth_pass.rst``, section 2).

The tree stage was run again on the eighth pass's placed packer with a
window of 15 ps (``marshal_packer_LEAF_BALANCE = 15.0 20.0 mean``, 6
threads), and the stages after it as in the flow. It raised 6 groups by 7
stages in its first round and 1 group by 1 stage in its second.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Packer, SS (hold at FF)
     - Window 25 ps (eighth pass)
     - Window 15 ps (ninth pass)
   * - ``4_cts`` core_clk insertion
     - 282.7 to 340.3 ps
     - 293.3 to 340.3 ps
   * - ``4_cts`` core_clk skew
     - 57.6 ps
     - 46.9 ps
   * - ``4_cts`` setup WNS, TNS
     - -2.4 ps, -7.3 ps
     - -1.5 ps, -3.5 ps
   * - ``5_1_grt`` setup WNS, TNS
     - -16.8 ps, -428.4 ps
     - -15.9 ps, -120.1 ps
   * - ``5_2_route`` setup WNS, TNS
     - -28.2 ps, -728.6 ps (-7.6 ps)
     - -17.0 ps, -281.6 ps (-11.9 ps)
   * - ``5_3_eco`` setup WNS, TNS
     - -13.3 ps, -80.4 ps (+4.0 ps)
     - \+2.6 ps, 0.0 ps (+2.8 ps)
   * - ``6_final`` setup WNS (hold)
     - -13.2 ps (+4.0 ps)
     - \+2.6 ps (+2.8 ps)
   * - Cells, routed utilization
     - 37,115, 50.4%
     - 36,982, 50.3%

After detailed route the worst paths were no longer on ``str_ready`` but
from ``u_compactor.fill[0]_reg`` into ``str_data`` and into the reorder
SRAMs' write data, behind the hold buffers there; the ECO stage on the
routed database closed them. The setting is now in
``flow/marshal_packer/config.mk``, and the trial's database is the
packer of this pass.

2. Packer sign-off
==================

``signoff run signoff/marshal_packer.toml`` on the new packer, with the
pending row of its setup miss taken out, ends in SIGNOFF PASS with 29
checks passed: setup +7.3 ps at SS, hold +2.3 ps at FF, over 27,088 timed
endpoints (``runs/signoff_marshal_packer.txt``, the run with
``--record``). Its routed utilization, 50.3% against the specification's
48% within a point, is a target of the project's own check and stays in
``signoff/pending``.

3. Revision A1: spare choice and router markers
===============================================

The eighth pass's A1 top diverged in its window route (3, 4, 15 and 37
violations in four rounds), and three of its spares would have changed
M1 (``runs/eighth_pass.rst``, section 5). Two changes:

- ``flow/eco/a1.tcl`` lists a spare whose input takes a signal where the
  A0 tie wiring runs on through that input's V1 via to other pins
  (FLW-0150), in ``6_eco_avoid.txt``, and stops; make runs the patch again
  without the listed spares, up to six runs.
- ``flow/eco/eco_route.tcl`` no longer blocks a router marker between a
  net and its own kept wiring, nor one between a route and a site that an
  earlier round blocked. The rule check of ``a1_final.tcl`` judges the
  finished wiring with every net as it is, as before.

The two were tried on the eighth pass's routed top (4 threads), with the
eighth pass's packer and A1 lane:

::

    patch run 1: spare_27_1, spare_31_3, spare_40_3 left out (FLW-0163)
    patch run 2: spare_32_3 left out
    patch run 3: spare_53_3 left out
    patch run 4: 9 gates and the flop, no spare left out; 25 nets touched
    route round 1: 0 violations, 8 new V1 vias past their pins, blocked
    route round 2: 0 violations, 4 new V1 vias past their pins, blocked
    route round 3: 0 violations; rule check: 47 markers in the window,
                   0 of them on the new routes
    6_final: setup +19.3 ps at SS, hold +0.7 ps at FF (flow figures)
    M1 COMPARE PASS: 20 layers compared in 582 s

The trial's rule check counted only markers that touch a new route. Its
report also held a short on M2 between ``u_registers/a1_status_open`` and
``u_registers/a1_not_request``, away from the new routes: ``spare_39_1``
takes both nets on its inputs ``A`` and ``B``, whose A0 tie vias reach
past their pins and are kept, and the A0 tie segment between the two vias
stayed in both vias' stubs. The trial was not run through sign-off, whose
LVS and DRC would have met the short. Two more changes followed:

- ``eco_keep_plan`` takes out an A0 element that the kept vias of pins on
  different nets share (FLW-0164); each via stays alone on its pin's net.
- ``a1_final.tcl`` counts a short between two nets anywhere in the window,
  not only on a new route (FLW-0165), so that such a short blocks the
  route from ending.

The spares taken lie up to 62.7 um from the pins they join, against
55.3 um in the eighth pass. The ``AO21`` spares are those that most
often carry the tie through an input. The lane's A1, made again with the
new scripts (``make a1-marshal_lane``, 2 threads), writes a DEF identical
to the eighth pass's (``cmp``).

The window route's thread count is now pinned by level in
``flow/eco/eco.mk`` (lane 2, top 4), since its result depends on it.

4. Top on the new packer
========================

The top was built again from its floorplan on the new packer's abstract,
with the lane, flow and configuration of the eighth pass (8 threads).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, setup WNS at SS (hold at FF)
     - Eighth pass
     - Ninth pass
   * - ``3_3_place``
     - \+10.9 ps
     - \+11.0 ps
   * - ``4_cts``
     - -4.0 ps
     - -12.4 ps
   * - ``5_1_grt``
     - \+3.8 ps (+8.3 ps)
     - \+9.7 ps (+8.0 ps)
   * - ``5_2_route``
     - -50.2 ps (-3.0 ps)
     - -17.5 ps (-16.8 ps)
   * - ``5_3_eco`` and ``6_final``
     - \+19.3 ps (+8.0 ps)
     - \+11.1 ps (+5.1 ps)

The top's own clock sinks lie at 399.6 to 455.8 ps at SS and 276.1 to
316.9 ps at FF (flow figures of ``6_final``).

``signoff run signoff/marshal_top.toml --record`` failed only on its
levels check, since both partitions now pass and the pending row
``marshal_top:levels`` no longer named a miss. With the row taken out,
the run ends in SIGNOFF PASS with 30 checks passed
(``runs/signoff_marshal_top.txt``): setup +6.2 ps at SS, from
``col_valid`` into the enable of ``u_distributor.u_beat_gate.u_icg_copy27``
against the port's input budget, hold +8.1 ps at FF, port skew 16.7 ps at
SS, clock slew 47.8 ps at TT, slew 316.4 ps at SS against 320 ps, static
drop 0.97%, mutants 30 of 30 and 18 of 20, DRC and LVS.

5. Flat timing
==============

``make check-flat-slow``, ``-fast``, ``-shift-slow`` and ``-shift-fast``
pass:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - SS
     - FF
   * - core_clk insertion
     - 384.8 to 479.4 ps
     - 261.2 to 322.0 ps
   * - core_clk skew
     - 94.6 ps (87.6 ps in the eighth pass)
     - 60.8 ps (73.1 ps)
   * - Setup, functional mode
     - \+0.3 ps
     - \+184.3 ps
   * - Hold, both modes
     - \+16.5 ps
     - \+1.3 ps

::

    u_lane3    sinks   6495 min_ps 384.8 max_ps 459.8
    u_lane0    sinks   6495 min_ps 397.4 max_ps 472.4
    marshal_top sinks   1199 min_ps 399.6 max_ps 455.8
    u_lane2    sinks   6495 min_ps 404.1 max_ps 479.1
    u_lane1    sinks   6495 min_ps 404.4 max_ps 479.4
    u_packer   sinks   6267 min_ps 409.3 max_ps 455.0

The packer's sinks span 45.7 ps in the flat run (58.4 ps in the eighth
pass). The skew at SS comes from the lanes: ``u_lane3``'s earliest sink
lies 19.6 ps before ``u_lane1``'s, where the eighth pass had the four
lanes within 4.3 ps, so 5.4 ps of margin are left against 100 ps. The
worst setup path is the top's own, ``col_valid`` into the enable of a
clock gate copy against the port's budget of 380 ps, which the top's
sign-off measures at +6.2 ps. The packer's ``str_ready`` path, its miss
of the eighth pass, meets by 16.6 ps in the flat run.

6. Revision A1 of the top
=========================

First attempt
-------------

``make a1-marshal_top`` on the ninth pass's top, with the changes of
section 3, took 37 minutes. The patch was made four times, leaving out
``spare_27_1``, ``spare_31_3``, ``spare_40_3``, ``spare_57_3``, then
``spare_32_3`` and ``spare_8_3``, then ``spare_53_3``; the fourth run took 9
gates and the flop and touched 26 nets. FLW-0164 took out the M2 segment
``( 51777 80649 ) ( 51849 * )`` that the kept vias of ``spare_39_1/A`` and
``/B`` shared. The window route ran five rounds: two with new V1 vias past
their pins, then one whose rule check found a corner spacing marker on M3
between the new ``spare_41_6_q`` and the kept tie ``spare_41_tie_lo``, so
that the tie was routed again (FLW-0159, 5 of its 47 A0 elements kept),
then one more with vias past pins, and the fifth with no marker on the new
routes. ``make check-m1-marshal_top`` passed: M1 and every layer below are
identical to A0's (20 layers, 712 s).

``signoff run signoff/marshal_top_a1.toml`` failed three checks:

::

    FAIL electrical  slew/func/SS: 2 pins over; worst spare_29_1/B 1.374 ns,
                     spare_41_3/A1 1.109 ns (at most 0.32)
                     capacitance/func/SS: spare_39_1/Y 54.23 fF (at most 46.08)
    FAIL slack       setup/func/SS: -1.0095 ns, acknowledge_reg/QN to spare_41_6/D
    FAIL routing     rules/Min_Area/M2: 6, all on spare_41_tie_lo at its kept vias

The patch's reset input was matched to ``_0026_``, the output of the core
reset synchronizer ``core_reset_n_reg`` at (253, 326) um, by the north
edge, 250 um from the register block. The gate that reads it,
``spare_29_1``, was placed by its input pins near there, at (245, 332) um,
and the ``NOR2x1`` ``spare_39_1`` at (51, 80) um drove it over about 400 um
of wire; its output ran back to ``spare_41_3`` by the register block. The
tie ``spare_41_tie_lo``, routed again, kept its vias at its pins alone, and
the router left their M2 enclosures under the minimum area; the window's
rule check did not report them.

Two changes followed:

- A patch input is tapped at the buffered copy of its net nearest to the
  patched instance, where one lies more than 20 um closer than the
  matched net (``eco_nearest_copy``, FLW-0166). A non-inverting buffer
  carries the same signal, so the patched netlist stays equivalent.
- A held net that is routed again keeps, with each of its vias past a
  pin, the A0 M2 segments joined to that via.

Second attempt
--------------

The patch was made five times (``spare_31_3`` and ``spare_40_3``, then
``spare_8_3``, ``spare_32_3`` and ``spare_53_3`` left out). The core reset
was tapped at ``net2587``, a buffered copy 14.8 um from the register block
against 310.3 um for ``_0026_`` (FLW-0166), and ``_0090_`` at ``net2583``,
3.8 um against 28.2 um. The spare flop is now ``spare_57_6`` by the
register block, and only ``spare_10_3`` (``AO21``, 58.9 um from its
place, by the ``fallback_step`` registers) lies far. The window shrank to
(32.05, 44.59) to (218.18, 99.62) um, and the route took seven rounds:
two with new V1 vias past their pins, one with a corner spacing marker
between two new routes (blocked), one with a marker beside the held net
``net3349`` and one beside ``spare_41_tie_lo`` (both routed again), one
with vias past pins, and the seventh with no marker on the new routes.
The eco rules allowed six rounds, and ten from this attempt on. The run
took 47 minutes at 4 threads; the flow's final timing of the A1 top is
setup +11.1 ps at SS and hold +5.1 ps at FF. ``make check-m1-marshal_top``
passed again (M1 and every layer below identical to A0's).

``signoff run signoff/marshal_top_a1.toml``:

::

    PASS electrical  every pin within slew and capacitance
    FAIL slack       setup/func/SS: -10.9 ps, core_reset_n_reg/QN to spare_57_6/D;
                     1 of 3765 endpoints
    FAIL routing     rules/Min_Area/M2: 2, spare_41_tie_lo at (82.881, 81.351) um,
                     u_registers/a1_not_request at (51.849, 80.649) um
    PASS frozen, equiv, lvs, bench, gatesim, clocks, ir and the rest run so far

The new flop's ``D`` comes through the gate ``spare_31_1``, which the
patch placed by its inputs alone at (148, 81) um, 66 um from the flop.
The two M2 shapes under the minimum area are a via of the tie kept with
an M2 patch that the rule of the first attempt did not keep (it kept
segments only), and the via of ``spare_39_1/B`` left alone once FLW-0164
took out the segment that it shared.

Three changes followed:

- A patch gate that drives a patch flop is placed midway between its
  inputs and the flop.
- A held net routed again keeps the M2 patches joined to its kept vias as
  well as the segments.
- A kept via left without an M2 segment by FLW-0164 gets an M2 patch of
  23 nm towards the segment that went, as the router draws its own.

Third attempt
-------------

The third attempt ran in a trial folder on the same A0 databases, with
the code of the commit that lands this record, and its database then
replaced the second attempt's under ``build/a1/marshal_top``. The patch
took the same spares as the second, but for the gate ahead of the flop,
now ``spare_53_1`` (``NOR2``), 28.4 um from its place midway between its
inputs and the flop. The kept via of ``spare_39_1/B`` got its M2 patch
(``M2 ( 51849 80649 ) RECT ( -23 -9 0 9 )``). The window route took three
rounds (two with new V1 vias past their pins, the third with no marker on
the new routes), and the run 15 minutes. ``make check-m1-marshal_top``
passed (20 layers, 693 s).

``signoff run signoff/marshal_top_a1.toml --record``: routing and
electrical pass, and so do the frozen table, equivalence, LVS and the
benches, but setup at SS misses by 79.8 ps at one endpoint:

::

    core_reset_n_reg/QN ... _6861_/Y (AND2x2)        1.1168
    spare_10_3/Y (AO21x1, 17.6 fF)                   1.2390
    spare_53_1/Y (NOR2x1)                            1.3783
    spare_57_6/D                                     1.3850 arrival
    slack                                            -79.8 ps

The flop's ``D`` comes from the ``fallback_step`` logic (``_1439_``, at
128 to 141 um in x) through ``spare_10_3``, an ``AO21`` at (212, 94) um,
58.9 um from its place, since every nearer ``AO21`` carries its tie
through the ``A1`` input that the patch uses and was left out. Moving
the next gate towards the flop lengthened its input wire from
``spare_10_3`` and cost 68.9 ps against the second attempt. The next
step is to keep the gate ahead of the flop by its inputs (the second
attempt's rule) and to free the ``AO21`` problem at its cause: map the
patch's ``OR2`` onto the pins of an ``AO21`` whose tie via lies inside
its pin, or onto a ``NOR2`` and an ``INV``, so that a spare near the
``fallback_step`` registers can serve.

7. Sign-off and checks of the pass
==================================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Result
   * - ``marshal_lane``
     - SIGNOFF PASS, 29 checks (eighth pass, ``runs/signoff_marshal_lane.txt``);
       the lane was not built again
   * - ``marshal_packer``
     - SIGNOFF PASS, 28 checks with ``--record`` (29 in the run before it):
       setup +7.3 ps at SS, hold +2.3 ps at FF, port skew 19.8 ps, clock
       slew 42.8 ps at TT, static drop 0.38%, mutants 29 of 30 and 20 of 20
       (``runs/signoff_marshal_packer.txt``)
   * - ``marshal_top``
     - SIGNOFF PASS, 30 checks, its levels check included (section 4,
       ``runs/signoff_marshal_top.txt``)
   * - ``marshal_lane_a1``
     - SIGNOFF PASS, 30 checks, its frozen table included, run again on the
       A1 lane made again in this pass (``runs/signoff_marshal_lane_a1.txt``)
   * - ``marshal_top_a1``
     - SIGNOFF FAIL with 28 checks passed, figures recorded: setup at SS
       -79.8 ps (section 6), and levels, since the configuration let the
       check look for the A1 lane's run under the A0 lane's name. With the
       A1 lane's report named in ``signoff/marshal_top_a1.toml``, the
       levels check alone passes (``--only levels``); the whole run was not
       made again. DRC, LVS, routing, electrical, frozen and equivalence
       pass (``runs/signoff_marshal_top_a1.txt``)
   * - Project checks
     - targets pass at the packer (SLVT 21.23%, spares 2.451%, reach
       23.36 um) and the top (9.56%, 3.061%, 23.28 um); the floorplan check
       passes at the top and fails at the packer on utilization alone
       (50.3%); scan shift passes at the packer (4 chains) and the top (22
       chains); the four-state simulation passes; flat timing passes in
       both modes at SS and FF (section 5). The lane's checks are those of
       the eighth pass, on the same database.
   * - M1 comparison
     - ``make check-m1-marshal_top`` passes on each A1 attempt;
       ``make check-m1-marshal_lane`` passed in the eighth pass on a DEF
       that ``cmp`` finds identical to this pass's
   * - Hand-off
     - ``make handoff``: 54 views of A0 and A1 with their manifest; the
       partitions' LEF and Liberty equal the flow's abstracts byte for
       byte (``cmp``), A0 and A1 alike
   * - CI
     - ``.ci/run`` on clean clones of commits ``607d238`` and ``9bbf177``
       with an empty home: 18 passed, 0 failed, each

8. Not run or open
==================

- The packer's routed utilization, 50.3% against 48% within a point, in
  ``signoff/pending`` after the changes of the fourth, eighth and ninth
  passes (52.3% in the third pass, 50.5% in the fourth, 50.9% in the
  sixth, 50.4% in the eighth).
- The top's A1 misses setup at SS (section 6), so there is no release 1.0.
- ``make signoff`` was not run from a clean checkout in this pass. The
  packer was built from its tree stage, on the eighth pass's placed
  packer, whose inputs did not change, and the top from its floorplan.
- The leaf balance change alters a partition's tree, not the top's clock
  distribution, and had no design review of its own.
- The flat skew at SS is 94.6 ps against 100 ps, with the lanes'
  earliest sinks 19.6 ps apart; its cause was not studied in this pass.
