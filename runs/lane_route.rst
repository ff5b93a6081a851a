.. ---------------------------------------------------------------------------
.. lane_route.rst : lane clock tree and global route
.. ---------------------------------------------------------------------------

===================================
Run record: lane clock tree, route
===================================

The lane went on from its placed database (``3_3_place``, 60,356 cells,
WNS -34.5 ps) through the clock tree and global route, at 8 threads on a
machine shared with other runs. It stopped there, because setup was not
close enough to met for a detailed route, as the second section explains.

1. Clock tree
=============

The first tree, of ``BUFx12_ASAP7_75t_L``, reached 342.5 ps at the slow
corner before repair, over the partition's 300 ps budget. The run was
stopped in its setup repair and the tree built again of
``BUFx12_ASAP7_75t_SL``, as in the packer (``packer_route.rst``). The lane
has 25 clock gates against the packer's 104, so its tree is shallower.
The following table gives both trees on placement parasitics, before
repair, and the SLVT tree after global route.

=====================  ============  ============  ==================
Figure                 LVT, placed   SLVT, placed  SLVT, global route
=====================  ============  ============  ==================
Insertion at SS, min   291.6 ps      261.4 ps      266.4 ps
Insertion at SS, mean  309.1 ps      282.6 ps      288.8 ps
Insertion at SS, max   342.5 ps      301.6 ps      308.2 ps
Skew at SS             50.9 ps       40.3 ps       41.8 ps
Insertion at FF, max   200.1 ps      192.4 ps      198.1 ps
Skew at FF             30.2 ps       30.5 ps       33.3 ps
=====================  ============  ============  ==================

The three SRAM clock pins were taken off before the tree and put on the
nearest register leaves after it.

::

    [INFO FLW-0110] 3 SRAM clock pins taken off the tree.
    [INFO FLW-0111] u_core.u_table.u_table0.u_macro/clk on leaf net clknet_leaf_24_core_clk_regs
    [INFO FLW-0111] u_core.u_table.u_table1.u_macro/clk on leaf net clknet_leaf_96_core_clk_regs
    [INFO FLW-0111] u_core.u_table.u_table2.u_macro/clk on leaf net clknet_leaf_200_core_clk_regs

2. Stages
=========

The following table gives the stages, setup at the slow corner and hold
at the fast corner. Global route figures use the routed wires' parasitics.

===================  ========  ============  ===========  ========  =========  =========  ==========
Stage                Cells     Cell area     Utilization  SLVT      WNS (ps)   TNS (ps)   Hold (ps)
===================  ========  ============  ===========  ========  =========  =========  ==========
Detailed placement   60,356    7,860 um2     48.6%        12.9%     -34.5      -1,184     (ideal)
Clock tree           64,724    8,291 um2     50.4%        16.8%     -65.0      -3,166     -34.5
Global route         64,940    8,310 um2     (none)       (none)    -76.1      -6,751     -33.8
===================  ========  ============  ===========  ========  =========  =========  ==========

The clock tree stage took 700 s and 2.5 GB, and global route 1,162 s and
3.5 GB. Global route had no overflow and used 23.4% of the M2 to M6
resources (45.1% of M3, 34.4% of M2). Hold repair after the tree inserted
3,194 buffers. Spares are 2.26% of the cell area after the tree.

The worst setup paths are the ones of placement, inside the digit
emitter, from ``u_emitter.lower_valid_reg`` to the ``u_emitter.lower_bcd``
registers. The tree adds 50 ps to them, since the launching flop sits at
the late end of the tree and the capturing flops at the early end.

::

    Startpoint: u_emitter.lower_valid_reg
    Endpoint: u_emitter.lower_bcd[34]_reg
                          306.1  306.1   clock network delay (propagated)
                                1228.6   data arrival time
                          256.4 1199.4   clock network delay (propagated)
                          -28.0 1171.4   clock uncertainty
                          -18.9 1152.5   library setup time
                                 -76.1   slack (VIOLATED)

The hold misses that remain are all at pin registers of inputs
(``tbl_data``, ``in_type``, ``in_tag``), for the reason given in the
packer's record: a minimum input delay of 0 from the register nearest the
mean arrival, a pin register clocked later than that register, and setup
that leaves no room for hold buffers.

3. Not done
===========

Detailed route, the final views and the GDS were not run for the lane. At
-76 ps and -6.75 ns of TNS after global route, a detailed route (about 40
minutes at 8 threads) would have ended with the same misses. The next
step is the emitter path, either in the RTL or by useful skew on the
``lower_bcd`` registers, which give the tree's 50 ps back, followed by
the input hold budget.
