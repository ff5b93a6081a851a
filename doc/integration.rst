.. ---------------------------------------------------------------------------
.. integration.rst : integration notes for the chip
.. ---------------------------------------------------------------------------

===============================
Marshal-CVT integration notes
===============================

1. Design
=========

Marshal-CVT is the numeric cast and formatting engine of one scan pipeline.
It is delivered as one hard block, ``marshal_top`` (520.56 x 349.92 um in
ASAP7), which holds four instances of the lane partition ``marshal_lane``
and one of the packer partition ``marshal_packer``. The chip places eight
such blocks, one per scan pipeline. Values enter from the column reader on
the north edge, leave as strings for the column writer on the south edge,
and the table, control and status are reached through an AHB-Lite slave on
the west edge. Ports, registers and formats are specified in Marshal-CVT
interface.

The block is delivered in two revisions. A0 is the base layout. A1 is a
metal-only respin of A0 with two functional changes (section 8). Both have
the same outline, pins and placement, and their views are built from their
own routed databases by ``make handoff`` (section 9).

Every level of both revisions ends in SIGNOFF PASS from the sign-off
command. One target of the specification is missed, the packer's routed
utilization; section 10 lists it with its figure.

2. Ports and budgets
====================

Every budget below is the time that the chip takes outside the block,
counted from the mean clock arrival at the block's port registers (the
register named by ``-reference_pin`` in the hand-off SDC). The block's SDC
drives every input with ``BUFx4_ASAP7_75t_R`` and loads every output with
5 fF. The minimum delay of every port is 0. The following table gives the
ports by interface.

==============================  =====  ======  ==========  ==============  ======================
Ports                           Dir    Edge    Clock       Outside, func   Notes
==============================  =====  ======  ==========  ==============  ======================
``col_valid``, ``col_data``,    in     north   core_clk    380 ps          column input
``col_null``, ``col_type``,
``col_count``, ``col_scale``,
``col_end``
``col_ready``                   out    north   core_clk    380 ps          from a register
``str_valid``, ``str_data``,    out    south   core_clk    470 ps          string output
``str_count``, ``str_last``
``str_ready``                   in     south   core_clk    470 ps          not registered at the
                                                                           packer's pin
``ahb_*``                       both   west    hclk        1,000 ps        AHB-Lite slave
``hresetn``                     in     west    hclk        1,000 ps        synchronous reset
``core_rst_n``                  in     north   none        943 ps bound    asynchronous reset
``core_clk``                    in     north   none        none            core clock
``hclk``                        in     west    none        none            fabric clock
``scan_en``                     in     west    none        held            0 in func, 1 in shift
``scan_in[20:0]``,              in,    west    core_clk    94.3 ps         1,000 ps in shift
``scan_out[20:0]``              out
``scan_in[21]``,                in,    west    hclk        200 ps          1,000 ps in shift
``scan_out[21]``                out
==============================  =====  ======  ==========  ==============  ======================

The time left inside the block after each budget and the setup
uncertainty is 535 ps on the column input, 445 ps on the string output and
940 ps on the AHB-Lite ports. ``ahb_trans[0]`` is not read, since the slave
tells an active transfer by ``ahb_trans[1]`` alone.

3. Clocks
=========

The two clocks are asynchronous to each other. Every crossing between them
lies in the top's bridge, and the partitions see ``core_clk`` alone. The
following table gives the clocks by mode.

==============  ==============  ============  ==============  ================
Clock           Func period     Shift period  Setup           Hold
                                              uncertainty     uncertainty
==============  ==============  ============  ==============  ================
``core_clk``    0.943 ns        10 ns         28 ps           8 ps
``hclk``        2.0 ns          10 ns         60 ps           8 ps
==============  ==============  ============  ==============  ================

The chip must treat the two clocks as unrelated. The block bounds every
crossing to one ``core_clk`` period and cuts its hold check, and the
asynchronous ``core_rst_n`` has the same bound to the first stage of its
synchronizer.

