.. ---------------------------------------------------------------------------
.. constraints.rst : timing budgets and exceptions of Marshal-CVT
.. ---------------------------------------------------------------------------

=======================
Marshal-CVT constraints
=======================

Marshal-CVT is timed at three levels, ``marshal_top``, ``marshal_lane`` and
``marshal_packer``, in two modes, ``func`` and ``shift``. Each level has one
SDC for each mode. The SDCs are in ps and fF, as the ASAP7 libraries are. The
flow and sign-off read the same files, at the slow corner (SS, 0.63 V,
100 C) for setup and at every corner for hold.

1. Files
========

The following table lists the constraint files. ``LEVEL`` stands for each of
the three level names.

============================================  ==========================================================
File                                          Content
============================================  ==========================================================
``constraints/LEVEL.func.sdc``                functional mode: periods, ``scan_en`` held low
``constraints/LEVEL.shift.sdc``               scan shift mode: 100 MHz on every clock, ``scan_en`` high
``constraints/common/LEVEL.tcl``              the level's constraints, shared by both modes
``constraints/common/core_clk.tcl``           ``core_clk``, its uncertainty and propagation
``constraints/common/hclk.tcl``               ``hclk``, its uncertainty and propagation (top only)
``constraints/common/derates.tcl``            on-chip variation of cells and nets
``constraints/common/boundary.tcl``           driving cell and load of every port
``constraints/common/scan.tcl``               ``scan_en`` by mode, scan port budgets
============================================  ==========================================================

A mode file sets ``constraint_mode`` and the clock periods, then sources the
level's file from ``constraints/common``. Files are found from the path of
the SDC itself, so the flow can read them from any working directory.

The following table lists the variables that change what the files set.

===========================  =======  ====================================================================
Variable                     Kind     Effect
===========================  =======  ====================================================================
``SCAN_ENABLE_FREE``         env      func file only: ``scan_en`` is left free and bounded (section 5)
``TIMING_MODEL_VIEW``        env      no ``set_driving_cell``, for ``write_timing_model``
``clock_tree_built``         Tcl      1 after clock tree synthesis: clocks are propagated, and port delays
                                      count from the register nearest the mean clock arrival
===========================  =======  ====================================================================

With ``SCAN_ENABLE_FREE`` set, one run of the flow's repair sees the
functional paths and the shift paths together. Sign-off leaves it unset and
holds ``scan_en`` by case analysis in each mode. A view written with
driving cells would count the clock port's driver into every arc of the
view, which hides about 25 ps of hold at the top.

2. Clocks
=========

The following table gives the clocks. Both are created on their ports.

=============  ==========  ==========  ==================  ==================  ============
Clock          func        shift       Setup uncertainty   Hold uncertainty    Levels
=============  ==========  ==========  ==================  ==================  ============
``core_clk``   943 ps      10,000 ps   28 ps               8 ps                every level
``hclk``       2,000 ps    10,000 ps   60 ps               8 ps                top only
=============  ==========  ==========  ==================  ==================  ============

The clocks are asynchronous to each other. Every path between them is
bounded by a maximum delay (section 6). Before the clock tree is built, the
ideal clocks get a transition of 30 ps, the slew of a built tree, because
the bare clock port would otherwise drive every sink alone. Once
``clock_tree_built`` is set, the clocks are propagated and the transition
is not set.

3. Variation
============

Every cell and net delay is derated by 0.95 for early and 1.05 for late
paths. The SRAM macros have a typical Liberty view only, so their cell
delays are derated by 0.90 and 1.10 instead. This applies to
``fakeram_256x128`` in the lane and ``fakeram7_64x256`` in the packer. Every
slack that includes an SRAM arc is therefore an estimate.

4. Port budgets
===============

4.1 Reference
-------------

A port delay is the time that the outside of the level takes, counted from
the mean clock arrival at the level's registers. Before the clock tree it
counts from the ideal edge. Once ``clock_tree_built`` is set, the delay
refers to the register whose arrival is nearest the mean, through
``at_mean_arrival`` of the sign-off package. The minimum delay of every
top-level port and of every partition output is 0, so hold is checked
against the same edge. A partition's inputs other than ``str_ready`` have a
minimum delay of 35 ps, because each is driven by a pin register of the top or of another
partition, whose clock-to-output and port buffer take at least that at the
fast corner (``DFFHQNx1_ASAP7_75t_L`` and ``BUFx2_ASAP7_75t_L`` into 5 fF
take 38.8 ps with the early derate). With a minimum of 0 the input pin registers, clocked up to
45 ps after the mean at the fast corner, needed hold buffers that cost
their setup budget three times over. Flat timing judges these paths
across the boundary. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 5 fF, about a buffer input
and 20 um of wire.

4.2 Top level
-------------

