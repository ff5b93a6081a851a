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