The insertion delay of ``core_clk`` from the port to the block's flops and
SRAMs is meant to match the reader's and writer's trees. Taken flat through
every level of A0, it is 384.8 to 479.4 ps at SS, a spread of 94.6 ps
(261.2 to 322.0 ps and 60.8 ps at FF), from ``make check-flat-slow`` and
``make check-flat-fast`` on the ninth pass's routed databases. The top's
port registers lie within 16.7 ps of their mean at SS (sign-off run of the
top, ninth pass), and the port budgets count from that mean.

The bridge was checked at ``hclk`` periods of 2, 4, 5.7, 8 and 20 ns with
``core_clk`` at 0.943 ns. Other ratios were not simulated. Up to an ``hclk``
period of 3.7 ns every core reset is seen by the ``hclk`` side, and an access
that overlaps it gets ERROR. At a slower ``hclk`` a short core reset between
two requests may go unseen, and the next access is served after the reset
(Marshal-CVT top level, section 2).

4. Resets
=========

The following table gives the two resets.

==============  ======  ======================  =========================================
Reset           Active  Minimum pulse           Entry
==============  ======  ======================  =========================================
``core_rst_n``  low     2 ``core_clk`` cycles   two-flop synchronizer, then to every core
                                                flop and to each partition
``hresetn``     low     1 ``hclk`` edge         synchronous reset of the ``hclk`` flops,
                                                released by the fabric on an ``hclk`` edge
==============  ======  ======================  =========================================

After ``core_rst_n`` falls, ``col_ready``, ``str_valid``, ``str_last`` and
``str_count`` take their reset values at the fourth rising edge of
``core_clk`` and are unknown before it at power-up. An AHB-Lite access to a
core-domain register can get ERROR until 19 ``core_clk`` cycles and three
``hclk`` cycles after ``core_rst_n`` rises, or longer while a request stays
high. The slave takes a transfer in the first cycle after ``hresetn`` rises
and may hold it in wait states. What each reset does alone, this hold
included, is given in Marshal-CVT interface, section 9. Every flop is
reset synchronously, because ASAP7 has no scan flop with an asynchronous
reset, so the clocks must run during a reset.

5. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, and no power domain.
Its power pins are its M7 straps, 0.544 um wide at a pitch of 10.8 um,
running north to south across the whole block, partitions included. The
chip's grid must land on them from M8. The following table gives the grid
of each level.

==========  ================================================  ========================
Level       Grid                                              Pins
==========  ================================================  ========================
lane,       M1 and M2 rails on every row, M5 straps 0.12 um   M6 straps, 0.288 um at
packer      at a pitch of 5.4 um, M6 straps 0.288 um at a     5.4 um
            pitch of 5.4 um, M5 dropped onto the SRAMs' M4
top         the same rails and M5 and M6 straps over its own  M7 straps, 0.544 um at
            rows, M7 straps over the whole core, with V6      10.8 um
            arrays at a cut pitch of 0.34 by 0.08 um
==========  ================================================  ========================

The IR drop limit of 2% of the supply per rail is shared between the
levels, 0.5% in each partition and 1.5% in the top. The drop of the chip's
own grid down to the block's M7 pins adds to these. The following table
gives the measured static drop, from the whole sign-off runs of the third
pass, with 3 mW assumed for each ``fakeram_256x128`` and 2 mW for each
``fakeram7_64x256``.

==========  ===========  ===========  ==================================
Level       VDD          VSS          Power at TT, workload activity
==========  ===========  ===========  ==================================
lane        0.45%        0.43%        33.0 mW
packer      0.25%        0.26%        17.4 mW
top         0.97%        0.84%        157.2 mW with the partitions
==========  ===========  ===========  ==================================

6. Partitions in the top
========================

The four lanes stand in a row at a height of 96.96 um, unmirrored, with
their origins at x = 26.976, 152.352, 277.728 and 403.104 um, which leaves
channels of 11.98 um between them. The packer stands under them, centred,
at (153.984, 6.48) um. The distributor is a strip above the lanes, and the
AHB-Lite slave, the bridge and the registers are in the south-west corner.
Signals route on M2 to M6 in the partitions and on M2 to M7 in the top, so
the top leaves the chip M8 and above.