The top's budgets are the specification's limits (Marshal-CVT
specification, section 11). The following table gives them with the time
left inside the top, which is the period less the outside and the setup
uncertainty.

==================================  =====  ===========  =========  ========
Ports                               Dir    Clock        Outside    Inside
==================================  =====  ===========  =========  ========
``col_*`` (column input)            in     core_clk     380 ps     535 ps
``col_ready``                       out    core_clk     380 ps     535 ps
``str_*`` (string output)           out    core_clk     470 ps     445 ps
``str_ready``                       in     core_clk     470 ps     445 ps
``ahb_*`` (AHB-Lite slave)          both   hclk         1,000 ps   940 ps
``hresetn``                         in     hclk         1,000 ps   940 ps
==================================  =====  ===========  =========  ========

``hresetn`` is the synchronous reset of the ``hclk`` domain and is released
by the fabric on an ``hclk`` edge, so it is timed like the other AHB-Lite
inputs. ``core_rst_n`` is asynchronous and has a bound instead (section 6).

4.3 Partitions
--------------

Every partition port but the packer's ``str_ready`` is registered within a
few microns of its pin. Such a port path is the register and at most one
buffer, and it keeps 153 ps of the 943 ps period. The outside of each port
gets the other 790 ps. After the 28 ps setup uncertainty, 125 ps remain
for clock to output pin, or for input pin to setup.

The following table gives the pin paths at SS with the 5% derate, measured
in OpenSTA on single cells, against the 125 ps that remain.

=======================================  ==========  ==========
Pin path                                 LVT         RVT
=======================================  ==========  ==========
``SDFHx1`` clock to output, 5 fF         84 ps       111 ps
``SDFHx4`` clock to output, 5 fF         57 ps       79 ps
``SDFHx1`` and ``BUFx4`` to output       92 ps       126 ps
``BUFx2`` and ``SDFHx1`` setup, input    51 ps       71 ps
=======================================  ==========  ==========

An output pin register and its buffer therefore need LVT cells, or an
RVT ``SDFHx4`` that drives the pin directly. The clock skew between a pin
register and the mean arrival comes out of the same 125 ps.

The following table gives the partition budgets. Inputs and outputs are
told apart by direction within each prefix.

==============  ==================================================  =====  =========
Partition       Ports                                               Dir    Outside
==============  ==================================================  =====  =========
lane            ``in_*``, ``tbl_*``, ``res_hold``, ``core_rst_n``   in     790 ps
lane            ``in_credit``, ``res_*``                            out    790 ps
packer          ``res_*``, ``core_rst_n``                           in     790 ps
packer          ``res_hold``, ``head_tag``, ``str_*``               out    790 ps
packer          ``str_ready``                                       in     550 ps
==============  ==================================================  =====  =========

``core_rst_n`` of a partition is the synchronized core reset from the top,
so it is an ordinary ``core_clk`` input and must be registered at the pin.

``str_ready`` drives the packer's output stage directly. Its outside is the
writer's 470 ps plus about 80 ps for the top's port buffer and the short
wire to the packer, which sits a few microns above the core edge. The
packer keeps 365 ps for the decision to hold or load the output register.

4.4 Paths across the top
------------------------

A top-level path between two partitions, or between a partition and a top
register, is timed flat with the budgets above on both sides.

- The ``res_`` bus from a lane to the packer has 943 - 2 x 153 = 637 ps
  between the two pin paths. The clock skew (up to 100 ps) and the setup
  uncertainty leave about 510 ps for up to 150 um of wire and its
  repeaters.
- A packer ``str_`` output has 790 - 470 = 320 ps from the packer pin to the
  top's port.
- ``str_ready`` has 550 - 470 = 80 ps from the top's port to the packer pin.

5. Scan ports
=============

The specification's limits give the scan ports no budget, so the SDC sets
its own. The tester drives and samples each chain at 10% of its clock's
period on either side. In ``func`` mode the chain ends carry no data, but
the scan input checks of ``SDFH`` flops do not depend on ``SE``, so those
paths exist in every mode and are timed against the functional period. A
partition's scan ports then get half the period outside, so that the top's
10% and its wire to the partition pin fit in front of the partition's path
to the first flop or from the last flop of a chain. The following table
gives the budgets.

==========================================  =========  =========
Ports                                       func       shift
==========================================  =========  =========
top, scan ports of a ``core_clk`` chain     94.3 ps    1,000 ps
top, scan ports of chain 21 (``hclk``)      200 ps     1,000 ps
partition, scan ports                       471.5 ps   1,000 ps
``scan_en`` with ``SCAN_ENABLE_FREE``       94.3 ps    held
==========================================  =========  =========

At the top, chains 0 to 20 are on ``core_clk`` and chain 21 is on ``hclk``.
The partitions have chains 0 to 3 on ``core_clk``.

