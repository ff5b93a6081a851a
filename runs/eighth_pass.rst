.. ---------------------------------------------------------------------------
.. eighth_pass.rst : eighth pass, every level from synthesis
.. ---------------------------------------------------------------------------

=================================================
Run record: eighth pass, every level from synthesis
=================================================

The eighth pass builds every level again from synthesis on a new machine,
whose build folder started empty, with ``make`` at each level's pinned
thread count (lane 8, packer 6, top 8). The lane's sources and settings
are those of the sixth pass, and the top's those of the seventh. The
packer no longer clocks registers early for setup (section 1), and the
window route of revision A1 routes again a held net that a rule marker
names (section 3). Rows of ``runs/runs.csv`` begin with ``eighth_``.

1. Packer: no launch step
=========================

The seventh pass's flat skew at SS was 124.5 ps against 100 ps, and the
packer's own sinks spanned 100.6 ps of it, from the compactor's fill count
registers, which the launch step had clocked two stages up the tree for
their own setup, to its latest leaves (``runs/seventh_pass.rst``,
section 4). The tree stage was run three times on the same placed packer
(``3_3_place`` of this pass, which repeats the sixth pass's figures), with
the launch step in two rounds as before, in one round, and left out. The
two trials ran at one thread; the stage with the step left out gave the
same figures again at the packer's six threads.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``4_cts``, SS on placement wires
     - 2 rounds (seventh pass)
     - 1 round
     - none
   * - core_clk insertion
     - 260.4 to 356.1 ps
     - 261.4 to 347.3 ps
     - 282.7 to 340.3 ps
   * - core_clk skew
     - 95.7 ps
     - 85.9 ps
     - 57.6 ps
   * - Setup WNS, TNS
     - -9.2 ps, -693.6 ps
     - -2.4 ps, -8.5 ps
     - -2.4 ps, -7.3 ps
   * - Hold WNS at FF
     - \+0.6 ps
     - -10.7 ps
     - -20.9 ps
   * - Cells, utilization
     - 37,624, 50.5%
     - 36,596, 50.1%
     - 36,253, 49.9%

The launch step cost more setup than it bought: the repair after the
tree worked on 1,469 endpoints without it, and left 7.3 ps of total
negative slack against 693.6 ps with it, with 1,371 fewer cells. Without
the step, the hold miss after the tree lies at the write data pins of a
string SRAM (``u_store.u_even.u_macro/wd_in[18]``, 20.9 ps at FF), whose
clock pin comes 50 ps after the registers that drive it; the repairs
after global route and on the routed database handle hold.
``marshal_packer_SKEW_LAUNCH`` is now empty.

2. Packer: route and repairs on the routed database
===================================================

Without the launch step the packer's own skew stays near 58 ps through
the route (57.9 ps at SS on the extracted wires of ``5_3_eco``, against
100.6 ps in the sixth pass), but its setup at SS does not close:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage, setup WNS at SS
     - Sixth pass (launch step)
     - Eighth pass (none)
   * - ``5_1_grt``
     - -6.5 ps
     - -16.8 ps
   * - ``5_2_route``
     - -17.4 ps
     - -28.2 ps
   * - ``5_3_eco``
     - \+3.7 ps
     - -13.3 ps (-59.1 ps before the buffer sizing below)
   * - ``5_4_vt``
     - \+10.4 ps
     - -13.2 ps, TNS -46.8 ps
   * - Hold at FF after ``5_4_vt``
     - \+3.8 ps
     - \+4.0 ps
   * - Utilization, routed
     - 50.9%
     - 50.4%

The ECO stage's electrical repair first put 32 loads of the ``str_ready``
fan-out behind a ``BUFx2`` (``fanout10943``, 176.9 ps of slew), and the
stage ended at -59.1 ps. Each buffer that the repair adds with more than 4
loads now takes the ``BUFx12f`` of its threshold voltage (two in this
run), and the stage ended at -13.3 ps. Run without the electrical repair
(trial, ``ECO_ELECTRICAL=0``), it ended at -10.5 ps with three pins over
the flow's fanout limit of 32 (52 loads on ``place7014``), so the repair
stays.

Every miss left lies on the ``str_ready`` input into the ``str_data``
pin registers:

::

    328.7  clock network delay, the port's reference
    550.0  878.7 v input external delay
           ... eight buffers of the str_ready fan-out, all SLVT ...
           1190.9 v str_data[415]_reg/D
    276.8  capture clock network delay
    -13.2  slack (VIOLATED)

The capture registers are clocked 52 ps before the port's reference. The
tree stage's leaf balance raises a group whose earliest register lies
more than 25 ps before the mean arrival, rounded to stages of 20 ps, so a
group 34 ps early (282.7 ps against a mean of 316.3 ps after the tree) was
left as it was. The threshold voltage swap has nothing left to swap on
these paths. A trial of the tree stage with a window of 15 ps
(``LEAF_BALANCE = 15.0 20.0 mean``) was started from the same placed
packer (section 4).

3. Top on the new packer
========================

The top was built from synthesis on the lane (which repeats the sixth
pass's lane figure for figure) and on the new packer, with the flow and
configuration of the seventh pass.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, setup WNS at SS (hold at FF)
     - Seventh pass
     - Eighth pass
   * - ``3_3_place``
     - \+15.6 ps
     - \+10.9 ps
   * - ``5_1_grt``
     - \+1.0 ps
     - \+3.8 ps (+8.3 ps)
   * - ``5_2_route``
     - -18.7 ps
     - -50.2 ps (-3.0 ps)
   * - ``5_3_eco`` and ``6_final``
     - \+9.3 ps (-7.1 ps)
     - \+19.3 ps (+8.0 ps)

The top's own clock sinks lie at 409.7 to 489.5 ps at SS (79.8 ps apart)
and 283.2 to 329.8 ps at FF.

4. Flat timing
==============

Flat timing through every level (``make check-flat-slow``, ``-fast``,
``-shift-slow``, ``-shift-fast``) passes in both modes at both corners:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - SS
     - FF
   * - core_clk insertion
     - 401.9 to 489.5 ps
     - 268.5 to 341.6 ps
   * - core_clk skew
     - 87.6 ps (124.5 ps in the seventh pass)
     - 73.1 ps (75.1 ps)
   * - Setup, functional mode
     - \+7.9 ps
     - \+177.5 ps
   * - Hold, both modes
     - \+21.1 ps
     - \+0.1 ps

::

    u_lane1    sinks   6495 min_ps 401.9 max_ps 476.9
    u_lane2    sinks   6495 min_ps 403.2 max_ps 478.2
    u_lane3    sinks   6495 min_ps 404.2 max_ps 479.2
    u_lane0    sinks   6495 min_ps 406.2 max_ps 481.2
    marshal_top sinks   1198 min_ps 409.7 max_ps 489.5
    u_packer   sinks   6267 min_ps 424.9 max_ps 483.3

The packer's sinks now span 58.4 ps in the flat run. Its one miss at its
own sign-off, ``str_ready`` into ``str_data[415]_reg`` against the
packer's input budget of 550 ps, meets by 24.8 ps in the flat run, where
the top's own port path drives ``str_ready``.

5. Revision A1
==============

The lane's A1 was made again on the new lane (``make a1-marshal_lane``,
2 threads): one spare, five touched nets, no violation, and its sign-off
ends in SIGNOFF PASS with 30 checks, its frozen table included
(``runs/signoff_marshal_lane_a1.txt``). ``make check-m1-marshal_lane``
finds its M1 and every layer below identical to A0's (19 layers).

The top's A1 was run on the new top with 4 threads. The patch took 9
gates and the flop (budget 10 and 1) and touched 25 nets, and the window
route diverged, so the run was stopped in its fifth round:

::

    round 1:  0 sites blocked,  3 violations (1 short between _1439_ and _1440_,
              2 end-of-line keep-outs between _1440_ and its own kept wiring)
    round 2:  3 sites blocked,  4 violations
    round 3:  7 sites blocked, 15 violations
    round 4: 22 sites blocked, 37 violations, most of them between _1440_
              and the blocks of earlier rounds

None of the rounds reached the rule check of ``a1_final.tcl``, so the
routing again of a held net beside a new route (``eco_add_reroutes``,
this pass) did not come into play. Two causes are read from the logs:

- the window route blocks every marker that the router leaves, those
  between a net and its own kept wiring included, and a block beside a
  pin draws new end-of-line markers of its own;
- three spare inputs (``spare_27_1/A``, ``spare_40_3/A1``,
  ``spare_31_3/A1``) leave their tie nets, and their A0 vias, which reach
  past the pins, join the tie nets' wiring and go (FLW-0150), so M1 would
  change there and the comparison through M1 would fail.

The next attempt takes spares whose tie vias lie inside their pins, or
keeps such a via on the tie net where the pin's new route can reach it
without it, and blocks no marker between a net and its own kept wiring.

6. Sign-off and checks of the pass
==================================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Result
   * - ``marshal_lane``
     - SIGNOFF PASS, 29 checks, setup +7.9 ps at SS, hold +4.4 ps at FF
       (``runs/signoff_marshal_lane.txt``)
   * - ``marshal_lane_a1``
     - SIGNOFF PASS, 30 checks (``runs/signoff_marshal_lane_a1.txt``)
   * - ``marshal_packer``
     - setup at SS -1.6 ps at one endpoint (section 2), every other check
       passes; hold +1.5 ps at FF, port skew 31.4 ps, clock slew 43.8 ps
       at TT, static drop 0.39%, mutants 29 of 30 and 20 of 20. With the
       setup row in ``signoff/pending``, the run with ``--record`` ends in
       SIGNOFF OPEN with 27 checks passed
       (``runs/signoff_marshal_packer.txt``)
   * - Project checks
     - targets pass at every level (packer SLVT 21.86%, spares 2.445%,
       reach 23.36 um; top 10.65%, 3.007%, 23.28 um); the floorplan check
       passes at the lane and the top and fails at the packer on
       utilization alone (50.4%); scan shift passes at every level; the
       four-state simulation passes
   * - CI
     - ``.ci/run`` on a clean clone of commit ``2b295fa`` with an empty
       home: 18 passed, 0 failed
   * - ``marshal_top``
     - every check passes but two: levels, since the packer's run did not
       pass, and record, since setup at SS (+29.4 ps) differs from the
       seventh pass's recorded +9.3 ps; hold +7.0 ps at FF, clock slew
       42.3 ps at TT, port skew 30.4 ps at SS, static drop 0.96%, DRC and
       LVS pass (``runs/signoff_marshal_top.txt``)

7. Not run or open
==================

- The packer's setup at SS at one endpoint (sections 2 and 4), and so the
  top's levels check.
- The packer's routed utilization, 50.4% against 48% within a point.
- The top's A1 (section 5), and so its hand-off views and release 1.0.
- The trial of the packer's tree stage with a leaf balance window of
  15 ps gave -15.9 ps after global route and -17.0 ps after detailed
  route (TNS -281.6 ps, against -728.6 ps), the worst paths now from
  ``u_compactor.fill[0]_reg`` into ``str_data`` and into the reorder
  SRAMs' write data; its ECO stage had not ended when this record was
  written, and the top was not built on it.
- The removal of the packer's launch step changes a partition's clock
  tree, not the top's clock distribution or floorplan, and had no design
  review of its own.
- The hand-off views were not built again on this pass's databases.