The top is placed, routed and timed on the partitions' abstracts. Each
partition's LEF is written by ``write_abstract_lef`` from its routed
database, and its Liberty by ``write_timing_model`` in a session that loads
one corner only, from the functional SDC without driving cells and with
``scan_en`` free, so that every pin keeps its arcs. The partitions' clock
pins hang on the top's tree behind delay buffers of their own, so that the
mean arrival at each partition's registers matches that of the top's
registers. The top's sign-off times the partitions by these views, which
leave out the paths inside them. Flat timing across all levels is run by
the project's own check (Marshal-CVT project checks, section 5), which
reads hold inside a partition 4 to 6 ps worse than the partition alone.

7. Scan and test modes
======================

The block has two modes, ``func`` and ``shift``, each with its own SDC.
In ``shift`` the tester runs both clocks at 100 MHz and holds ``scan_en``
high. There is no capture or test-mode port, and no chain mixes clocks, so
there is no lockup latch. Every clock gate takes ``scan_en`` on its test
enable. The SRAM enables are held low while ``scan_en`` is high, so the
table and the reorder SRAMs keep their contents through a shift. The table
is loaded again after a scan test, since the flops hold shift data when
``scan_en`` falls. Each scan flop shifts from ``QN`` to the next ``SI``, so
every stage inverts the data.

The following table gives the chains of the routed A0 databases, traced
and shifted through by ``make check-scan-LEVEL`` (third pass).

=========================  ==========  ===========  =================
Chains                     Clock       Flops        Level
=========================  ==========  ===========  =================
0 to 15, 4\ *l* + *c*       core_clk    1,623 each   chain *c* of lane *l*
16 to 18                   core_clk    1,566 each   packer
19                         core_clk    1,567        packer
20                         core_clk    1,231        top
21                         hclk        201          top
=========================  ==========  ===========  =================

At 100 MHz a full load of the longest chain takes 16.23 us.

8. Revisions
============

A1 differs from A0 only in spare cells and in the wiring from V1 up. Every
instance keeps its master and place, so the two GDS must be identical
through M1, and the pins, outline and power grid are the same. The
following table gives the functional differences.

================================  =============================  =====================================
Behaviour                         A0                             A1
================================  =============================  =====================================
``RESCALE`` with *d* below 0, a   rounded away from zero         rounded to the even integer
tie in the division               (25 with *d* = -1 gives 3,     (25 with *d* = -1 gives 2,
                                  -25 gives -3)                  -25 gives -2)
``STATUS`` bit 4                  reserved, reads 0              ``fallback_seen``, W1C, reset 0 by
                                                                 the core reset
================================  =============================  =====================================

In A1, ``fallback_seen`` is set when any lane delivers a fallback token,
that is when a parse could not be settled by the table. A ``STATUS`` write
with bit 4 set clears it, and a set in the same cycle wins over the clear.
Software that must run on both revisions can read bit 4 as 0 on A0 and
count fallbacks through ``FALLBACK_COUNT``, which both revisions have.

A1's databases are made by its ECO scripts on A0's routed databases
(``make a1-all``) and lie under ``build/a1/``. The A1 top is built on the
four A1 lanes and the A0 packer, and its GDS holds the A1 lane. On the
flow of the tenth and eleventh passes A1 is signed off at the lane
(``runs/tenth_pass.rst``) and at the top (``runs/eleventh_pass.rst``),
and at each level its M1 and every layer below are identical to A0's.
On the current flow (fourteenth pass, ``runs/fourteenth_pass.rst``, whose
databases are those of the thirteenth) the A1 lane and the A1 top are
signed off and identical to A0's through M1.
``make handoff`` writes the A1 views from these databases.

9. Hand-off files
=================

``make handoff`` writes the views of both revisions under
``build/handoff/``, one folder for each revision and level. It reads the
routed databases of A0 under ``build/`` and of A1 under ``A1_BUILD``
(``build/a1`` unless set), and never rebuilds a database. If any database
of a revision it is asked for is missing, it stops and names the first
missing file. ``make handoff-A0`` writes A0 alone, and ``REVISIONS``
chooses the revisions. The following table gives the files of each
revision and level.