With ``SCAN_ENABLE_FREE`` the paths from ``scan_en`` are also bounded by a
maximum delay of 10,000 ps. ``scan_en`` only changes between the last shift
and a capture, and the tester leaves one shift period between them. The
flow therefore does not build the ``scan_en`` fanout tree for the
functional period. Sign-off holds ``scan_en`` constant in both modes, so it
never sees this bound.

6. Exceptions
=============

Each exception has its reason in a comment directly above it in the SDC.
The following table lists all of them.

===========================================  =====  =====  =============================================================
Exception                                    Level  Mode   Reason
===========================================  =====  =====  =============================================================
case analysis 0 on ``scan_en``               all    func   the interface requires ``scan_en`` low in functional mode
case analysis 1 on ``scan_en``               all    shift  every flop loads from its scan input
max delay 943 ps from ``core_rst_n``         top    both   asynchronous input, bounded so that a release reaches the
                                                           synchronizer's first stage at most one edge late
no hold check from ``core_rst_n``            top    both   the synchronizer absorbs any arrival
max delay 943 ps, ``hclk`` to ``core_clk``   top    both   every crossing is a synchronizer, or data held until a
                                                           synchronized handshake qualifies it two cycles later
max delay 943 ps, ``core_clk`` to ``hclk``   top    both   as above
no hold check between the clocks             top    both   the clocks have no phase relation
max delay 10,000 ps from ``scan_en``         all    flow   one shift period separates a change of ``scan_en`` from
                                                           the next capture (section 5)
===========================================  =====  =====  =============================================================

The crossing bound is one functional ``core_clk`` period in both modes,
because the wires are the same in both. It is shorter than the two cycles
of the receiving clock that any synchronizer takes, so crossing data has
settled before its qualifier arrives. ``core_rst_n`` has an input delay of
0 on ``core_clk`` only as a start for its bound, so that no endpoint is
left unclocked. The interface requires a core reset of at least two cycles,
so a release seen one edge late is still seen.

There is no multicycle path, no false path within one clock and no clock
group.

7. Sign-off settings of the partitions
======================================

The partitions' limits give no port budgets, so each partition's sign-off
configuration lists them. The following entries hold the SDCs to sections
4 and 5. The packer also needs the ``str_ready`` entry, ahead of ``*``.

::

    [[timing.port]]
    name = ["scan_in*", "scan_out*"]
    input_pct = [0.0, 10.0]
    output_pct = [0.0, 10.0]
    driver = "BUFx4_ASAP7_75t_R"
    load_ff = 5.0

    [[timing.port]]
    name = ["str_ready"]
    input_ns = [0.0, 0.55]
    driver = "BUFx4_ASAP7_75t_R"
    load_ff = 5.0

    [[timing.port]]
    name = ["*"]
    input_ns = [0.035, 0.79]
    output_ns = [0.0, 0.79]
    driver = "BUFx4_ASAP7_75t_R"
    load_ff = 5.0

8. Checks
=========

Each SDC was read by OpenSTA with the SS libraries on Yosys netlists of the
RTL (the top with its partitions as black boxes), in both modes and with
``SCAN_ENABLE_FREE`` set, and ``check_setup -verbose`` reported nothing but
the top's outputs that only a partition drives. With partition views
written under ``TIMING_MODEL_VIEW``, those were timed too, except the
partitions' scan outputs, which the RTL ties low until scan is stitched.

OpenSTA passes no rising edge through an ASAP7 ICG whose SE is held at 1,
so in ``shift`` mode it leaves the flops behind the clock gates unclocked.
Sign-off mends that arc of the Liberty before it times the design, and a
run of OpenSTA of one's own needs the same change to the ``ICG`` cells'
``combinational_fall`` arc.

``signoff run --early`` passed its lock, sdc, constrained and exceptions
checks on those netlists at every level in both modes, with the entries of
section 7 in the partitions' configurations. Without them the sdc check
fails, as no entry gives the partitions' budgets. It passed again on the
flow's placed and stitched databases of both partitions (``3_3_place``).
On the top's placed database, with the partitions' views, the constrained
and exceptions checks passed. The top's configuration gives the partitions
no typical view yet, which sign-off needs before it runs there, and a
typical view that is a copy of the slow one makes the partitions count as
typical-only, so a real typical view must be written. No routed database
has been timed with these files yet.

9. Floorplan and scan check
===========================

``flow/checks/floorplan_check.tcl`` holds a placed or routed database to
the floorplan and scan targets. It is run by OpenROAD with the level's name
and the database::

    LEVEL=marshal_lane ODB=build/marshal_lane/3_place.odb \
        openroad -exit -no_init flow/checks/floorplan_check.tcl

