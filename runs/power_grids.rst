.. ---------------------------------------------------------------------------
.. power_grids.rst : SRAM and partition grids that left shapes unjoined
.. ---------------------------------------------------------------------------

==================================================
Run record: SRAM and partition grids left unjoined
==================================================

Both failures were stopped by the supply check of the floorplan stage
(``check_power_grid`` on ``VDD`` and ``VSS``).

1. SRAM grid of a partition
===========================

The first lane grid had a macro grid over each SRAM with M5 straps of its
own. pdngen then cut the core grid's M2 rails and M5 straps at the SRAM
halos, failed hundreds of M2 to M5 via stacks, and left the end caps beside
the SRAMs without supply.

::

    [WARNING PDN-0110] No via inserted between M2 and M5 at (24.0000, 2.1520) - (24.1200, 2.1680) on VSS
    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_168_2_Right_489/VDD at location (63.234um, 47.790um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The SRAM grid now holds only the M4 to M5 connection, and the core grid's
M5 straps run on over the SRAMs and drop onto their M4 rails. Both nets
then read ``All shapes on net VDD are connected``.

2. Partition grid of the top
============================

The first top grid gave the partitions a macro grid with M7 straps of its
own at the core grid's pitch. Those straps replaced the core grid's M7 over
each partition, so the partitions' straps and M6 pins formed islands that
no via joined to the rest of the grid.

::

    [WARNING PSM-0039] Unconnected instance u_lane0/VDD at location (85.296um, 214.317um).
    [WARNING PSM-0039] Unconnected instance u_packer/VDD at location (278.280um, 47.337um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

Moving the macro grid to the partition boundary with no halo did not join
them either. The partition grid now holds only the M6 to M7 connection, with
the cut pitch that the V6 spacing rule needs, and the core grid's M7 straps
run across the partitions. Both nets then read as connected.
