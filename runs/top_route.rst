.. ---------------------------------------------------------------------------
.. top_route.rst : top level on the routed partitions, clock tree and route
.. ---------------------------------------------------------------------------

=====================================================
Run record: top on the routed partitions, tree, route
=====================================================

The top was placed again on the abstracts of the routed partitions
(``partition_route.rst``) and taken through its clock tree to global
route three times, at 8 to 10 threads. Global route overflowed each time,
so the top has no detailed route, GDS or whole sign-off run yet.

1. Clock tree
=============

The first trees were tried with the partitions on the tree builder's
macro tree, in scratch runs on the views of the partitions' global route
databases. The builder balanced the macro tree against the register tree
with the partitions' insertion delay, but left the top's own registers
470 ps apart. On the placed partitions' views, whose clock pin is the
unbuffered net of every flop, it added 1,560 delay buffers.

::

    [INFO FLW-0112] clock core_clk corner slow sinks 1257 insertion_min_ps 422.1 insertion_mean_ps 804.5 insertion_max_ps 891.7 skew_ps 469.6

The partitions' clock pins are now taken off before the tree is built, and
hung on the port side of it afterwards. Buffers are then added at the port
ahead of the top's tree or ahead of the partitions, whichever side is
early, until the mean arrival of the partitions' registers (pin arrival
plus the midpoint of the view's clock tree path) and that of the top's
registers agree within 12 ps at the slow corner. Wide clock gates are
copied next to each group of 24 registers, so that a gate's clock pin is
reached close to its registers' arrival.

::

    [INFO FLW-0118] 49 clock gate copies added.
    [INFO FLW-0119] core_clk: 1 tree and 6 partition delay stages, partition registers 480.5 ps, top registers 484.4 ps

The clock port was moved from the west end to the middle of the north edge,
which took about 100 ps off the wire from the port to the root. The
following table gives the trees on placement parasitics. Skew is that of
the top's own registers.

============================  ==============  ==============  ==============
Figure                        Macro tree      Port side,      Port side,
                                              rows by lanes   no rows by lanes
============================  ==============  ==============  ==============
Top registers, mean at SS     804.5 ps        484.4 ps        609.3 ps
Partition registers, mean     (not balanced)  480.5 ps        616.1 ps
Top registers, max at SS      891.7 ps        567.2 ps        807.1 ps
Skew of the top's registers   469.6 ps        238.8 ps        335.8 ps
============================  ==============  ==============  ==============

With no rows level with the lanes (section 2), the top's registers are
split between the distributor strip and the south-west corner, and its
tree grows by about 125 ps. Insertion then passes the 600 ps limit, and
the gated and ungated branches stay more than 100 ps apart.

2. Global route
===============

Each global route overflowed. The following table gives the overflow and
the nets behind it.

=====================================  ==========  ======  ==========================================
Placement                              Overflow    Nets    Nets behind it
=====================================  ==========  ======  ==========================================
scan ports beside the lanes, rows in   5,376       30      scan port buffers and spare clock beside
the west strip and the channels                            the first lane, reached across it
scan ports above and below the lanes   6,339       42      buffers in the channels between lanes,
                                                           reached across a lane
no rows level with the lanes           37,041      111     nets from the distributor strip to the
                                                           south of the lanes, straight over a lane
=====================================  ==========  ======  ==========================================

A lane's view blocks M1 to M6, so over a lane only M7 is free. In all three
runs the router left M7 empty and reported the overflow on M3, M5 and M6,
where a lane has no capacity, instead of taking M7 or the plain channels
between the lanes.

::

    M3             2087264         95958            4.60%             0 /  3 / 26309
    M5             1650643         24891            1.51%             0 /  1 / 1631
    M6             1072461         68436            6.38%             8 /  0 / 9083
    M7             1561529             0            0.00%             0 /  0 /  0

A trial with 95% of M3 and M5 held back moved 27,895 units of demand to M7,
but still overflowed by 40,178, now also on M7 and M6. A second trial
moved the 1,849 cells within 4 um of the lanes' band 4 um further out, in
case the router could not climb to M7 in a routing cell that straddles a
lane's edge. It still left 114 nets congested, so that is not the cause. The nets that cross
the lane band are those of the plan's floorplan: the distributor stands
north of the lanes, and the AHB-Lite slave, the bridge, the register block
and the reset logic south-west of them.

3. Three-dimensional global route
=================================

The router's guides showed the cause. A net from the distributor strip
to the south of the lanes had its whole length over the first lane on M3,
and no guide of the top used M7 at all.

::

    net3350
    65550 94620 66120 326040 M3

