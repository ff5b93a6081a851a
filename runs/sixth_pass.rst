.. ---------------------------------------------------------------------------
.. sixth_pass.rst : sixth pass, band repeaters and routed-database repair
.. ---------------------------------------------------------------------------

==========================================================
Run record: sixth pass, band repeaters and routed repair
==========================================================

The sixth pass takes the partitions from their clock tree, and the top
from its floorplan, to GDS again on the RTL of the freeze, at the pinned
thread counts (lane 8, packer 6, top 8). Each fix answers a miss of the
fifth pass (``runs/fifth_pass.rst``). The top's fixes were tried at
global route in scratch build folders on the fifth pass's partition
views, at 2 or 3 threads. Rows of ``runs/runs.csv`` begin with
``sixth_``.

1. Launch step and scan chain ends
==================================

The fifth pass's packer missed port skew at ``u_reader.capture[23]_reg``,
which the launch step had clocked two stages early, and which the chain
reorder then made the last flop before ``scan_out[2]``. Its clock slew
miss came from ``u_reader.queue_entry0[6]_reg``, hung on a net of the
tree's fourth level. Three changes follow (``doc/implementation.rst``,
sections 6 and 12.2):

- port registers are those in the fan-out of the inputs and the fan-in of
  the outputs, scan and test ports aside (868 of 6,267 registers in the
  packer, 216 in the lane);
- a moved clock pin with more than 50 ps of slew at SS on placement wires
  is hung one level further up behind a clock buffer of its own;
- a scan chain neither starts nor ends on a moved register.

The packer's log shows the slew rule at work:

::

    u_reader.queue_entry0\[6\]_reg: launch slack -21.8 ps, input slack 480.6 ps,
        clocked from launch_stage_78034 on clknet_2_1_0_core_clk_regs,
        since clknet_4_7_0_core_clk_regs gave 74.8 ps of slew, clock slew 17.5 ps

The first run of this pass compared the cone's names with the database's
escaped names, so that bracketed port registers such as
``head_tag[2]_reg`` were moved. It was stopped at the tree stage and run
again with the names taken from the database.

2. Threshold voltage swap on routed wires
=========================================

Setup repair by ``repair_timing`` stopped the tool on the routed top, so
the routed database gets a swap of each cell on a path within 5 ps of a
setup miss to its SLVT twin, which keeps outline, pins and metal
(``vt_swap.tcl``). On the fifth pass's routed lane, 58 swaps took setup at
SS from -10.2 to +1.9 ps with hold unchanged, in 2 s. The swap runs in the
ECO stage before hold repair and again in a stage of its own on the final
wires (``5_4_vt``). Two faults were found on the way:

- in the ECO stage, the lane met setup by 6.7 ps after its swap on
  estimated wires for the electrical repair's new buffers, and missed by
  24.9 ps once they were routed, since that repair had split a net of 32
  loads behind a ``BUFx2``; the final swap recovers only 4.9 ps of it,
  because the path is SLVT already;
- after a swap taken back for hold, the timer's worst slack was stale
  (-1171 ps on the packer while every reported path met) until the
  extracted wires were read again, which the final stage now does. The
  ECO stage carries the same stale figure to its hold repair, and its own
  extraction after the route reports correct figures.

3. Band repeaters at the top
============================

The fifth pass's top had 49 pins over the slew limit, up to 571 ps at SS.
Each lies at the far end of a net that crosses the lane band over a lane
on M7:

::

    net4929   wire4929/Y (BUFx16f) at (29.1, 326.8) to wire3427/A at (89.1, 94.4)
              M7 231 um, M6 52 um; 3.98 kOhm and 76.3 fF extracted

The global route's estimate of such a net counts about 43 fF, and its
repair saw no miss. Windows of twelve rows now stand in the west strip and
each channel, and detailed placement puts one repeater on every crossing
net (``doc/implementation.rst``, section 3.5). The first trials found the
crossing nets only after legalization, since global placement leaves
cells over the lanes, and showed that a ``dont_touch`` repeater stops
``repair_design`` (RSZ-3006), so the stages' setup repair skips buffer
removal instead. The trial placed 91 repeaters (50, 18 and 23 in three
windows) and 2 more after the chain reorder.

4. Partition balance on extracted wires
=======================================

Routed, the fifth pass's top tree came out 79 ps faster than at the tree
stage, and the partitions' delay stages did not. Measured on its routed
database, the inner lanes' registers came about 62 ps after the top's and
the packer's 25 ps before them:

::

    u_lane1: mean 504.7 ps against the top's 441.9 ps, 3 of 10 stages of 22.2 ps removed
    u_packer: mean 417.1 ps against the top's 441.9 ps, 1 of 1 stages of 30.6 ps added

The top's ECO stage now sets each partition's chain again on the extracted
wires (``partition_balance.tcl``). On that database the step moved the lanes
to within 6 ps of the top's mean, and the table paths into ``u_lane3`` then
missed setup by 62 ps on the same wires before any reroute.

