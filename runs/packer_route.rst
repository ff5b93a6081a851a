.. ---------------------------------------------------------------------------
.. packer_route.rst : packer clock tree and routing
.. ---------------------------------------------------------------------------

=====================================
Run record: packer clock tree, route
=====================================

The packer went on from its placed database (``3_3_place``, 32,382 cells,
WNS -42.3 ps) through the clock tree, global route, detailed route and the
final views, at 4 threads on a machine shared with other runs.

1. Clock buffers
================

The first tree was built of ``BUFx12_ASAP7_75t_L``. Its insertion delay at
the slow corner was over the partition's 300 ps budget.

::

    [INFO FLW-0112] clock core_clk corner slow sinks 6267 insertion_min_ps 308.1 insertion_mean_ps 350.3 insertion_max_ps 386.7 skew_ps 78.6
    [INFO FLW-0112] clock core_clk corner fast sinks 6267 insertion_min_ps 178.4 insertion_mean_ps 203.1 insertion_max_ps 225.7 skew_ps 47.2

The clock path of an ungated flop shows where the time goes. The register
tree starts with four delay buffers (115 ps) that the tree builder added to
balance it against the gated branches, whose 104 clock gates each drive
two levels of their own. The clock port's driver adds 40 ps.

::

      39.8   39.8 ^ core_clk (in)
      44.5   84.3 ^ delaybuf_22_core_clk/Y (BUFx12_ASAP7_75t_L)
      30.1  114.4 ^ delaybuf_23_core_clk/Y (BUFx12_ASAP7_75t_L)
      28.9  143.3 ^ delaybuf_24_core_clk/Y (BUFx12_ASAP7_75t_L)
      28.9  172.2 ^ delaybuf_25_core_clk/Y (BUFx12_ASAP7_75t_L)
      26.8  199.0 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)
       ...
      46.9  385.9 ^ clkbuf_leaf_79_core_clk_regs/Y (BUFx12_ASAP7_75t_L)

The same depth costs the clock gates' enable paths. A gate's clock pin
is reached at about 210 ps, but the flops that launch its enable sit at the
full insertion delay, so the gating check loses about 175 ps. The worst
path before repair was an enable of the assembly buffer, at -95 ps.

The tree was built again of ``BUFx12_ASAP7_75t_SL``. The SLVT share stays
far below its 35% limit. The following table compares both trees after the
repairs of the clock tree stage, on placement parasitics.

=============================  ===============  ===============
Figure                         LVT buffers      SLVT buffers
=============================  ===============  ===============
Insertion at SS, mean          350.3 ps         304.8 ps
Insertion at SS, max           386.7 ps         334.4 ps
Skew at SS                     78.6 ps          62.0 ps
Skew at FF                     47.2 ps          42.6 ps
Setup WNS before repair        -95.5 ps         -69.0 ps
Setup WNS after repair         -54.0 ps         -46.9 ps
Setup TNS after repair         -2,675 ps        -824 ps
Hold WNS after repair          -74.4 ps         -57.6 ps
Cells                          41,992           41,323
SLVT share                     13.5%            15.7%
=============================  ===============  ===============

The maximum insertion stays 34 ps over the budget, and the delay buffers
at the root are still the cause. A tree that drives the gated branches
from a lower level, or clock gates cloned closer to their flops, would
remove them.

2. Hold at the result inputs
============================

Hold repair after the tree left 328 endpoints failing, all of them pin
registers of the ``res_`` inputs. Every register-to-register hold path
passes. The input's minimum delay is 0 from the register nearest the mean
arrival, and the pin register is clocked 42 ps later than that register at
the fast corner, with the 5% derates on both.

::

    Startpoint: res_data[106] (input port clocked by core_clk)
    Endpoint: gen_lane[1].u_assembly.pin_beat[42]_reg
     194.3  194.3   clock network delay (propagated)
       0.0  194.3 v input external delay
      10.4  205.6 v input150/Y (BUFx2_ASAP7_75t_L)
     236.4  236.4   clock network delay (propagated)
       8.0  244.4   clock uncertainty
       6.0  250.4   library hold time
            -44.7   slack (VIOLATED)