OpenROAD's other global router, CUGR (``global_route -use_cugr``), routes
in three dimensions. On the same database it put that net on M7 over the
lane, used M7 for 1,031 guides, and left a wire overflow of 174 against
37,041.

::

    65550 94620 66120 326040 M7
    Total wire overflow:   174

The top's global route now uses CUGR (``marshal_top_GLOBAL_ROUTER``), and
the partitions keep FastRoute. The resizer cannot build its trees from
CUGR's routes (RSZ-0074), so the top keeps the repairs of its clock tree
stage. Global route at 14 threads left a wire overflow of 230, and the
detailed route then ended with no violation after seven iterations
(3,093, 155, then 3 to 0) in 29 minutes and 16.6 GB.

The following table gives the routed top on extracted wires.

=============================  ==============
Figure                         Routed top
=============================  ==============
Setup WNS at SS                -178.2 ps
Setup TNS at SS                -4,028 ps
Hold WNS at SS / FF            -172.5 / -145.0 ps
Top registers, mean at SS      592.8 ps
Top registers, max at SS       695.3 ps
Skew of the top's registers    344.9 ps
=============================  ==============

The stream-out first stopped on a KLayout call that this version lacks
(``CellMapping.create_missing_mapping``), and now maps the partitions'
cells with ``from_names_full``. It then wrote the top's GDS with both
partitions' layouts in place (``runs/marshal_top_route.png`` shows the
routed top, with the M7 wires over the first lane). The whole sign-off
run and flat timing on these views have not been run.

4. Second pass
==============

The top was built again from its sources on the final abstracts of the
second partition pass (``partition_route.rst``, section 8), at 8 threads,
with the clock tree by region of ``top_clock.rst``. CUGR left a wire
overflow of 251, and detailed route ended with no violation after six
iterations (978, 176, 55, 3, 3, then 0) in 77 minutes and 14.8 GB. The
final stage found 492 delay-stage nets that bore the name of a cell, since
``insert_buffer`` appends the same number to a buffer's and its net's
names, and the sign-off command's netlist reader stopped on them. The
final stage now renames them, and was run again on the same routed
database. The following table gives the routed top on extracted wires in
the flow's own timing, against the first pass.

=============================  ==============  ==============
Figure                         First pass      Second pass
=============================  ==============  ==============
Cells                          10,517          10,722
Setup WNS at SS                -178.2 ps       -68.3 ps
Setup TNS at SS                -4,028 ps       -1,178 ps
Hold WNS at SS / FF            -172.5 / -145   -57.7 / -77.8 ps
Top registers, min at SS       (not read)      441.9 ps
Top registers, mean at SS      592.8 ps        550.3 ps
Top registers, max at SS       695.3 ps        603.6 ps
Spread at SS / FF              344.9 / (n/a)   161.7 / 106.3 ps
=============================  ==============  ==============

On placement parasitics after the tree the spread was 82 ps at SS and
setup -88.2 ps. On CUGR's routes it read 165 ps and -293.5 ps, and the
resizer cannot repair on those routes (RSZ-0074), so the top keeps the
repairs of its tree stage and the routed spread is about twice the
placed one.

The project's flat timing check (``make check-flat-slow``,
``check-flat-fast``) linked the top with the final netlists and SPEF of
all five partitions, 302,113 cells and 14 SRAMs, and gave the following
lines.

::

    FAIL setup                worst slack -89.5 ps, TNS -32889.0 ps (limit 0.0 ps)
    FAIL hold                 worst slack -57.7 ps, TNS -150.5 ps (limit 0.0 ps)
    FAIL core_clk_insertion   32570 sinks, min 441.9 mean 551.6 max 610.5 ps at u_lane3/u_core.u_table.u_table0.u_macro/clk (limit 600 ps)
    FAIL core_clk_skew        168.6 ps, earliest u_registers.fallback_count[8]_reg/CLK (limit 100 ps)
    PASS hclk_insertion       201 sinks, min 139.0 mean 150.6 max 156.4 ps at table_entry[51]_reg/CLK (limit 600 ps)
    FAIL hold (fast)          worst slack -77.8 ps, TNS -1965.5 ps (limit 0.0 ps)
    FAIL core_clk_skew (fast) 112.7 ps, earliest u_registers.fallback_count[8]_reg/CLK (limit 100 ps)