The pass itself measured the same gaps on its routed top, and the step
took one or two stages from each lane and added one to the packer:

::

    u_lane1: mean 488.2 ps against the top's 449.2 ps, 2 of 9 stages of 22.2 ps removed
    u_packer: mean 426.4 ps against the top's 449.2 ps, 1 of 1 stages of 30.8 ps added

5. Late capture registers at the top
====================================

The routed top of this pass missed setup only from ``col_type[1]`` into
three ``reserve_tag`` registers, by up to 103.3 ps on its extracted wires,
and met every other path. The registers' clocks lay 11 ps after the mean
arrival, from which the input budget of 380 ps counts, so the ECO stage's
late capture step (``ECO_LATE_CAPTURE``) could add one stage of about
20 ps before the register left the window of 40 ps:

::

    u_distributor.reserve_tag\[7\]_reg: input slack -103.3 ps, output slack 91.0 ps,
        clock 460.0 ps against a mean of 449.1 ps, 1 stages

The miss is a logic depth one: the cone takes 527 ps against the input
budget of 563 ps before any wire, and no clock step within the port skew
limit of 47 ps closes it.

6. Ideas tried and dropped
==========================

The following table gives the top at global route in the trials, each
from the same RTL and the fifth pass's partition views.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trial
     - Setup WNS, SS
     - Setup TNS
     - Worst path
   * - Fifth pass
     - -16.7 ps
     - -16.7 ps
     - ``col_type`` to ``reserve_tag``
   * - Clock wires estimated on M6
     - -53.4 ps
     - -130.8 ps
     - ``col_type`` to ``reserve_tag``
   * - Band repeaters
     - -74.3 ps
     - -217.2 ps
     - ``col_type`` to ``reserve_tag``
   * - Band repeaters, leaf window 25 ps
     - -74.2 ps
     - -202.7 ps
     - ``col_type`` to ``reserve_tag``

The M6 estimate moved the tree stage's mean by 5 ps only (515.6 against
520.6 ps), while most of the gap to the routed tree opens between global
and detailed route, so it was dropped. Balancing the top towards its mean
raised no group, and a window of 25 ps added 326 delay stages and cut the
top's skew at global route from 74.5 to 27.5 ps, but left the worst path
where it was: the input cone from ``col_type[1]`` into
``u_distributor.reserve_tag[6]_reg`` takes 527 ps of logic against an
input budget of 563 ps, and its placement varies by 40 ps from run to run.
The 25 ps window was dropped. The band repeaters stay for the slew limit,
which only the routed wires show.

7. Sign-off and checks of the pass
==================================

Each level had a sign-off run on its final database (excerpts in
``runs/signoff_marshal_lane.txt``, ``_packer.txt`` and ``_top.txt``). The
top's run left out DRC, which takes about an hour there, and the record,
which a partial run cannot check; its levels check ran on its own after
the partitions' runs. The top was placed and routed on the lane's views
from its first ECO run of this pass, whose abstract LEF may differ from
the final one in an obstruction edge, and its sign-off read the final
views.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Level
     - Verdict
     - Checks that failed or stayed open
   * - Lane
     - PASS, 29 passed
     - none; setup +7.9 ps at SS, hold +4.4 ps at FF, static drop 0.17%
   * - Packer
     - PASS, 29 passed
     - none; setup +4.4 ps at SS, hold +3.5 ps at FF. A first run with a
       swap margin of 5 ps missed output setup by 1.2 ps at 12 ``str_``
       outputs, which the flow had met by 5.0 ps.
   * - Top
     - FAIL, every group but DRC and record
     - slack (setup -68.9 ps at SS over 3 endpoints), electrical (slew at
       3 pins, up to 404.4 ps), clocks (clock slew 62.6 ps at TT at 18
       pins behind ``u_distributor.g_lane[3].u_lane_gate.u_icg_copy3``);
       routing, LVS, hold, IR drop (0.97%) and levels pass

Flat timing through every level (``make check-flat-*``) gave the
following figures. Shift mode gives the same insertion, skew and hold.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - SS
     - FF
   * - core_clk insertion
     - 391.4 to 492.0 ps
     - 272.7 to 352.0 ps
   * - core_clk skew
     - 100.6 ps (limit 100 ps; 168.3 ps in the fifth pass)
     - 79.3 ps
   * - Setup, functional mode
     - -67.9 ps over 4 endpoints
     - \+183.4 ps
   * - Hold
     - \+20.4 ps
     - \+2.7 ps

The targets check passes in both partitions (SLVT share 11.0% and 19.6%,
spares 2.16% and 2.41%, reach at most 24.72 um). At the top it fails the
spare reach, 118.16 um at the rows of the band repeater windows, which
hold repeaters only (SLVT 9.1%, spares 3.10%). Revision A1 of the lane was
made again on this lane, and its M1 is the same as A0's
(``make check-m1-marshal_lane``).