Hold buffers on these inputs would break setup. The same input has about
50 ps of setup slack at the slow corner, where the 45 ps of hold buffers
needed at the fast corner cost about 120 ps, so the repair stops
(``RSZ-0064``) rather than trade one for the other. The fix lies in the
budget rather than in the flow. A minimum input delay that counts the
lane's own clock-to-output and the top-level wire (at least 40 ps at the
fast corner), or a pin register clocked from the root side of the tree,
would clear it. Neither is part of this run, and the flat timing of the
top is the real judge of these paths.

3. Stages
=========

The following table gives the stages with the SLVT tree, setup at the
slow corner and hold at the worst corner. The clock tree figures use
placement parasitics and the global route figures the routed wires'.

===================  ========  ============  ===========  ========  =========  =========  ==========  ==========
Stage                Cells     Cell area     Utilization  SLVT      WNS (ps)   TNS (ps)   Hold (ps)   Time (s)
===================  ========  ============  ===========  ========  =========  =========  ==========  ==========
Detailed placement   32,382    4,948 um2     45.1%        16.2%     -42.3      -375       (ideal)     124
Clock tree           41,323    5,749 um2     49.6%        15.7%     -46.9      -824       -57.6       289
Global route         41,794    5,792 um2     (none)       (none)    -61.3      -455       -47.4       475
===================  ========  ============  ===========  ========  =========  =========  ==========  ==========

Before its repair, hold failed at 4,869 endpoints (TNS -38 ns as the repair
counts it, with its margin), and it inserted 7,468 buffers. That
growth brings the spares to 1.97% of the cell area, below the 2% target,
although no spare was removed. Global route had no overflow and used
29.4% of the M2 to M6 resources (46.2% of M2, 40.1% of M4). Its repair
took setup TNS from -9,043 ps to -455 ps. The worst setup path is the one
of placement, from ``str_data[498]_reg`` to its output pin, whose register
sits beside its other load rather than at the pin.

The clock tree on the routed wires of global route reads a little later
than on the placement estimate.

::

    [INFO FLW-0112] clock core_clk corner slow sinks 6267 insertion_min_ps 283.6 insertion_mean_ps 317.8 insertion_max_ps 347.6 skew_ps 63.9
    [INFO FLW-0112] clock core_clk corner fast sinks 6267 insertion_min_ps 176.4 insertion_mean_ps 198.8 insertion_max_ps 223.5 skew_ps 47.1

4. Detailed route
=================

The first start of the stage stopped at once, since the router no longer
takes its own layer options.

::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now relies on ``set_routing_layers`` alone. Filler placement put
79,655 filler and decap cells in the rows, and the router's first
iteration took 31 minutes at 4 threads, with a peak of 15.8 GB.

::

    Completing 100% with 10968 violations.
    elapsed time = 00:31:10, memory = 15110.28 (MB).
    [INFO DRT-0199]   Number of violations = 15219.

The second iteration had brought the count to 11,806 at half of the
design after 24 minutes, at about the first iteration's pace.

::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 50% with 11806 violations.
        elapsed time = 00:23:40, memory = 15493.48 (MB).

The run was stopped there, before its deadline, so the packer has no
routed database, final views or GDS yet. The DRC report is written every
ten iterations, so the kinds of the first iterations' violations were not
seen. The spare clusters' tie nets of 138 pins each drew a router warning
(``DRT-0120``) but are not known to cause violations.

5. Not done
===========

* Detailed route to zero violations, the final views, the GDS and the
  routed picture.
* The floorplan check's layer items (no signal wire on M1) on a routed
  database.
* Sign-off timing on extracted parasitics. The flow's timing is an
  estimate beside it, and every figure that includes an SRAM arc rests on
  its typical view.