The whole sign-off run of the top (third start, with the crossings
listed) had given these verdicts when the work stopped: lock, design,
size, bench, structure, equivalence, crossings, parasitics, placement,
corners, grid, coverage, constrained, exceptions, SDC, gate simulation,
macros, RTL, power, IR drop (0.97% on VDD, 0.84% on VSS), routing and
mutants (27 of 30, 18 of 20) pass. Slack is open (setup -66.1 ps from the core
reset register to a lane's reset pin, hold -77.8 ps at FF on scan paths
between spare flops). Three checks fail that were not yet on the pending
list, which now holds them: slew over 320 ps at 22 to 44 pins, clock
slew at TT up to 103 ps against 60 ps at 105 register clock pins, and
LVS, which found the partitions' cells in the top's GDS unlike their own
GDS and traced no connection. DRC had not reported.

5. Whole sign-off run
=====================

The top's LVS had found each partition's cell in the top's GDS unlike the
partition's own GDS. The stream-out had filled each partition's outline
with ``copy_tree_shapes`` under a ``from_names_full`` cell mapping, which
copies shapes but no instances: the lane's cell in the top's GDS held 828
instances (vias and SRAM outlines) against 822,857 in its own GDS, and no
standard cell. The stream-out (``flow/common/gds.py``) now marks each
partition's outline as a ghost cell and reads the partition's GDS into
the layout with ``SkipNewCell``, so that the reader fills the outline and
the partition's instances refer to the kit's cells already read. It then
writes the merged partition alone and compares it with the partition's
own GDS with KLayout's ``strmcmp``, and stops on a difference. Seen to
fail: the lane's cell as the earlier merge had written it differs from the
lane's GDS under the same comparison; the new merge equals it, for both
partitions.

The top's GDS of the second pass was streamed again this way, and a whole
sign-off run (``signoff run signoff/marshal_top.toml -j 6 --record``, the
RTL of ``19f25d8`` with the configuration and pending list of this
commit's parent) ended as follows (excerpt in ``signoff_marshal_top.txt``,
figures in ``signoff.csv``)::

    SIGNOFF OPEN marshal_top (not signed off): 25 passed; open: slack,
    clocks, electrical, levels

LVS passes (7 of 7 items) and DRC passes (3 of 3; the deck ran on 371 of
the die's 1,855 windows, in 75 minutes of the run's 80). Every failure is
on the pending list with its figure: setup -66.1 ps at SS (core reset
register to a lane's reset pin, 51 endpoints), hold -77.8 ps at FF (scan
paths between spare flops, 140 endpoints), slew over 320 ps at 22 to 44
pins, clock slew at TT up to 103 ps against 60 ps at 105 of 1,432
register clock pins, and the levels check, which reads the partitions'
open runs. The LVS row is off the pending list.

The clock slew misses were read in the flow's own timing of the routed
top at SS: 80 register clock pins over 80 ps lie on one leaf delay stage
of ``balance_leaves``, a BUFx12 ahead of 101 registers (113 ps), and two
lanes' clock pins had 206 and 213 ps, at the end of a long wire from the
group's delay chain. The clock tree stage now splits a raised group into
groups of at most 24 registers by place, each behind its own chain, and
puts a buffer beside each partition's clock pin. On the placed top of the
second pass, with the earlier abstracts (a trial of the tree stage alone,
3 threads), the worst register clock pin then read 69 ps at SS on
placement parasitics, and no partition pin was among the worst ten.

6. ECO on the routed top
========================

The ECO stage (``flow/common/eco.tcl``, stage ``5_3_eco``) was tried on
the routed top of the second pass, at 4 threads in a folder of its own.
It reads the stage's SPEF for each corner, removes the fillers, repairs
hold, legalizes the new cells with every other cell locked, removes the
wires of the nets whose pins changed or moved, and routes those nets
again from the guides kept in the database. Setup repair is left out:
``repair_timing -setup`` stopped the tool (signal 11) on this database,
with buffering and without it.

=============================  ==============  ==============
Figure (flow's own timing)     Before the ECO  After the ECO
=============================  ==============  ==============
Setup WNS at SS                -55.2 ps        -54.0 ps
Hold WNS at FF                 -85.1 ps        -12.1 ps
Hold WNS at SS                 (not read)      +11.2 ps
=============================  ==============  ==============

The repair placed 41 hold buffers; 167 cells were legalized and 549 nets
routed again, and detailed route ended with no violation. The stage took
152 minutes, most of it in detailed route, which worked over the whole
die in each iteration. The top's registers then read 434 to 579 ps at SS,
145 ps apart. A final stage and a sign-off run on this database were not
run to their end, so these figures are the flow's own.

7. Not done
===========

* Setup repair on the routed database, which stops the tool.
* The insertion limit: the latest sink reads 610.5 ps at SS in flat
  timing, a lane's table SRAM, and the spread is 168.6 ps.

The top on the narrow-mode lane, with the ECO stage run to its end, is
recorded in ``narrow_pass.rst``.
