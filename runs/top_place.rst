.. ---------------------------------------------------------------------------
.. top_place.rst : top placement on the placed partitions' abstracts
.. ---------------------------------------------------------------------------

============================
Run record: top placement
============================

The top was placed on the abstracts of the lane and the packer that the
runs "Lane placement" and "Packer placement" left, with 8 threads. Its core
is 529.20 x 354.24 um (die 533.52 x 358.56 um), 3:2 from the width of the
west strip, four lanes and three 12 um channels. The distributor strip
above the lanes is 29 um tall.

The following table gives the stages. Utilization counts the partitions as
macros.

===================  ========  ============  ===========  ==========  ==========  ===========  ===========
Stage                Cells     Cell area     Utilization  SLVT        WNS (ps)    TNS (ps)     Time (s)
===================  ========  ============  ===========  ==========  ==========  ===========  ===========
Synthesis            5,619     893 um2       (none)       9.7%        (none)      (none)       12
Floorplan            5,619     893 um2       67.4%        9.7%        -182        (ideal)      209
Global placement     7,513     1,074 um2     67.5%        4.7%        -1,770      -39,872      130
Repair               7,808     1,125 um2     67.5%        5.2%        +10.8       0            24
Detailed placement   7,808     1,125 um2     67.5%        5.2%        +7.2        0            219
===================  ========  ============  ===========  ==========  ==========  ===========  ===========

Most of the floorplan and detailed placement time goes to the power grid
check of the whole core. The worst path runs from the ``col_type[1]`` pin
through the distributor's tag reservation, after the 380 ps outside
budget.

::

    Startpoint: col_type[1] (input port clocked by core_clk)
    Endpoint: u_distributor.reserve_tag[7]_reg
                      380.0  380.0 ^ input external delay
         1    5.4   30.6   13.6  393.6 ^ col_type[1] (in)
         ...
         1    0.8   14.5   32.3  892.1 v _9285_/Y (AND2x2_ASAP7_75t_R)
                                7.2   slack (MET)

Paths into the partitions are timed against their abstracts' arcs, which
are estimates from the placed partitions with ideal clocks. A global route
as a congestion estimate showed no overflow, with 4.3% of the M2 to M7
resources used.

The first top run had 177 spare clusters, 26% of the top's cell area,
because every tile centre that fell on a partition had moved to its edge.
Dropping the sites that others already reach, and using a smaller cluster
where the reach alone exceeds the 2.2% target, left 87 clusters of 8 cells,
7.3% of the top's cell area, with no row point farther than 23.1 um from a
cluster. The first run also spread the AHB-Lite pins along the whole west
edge, which drew the slave's logic up the west strip. They now face the
south-west corner, and the scan pins stand above them.

A last run placed the top on the abstracts of the partitions placed on
outlines of exact aspect (run record "Outlines of exact aspect"), with the
lane pitch rounded down to the grid and the spare sampling of the edge
rows. The channels were 12.02 um in the run before it and are 11.98 um now.
Setup WNS at SS is +10.2 ps with no negative slack, on 7,704 cells at
68.8% with the partitions counted as macros. The target check still finds
one point, the south-west corner of the core, 25.18 um from the nearest
cluster against 25 um:

::

    FAIL spare_reach      worst 25.18 um at (2.2, 2.2) over 12944 points on a 1.99 x 2.00 um grid (limit 25 um)

The spare script measures 24.3 um to the planned site, but legalization
moves the cluster's cells about a micron. That miss is open.
