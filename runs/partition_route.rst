.. ---------------------------------------------------------------------------
.. partition_route.rst : both partitions from placement to GDS
.. ---------------------------------------------------------------------------

==========================================
Run record: partitions from placement to GDS
==========================================

Both partitions went on from their placed databases on the outlines of
exact aspect (``outline_aspect.rst``) through the clock tree, global and
detailed route and the final views to GDS, the lane at 8 threads and the
packer at 6, side by side. The flow is that of commit ``b2e8aa6``, with the
RTL unchanged since the placement.

1. Changes before the run
=========================

The earlier clock tree and route runs (``lane_route.rst``,
``packer_route.rst``) left three causes, and each got a fix.

* Hold at the input pin registers failed by up to 45 ps with a minimum
  input delay of 0, and hold buffers there would have cost three times
  their delay in setup. Every partition input but ``str_ready`` is driven
  by a pin register outside, so its minimum input delay is now 35 ps
  (Marshal-CVT constraints, section 4.1).
* The packer's first detailed route pass took 31 minutes at 4 threads with
  80,000 filler and decap cells in the rows. They now go in after the
  router, since they carry only the rails on M1 and no signal uses M1.
* Hold repair used a margin of 15 ps and inserted 7,468 buffers in the
  packer. The margin is now 8 ps, which still covers the 4 to 6 ps that
  flat timing loses against a block alone.

2. Stages
=========

The following table gives each stage, with setup at the slow corner and
hold at the worst corner. The clock tree and global route figures use
estimated and global route parasitics, and the final ones the wires
extracted with the kit's rules.

===========  ============  ========  ==========  =====  =====  ======  =========  =========  =========
Level        Stage         Cells     Area (um2)  Util   SLVT   Spare   WNS (ps)   TNS (ps)   Hold (ps)
===========  ============  ========  ==========  =====  =====  ======  =========  =========  =========
lane         placement     59,401    7,777       49.7%  11.5%  2.32%   -8.2       -26        (ideal)
lane         clock tree    62,494    8,124       51.2%  16.3%  2.22%   -53.5      -1,461     -0.5
lane         global route  62,762    8,149       51.3%  18.1%  2.21%   -73.9      -5,433     +8.0
lane         final         62,762    8,149       51.3%  18.1%  2.21%   -45.9      -1,371     -3.9
packer       placement     32,582    4,967       47.5%  16.0%  2.29%   -37.0      -361       (ideal)
packer       clock tree    39,545    5,629       51.4%  16.4%  2.02%   -47.4      -1,429     +3.5
packer       global route  40,382    5,692       51.8%  16.4%  1.99%   -41.8      -2,514     +2.4
packer       final         40,382    5,692       51.8%  16.4%  1.99%   -43.4      -1,574     +2.4
===========  ============  ========  ==========  =====  =====  ======  =========  =========  =========

Global route had no overflow on either partition. Hold repair after the
tree inserted about 5,500 buffers in the packer, against 7,468 before.
Most of them sit on the scan paths between neighbouring flops, which the
functional SDC times with ``scan_en`` free. The packer's spare cells fall
from 2.02% to 1.99% of the cell area as the repairs add cells, below the
2% target, while the lane keeps 2.21%.

3. Clock trees
==============

The following table gives the insertion delay of ``core_clk`` to every
flop and SRAM clock pin on the extracted wires.

=========================  ========  ========
Figure                     Lane      Packer
=========================  ========  ========
Insertion at SS, mean      253.0 ps  283.5 ps
Insertion at SS, max       272.3 ps  314.7 ps
Skew at SS                 48.7 ps   60.5 ps
Insertion at FF, max       178.3 ps  200.4 ps
Skew at FF                 40.3 ps   42.2 ps
=========================  ========  ========

The lane is within the partition's 300 ps. The packer is 15 ps over, for
the same reason as before: its 104 clock gates make the tree builder add
delay buffers at the root of the register tree.

4. Detailed route
=================

Both routes ended with no violation. The following table gives the
router's count after each iteration.

========  ======  =====  =====  ===  ===  ===  ===  ===
Level     0       1      2      3    4    5    6    7
========  ======  =====  =====  ===  ===  ===  ===  ===
lane      13,808  1,332  690    25   0
packer    14,542  2,423  1,866  65   8    5    5    0
========  ======  =====  =====  ===  ===  ===  ===  ===

The lane's route took 50 minutes and 22.0 GB, the packer's 114 minutes and
16.6 GB. The packer's first iterations ran at about a third of the lane's
pace per violation, in the strip between its SRAMs' pins and the logic.

5. Worst paths
==============

The lane's worst setup path is the one of placement, from
``u_emitter.lower_valid_reg`` to the ``u_emitter.lower_bcd`` registers,
about 800 ps of logic. Its capture flops are clocked 71 ps before its
launch flop.

::

      279.8  279.8   clock network delay (propagated)
                     ...
            1150.3 v u_emitter.lower_bcd[56]_reg/D (SDFHx1_ASAP7_75t_L)
      208.6 1151.6   clock network delay (propagated)
                     ...
             -45.9   slack (VIOLATED)