It prints one line per item with PASS or FAIL and the figure, and exits
with 1 on any failure, including an item that cannot be evaluated. INFO
marks a figure with no target, and N/A the scan chains of a database that
is not stitched yet. Where the database holds no routing layers,
``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` give the flow's settings.
The following table lists the items.

===================  ==========================================================================
Item                 Rule
===================  ==========================================================================
aspect               die W:H of 1:2 (lane), 3:1 (packer) or 3:2 (top), within 2%, since the
                     die is the outline that the level above places
utilization          standard cells, taps, spares and macros over the core, 52% (lane) or
                     48% (packer) within one point on the routed database, estimated on
                     CI's placed database as below, reported only at the top
macro_inside         every macro placed within the core
macro_count          three ``fakeram_256x128`` in the lane, two ``fakeram7_64x256`` in the
                     packer, four lanes and one packer at the top
macro_place          lane SRAM flush with the west edge with pins east, or flush with the
                     east edge within 2 um of mid-height with pins west
macro_arrangement    lane: two SRAMs on the west edge and one on the east edge
macro_stack          lane: the two west SRAMs stacked without overlap
macro_place          packer SRAMs flush with the north-west and north-east corners, pins
                     facing the centre
macro_row            top: four lanes at one height in one orientation
macro_channels       top: channels between lanes of at most 12 um
macro_packer         top: packer at most 12 um below the lanes, within 2 um of the centre of
                     the lane row, so that the ``res_`` wires of lanes 0 and 3 match
keepout              a halo, a hard placement blockage or rows cut back, on every macro side
                     that faces the core, with no logic cell inside (a side with no row
                     beyond it is kept out up to the core edge)
pins_north, ...      every pin of an interface prefix on its edge (Marshal-CVT
                     specification, section 9.2)
pins_between         lane pins over the central column, packer ``res_`` pins between the SRAMs
pins_spread          packer ``str_`` pins over at least 80% of the south edge
routing_layers       M2 to M6 in a partition, M2 to M7 at the top
layer_use            pins, signal wires and supply straps within those layers
scan_flops           every flop is an ``SDFH`` scan flop
scan_enable          every SE pin, and every partition's ``scan_en`` at the top, on
                     ``scan_en`` through buffers only
scan_chain_N         chain N runs from ``scan_in[N]`` to ``scan_out[N]`` on one clock
scan_coverage        every flop on exactly one chain
partition_chains     top: chains 0 to 19 pass straight to the partitions' chains
===================  ==========================================================================

Utilization is defined on the routed database, and judged there against
the target within one point. Continuous integration places the lane only
through global placement without timing (``GPL_TIMING_DRIVEN=0``), before
the clock tree and the repairs. On such a database the item scales the
standard cell area by the growth that the recorded pass measured from that
placement to the routed database, and passes only if both of the following
hold:

- the placed figure lies within 0.5 point of the recorded placed figure, and
- the placed figure with the growth lies within 0.9 point of the target.

The following table gives the recorded figures of the thirteenth pass
(``runs/thirteenth_pass.rst``). The placed figure is that of CI's placement,
and the routed one that of the flow's final database.

=======  ======  ======  ======
Level    Placed  Routed  Growth
=======  ======  ======  ======
lane     49.56%  52.19%  1.082
packer   46.67%  50.66%  1.140
=======  ======  ======  ======

The growth holds only near the netlist that it was measured on, so the
placed figure may not move far from the recorded one. 0.5 point of the
lane's placed figure is about 1.5% of its standard cell area. A change of
that size, even if its cells grew twice as much as the rest or not at all,
moves the routed figure by less than 0.1 point beyond the estimate (121 um2
of cells at 8.2% growth is 0.04 point), which the 0.9 point leaves for it.
A larger change must be routed, and its figures recorded here and in the
check, before it can pass.

Global placement leaves cells off the rows, so until the placement is
legal the keep-out item judges the keep-out widths alone and reports the
cells over them.

``tests/flow/floorplan_check_test.tcl`` shows that the check catches a
fault. It takes the same ``LEVEL`` and ``ODB`` and is run the same way from
the project's root. From a database that passes, it writes copies with the
first macro moved by 5 um, the first macro mirrored, one north pin moved to
the south edge, one scan flop with its SE pin disconnected, and buffers
worth 2% of the core area added unplaced (lane and packer). Each copy
must fail the item that covers the fault where the original passed it, and
a missing database must fail the check. The check and its test were first
run on placed databases made from netlists that carry each level's ports,
macros and scan chains, before the flow's databases existed. Every fault
was caught at all three levels, and a routed lane database showed the wire
layers. On the flow's placed databases of all three levels (``3_3_place``) the
test passed again. The check itself passed at the top, with both of its
chains and the twenty partition chains traced, and failed only the aspect
of the partitions, because the flow makes
their core 1:2 or 3:1 and its 2.16 um margins bring the die to 0.514
(lane) and 2.868 (packer).