==========================  ===========  ========================================================
File                        Kind         Content
==========================  ===========  ========================================================
``LEVEL.gds``               gds          layout; the top's holds the partitions' own layouts
``LEVEL.lef``               lef          abstract, pins and blockages (``write_abstract_lef``)
``LEVEL_slow.lib``          liberty      timing model at SS, 0.63 V, 100 C
``LEVEL_typical.lib``       liberty      timing model at TT, 0.70 V, 25 C
``LEVEL_fast.lib``          liberty      timing model at FF, 0.77 V, 0 C
``LEVEL.v``                 netlist      routed netlist without taps and fillers
``LEVEL.spef``              spef         extracted parasitics
``LEVEL.func.sdc``          sdc          functional constraints, ``scan_en`` at 0
``LEVEL.shift.sdc``         sdc          shift constraints, ``scan_en`` at 1
==========================  ===========  ========================================================

The lane's and the packer's LEF and Liberty are the partition abstracts on
which the top was built. For A0 they are byte for byte those of the flow's
abstract stage. Each Liberty file is written in its own session with one
corner loaded, because with several corners loaded the fast view takes the
slow corner's clock-to-output (the lane's ``in_credit`` is 307 ps at SS and
194 ps at FF in these views). The SDC files are the committed constraints of
each mode as read on the routed clock tree, written back by ``write_sdc``,
so that they stand alone with the reference register of each budget
named. The reasons for every exception are given in Marshal-CVT
constraints, section 6. ASAP7's extraction rules hold one RC model, so one
SPEF serves every corner, and its view in the manifest is ``all``.

``build/handoff/manifest.csv`` has one row for each file, with the columns
``revision``, ``level``, ``kind``, ``view`` (the corner, the mode or
``all``), ``file``, ``bytes`` and ``sha256``. It is written by
``flow/handoff/manifest.tcl``, which stops without writing it if any view
of the revisions asked for is missing or empty. This was seen to fail on a
copy of the A0 folder without ``marshal_packer_fast.lib`` and with an empty
``marshal_top.shift.sdc``, naming both files. The A0 hand-off from the
routed databases of the third pass takes about three minutes on three cores
and gives 27 files.

The SRAM macros ``fakeram_256x128`` and ``fakeram7_64x256`` have an
abstract only and no layout in the PDK, so their cells in the GDS are
empty. The chip's stream-out must supply their layouts. Every timing
figure that depends on an SRAM rests on its typical view with a 10% derate
and is an estimate.

10. Known misses
================

The following table lists every known miss, with its figure and the run
that made it. On the current flow (fourteenth pass, one run at one commit,
``runs/fourteenth_pass.rst``) the lane, the packer, the top, the A1 lane
and the A1 top end in SIGNOFF PASS, and flat timing through every level
passes in both modes at both corners. On the flow of the tenth and
eleventh passes every level of both revisions ended in SIGNOFF PASS
(``runs/tenth_pass.rst``, ``runs/eleventh_pass.rst``).

=================================  ==================================================  ==========================================
Miss                               Figure                                              Run
=================================  ==================================================  ==========================================
packer routed utilization          50.7% against 48% within one point                  ``flow/checks/floorplan_check.tcl``
=================================  ==================================================  ==========================================

In the fourteenth pass the top's setup at SS passes by 32.5 ps at
sign-off and its hold at FF by 7.4 ps. Flat setup at SS passes by 7.4 ps
(inside ``u_lane0``), the table paths into ``u_lane3`` by 52.5 ps, and
flat hold at FF by 5.1 ps at a reorder SRAM data input inside the packer.
Flat skew at SS is 82.4 ps against 100 ps.

A column of values such as 1.0, whose shortest strings drop many digits,
runs at about 0.21 values a cycle (Marshal-CVT specification, section 5.4).
The throughput target of 0.6 values a cycle holds for random binary64
values, on which the testbench's workload measures 0.798.