The packer's is a path into the odd reorder SRAM, from a record tag of the
first lane's assembly stage. The lane's hold misses, 3.9 ps at the fast
corner, are at the data inputs of a table SRAM from the table write
registers (``tw_data``). The SRAM has a typical view only, so its hold
time carries the 10% derate of the constraints.

6. Sign-off
===========

The whole sign-off run of each partition (``signoff run --record``,
``runs/signoff.csv``) passed the bench, coverage, mutants, gate
simulation, equivalence, crossings, placement, macros, grid, routing,
antennas, power, DRC, LVS, corners, parasitics, clocks, SDC and exception
checks. The following table gives the items that failed.

===========  =====================================================================
Level        Items that failed
===========  =====================================================================
lane         setup -45.9 ps at SS (79 endpoints), output setup -8.3 ps, hold
             -3.9 ps at FF (12 endpoints), slew over 320 ps at 61 to 66 pins,
             VDD drop 0.510% against 0.5%
packer       setup -43.4 ps at SS (121 endpoints), output setup -25.7 ps, slew
             over 320 ps at 76 to 158 pins, four unread tag inputs
===========  =====================================================================

The unread inputs are the top tag bit of each lane, which the packer does
not need, and its configuration now lists them with that reason. Every
check that passed was also on the pending list, so both runs ended in
FAIL. With the list brought in line, a second run of each ended as
follows, on the same databases.

::

    SIGNOFF OPEN marshal_lane (not signed off): 24 passed; open: ir, slack, electrical
    SIGNOFF OPEN marshal_packer (not signed off): 25 passed; open: slack, electrical

The project's scan shift simulation passes on both final netlists, 128
bits through each of the four chains of 1,566 or 1,567 flops, and the
four-state simulation of the RTL passes.

7. Repairs on the routed database
=================================

An ECO stage was tried on the routed lane: extraction, ``repair_design``
and setup and hold repair on the extracted wires, legalization of the new
and resized cells with the others locked, the wires of every touched net
removed, and an incremental global and detailed route. The repairs touched
461 cells and 1,007 nets, but the router's first pass ran to 1.4 million
violations at 23.8 GB, and the packer's run went the same way. Both were
stopped. The stage is left out of the flow until the cause is found.

::

    [INFO FLW-0122] ECO: 461 cells new, resized or moved, 1007 nets to route again.
        Completing 80% with 1395273 violations.
        elapsed time = 00:16:08, memory = 23802.29 (MB).

8. Second pass
==============

Both partitions were built again from their sources on a new machine,
with the flow scripts of commit ``a5c2c61`` and the same RTL, the lane at 8
threads and the packer at 6, side by side. Detailed route again ended
with no violation, in four iterations each (the lane in 64 minutes, the
packer in 143). The lane repeated its first pass within a picosecond, and
the packer's placement came out the same, but its tree differed by 34
cells and its routed setup by 24 ps. The following table gives both passes.

===========================  ===============  ===============  ===============  ===============
Figure                       Lane, first      Lane, second     Packer, first    Packer, second
===========================  ===============  ===============  ===============  ===============
Cells routed                 62,762           62,750           40,382           40,377
Setup WNS at SS              -45.9 ps         -46.4 ps         -43.4 ps         -67.8 ps
Output setup at SS           -8.3 ps          -8.5 ps          -25.7 ps         -29.7 ps
Hold WNS at FF               -3.9 ps          -3.5 ps          +2.1 ps          +3.9 ps
Slew misses at SS / FF       61 / 66 pins     34 / 56 pins     76 / 158 pins    114 / 157 pins
VDD drop                     0.510%           0.508%           0.263%           0.26%
Spare area                   2.21%            2.21%            1.99%            1.995%
===========================  ===============  ===============  ===============  ===============

The packer's worst path is now from the compactor's fill count
(``u_compactor.fill[1]_reg``) into the output skid register. The lane's
slew misses are the loads of one net of 122 pins, which a placement
buffer (``place8074``, ``BUFx24_ASAP7_75t_L``) drives; the repairs judge
slew on estimated wires and left it whole. The whole sign-off runs
(``runs/signoff.csv``) ended as follows.

::

    SIGNOFF OPEN marshal_lane (not signed off): 24 passed; open: ir, slack, electrical
    SIGNOFF OPEN marshal_packer (not signed off): 25 passed; open: slack, electrical

The scan shift simulation passes on both final netlists and the
four-state simulation on the RTL. The targets check passes on the lane
and fails on the packer's spare area (1.995%), and the floorplan check
passes on the lane and fails on the packer's utilization, 51.7% routed
against 48% within a point. Both are on the pending list.

9. Not done
===========

* The lane's emitter path and the clock gates' enable paths call for RTL
  changes, and the packer's insertion delay for gates nearer their flops.
  Neither is part of this run.
* The GDS of each partition holds the SRAMs as empty cells, since the kit
  has no layout for them.
