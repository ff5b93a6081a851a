.. ---------------------------------------------------------------------------
.. checks.rst : project checks beside sign-off
.. ---------------------------------------------------------------------------

==========================
Marshal-CVT project checks
==========================

Sign-off judges most targets of Marshal-CVT. Five checks of the project's
own cover what it does not measure: unknown control outputs after reset,
the SLVT and spare cell targets of each level, the scan chains, timing
and clock insertion flat through the hierarchy, and the gate budgets of
the revision A1 patches.
Each check prints one line per item with PASS or FAIL, and exits non-zero on
any failure. A missing input, a crash or a time-out is a failure.

1. Checks and targets
=====================

The following table lists the checks and the make targets that run them.
``LEVEL`` is ``marshal_lane``, ``marshal_packer`` or ``marshal_top``.

=======================  =====================================  ====================================================
Target                   Scripts                                Judges
=======================  =====================================  ====================================================
``check-fourstate``      ``tests/fourstate/run.sh``,            no control output of the top, the lanes or the
                         ``tests/fourstate/fourstate_tb.v``     packer is unknown after reset (Icarus)
``check-targets-LEVEL``  ``flow/checks/targets.tcl``            SLVT share, spare area and spare reach of the level
``check-scan-LEVEL``     ``flow/checks/scan_shift.sh``,         a pattern shifts through every scan chain of the
                         ``flow/checks/scan_shift.tcl``         level's stitched netlist
``check-flat-CORNER``,   ``flow/checks/flat_timing.tcl``        setup, hold, clock insertion and skew of the whole
``check-flat-shift-``                                           engine, flat, at ``slow`` or ``fast``, in the
``CORNER``                                                      functional or the scan shift mode, or of one
                                                                partition alone (``FLAT_LEVEL``)
``a1-gates``             ``eco/a1_gates.tcl``                   cells and flops that each A1 patch adds, against
                                                                25 gates for the lane and 10 gates and one flop
                                                                for the top
=======================  =====================================  ====================================================

The rules are in ``flow/checks/checks.mk``. The level checks read
``build/LEVEL/3_3_place.odb`` by default, and ``CHECK_STAGE`` names another
stage of the same level. They do not build the database. Output goes to
``build/checks``.

2. Four-state simulation
========================

The testbench holds both resets low from time zero, releases ``hresetn``
after four ``hclk`` cycles and ``core_rst_n`` after ten ``core_clk`` cycles,
and then samples the control outputs on every falling clock edge. Data
inputs are unknown whenever their interface is idle, so an output that
depends on them unqualified is caught as well. The following table lists
the outputs that are sampled.

============  ==========================================================================================
Instance      Outputs
============  ==========================================================================================
top           ``col_ready``, ``str_valid``, ``str_last``, ``str_count``, ``ahb_readyout``, ``ahb_resp``
each lane     ``in_credit``, ``res_valid``, ``res_last``, ``res_end``, ``res_null``, ``res_error``,
              ``res_fallback``, and ``res_count`` and ``res_tag`` while ``res_valid`` is high
packer        ``res_hold``, ``str_valid``, ``str_last``, ``str_count``, ``head_tag``
============  ==========================================================================================

After reset the testbench reads ``ID`` and ``STATUS``, sets
``CTRL.input_enable``, writes table entry 0 (5 to the power 0), and sends
four rows: integers, nulls with reserved types, binary64 special values, and
the parse of ``12``, which reads entry 0. ``str_ready`` stalls in a fixed
pattern. The run passes when every row has left, every access got OKAY, and
no sample was unknown. Each output is reported at its first unknown sample.

The run is::

    make check-fourstate

``RTL_DIR`` runs the script on another copy of the sources.

3. SLVT and spare targets
=========================

``targets.tcl`` reads the database named by ``ODB`` in OpenROAD and checks
that it holds the level named by ``LEVEL``. Cells are every instance except
macros, partitions, taps, fillers and decaps. The following table gives the
three checks.

===============  ====================================================================  ===========
Check            Figure                                                                Limit
===============  ====================================================================  ===========
``slvt_share``   cells whose master name contains ``_SL``, over all cells              at most 35%
``spare_area``   area of the instances named ``spare_N_*``, over all cell area         at least 2%
``spare_reach``  largest distance from a point of the placeable area to the nearest    25 um
                 cluster centre
===============  ====================================================================  ===========

A cluster is the set of spare instances with one index ``N``, and its centre
is the mean of their centres. The placeable area is the union of the rows,
less each macro and partition with its halo. It is sampled on a grid of at
most 2 um in both directions, edges included, and the worst point is
reported. Every spare instance must be placed.

The run is::

    make check-targets-marshal_lane

4. Scan shift simulation
========================

``scan_shift.tcl`` writes the level's netlist from the database and traces
each chain from ``scan_in[N]`` to ``scan_out[N]``. A step of the trace is
the ``SI`` pin of an ``SDFH`` flop, reached directly or through buffers and
inverters, or a partition's ``scan_in`` pin, whose chain length comes from
that partition's own trace. Exactly one such load must continue the chain on
each net, every scan flop must lie on exactly one chain, and no chain may be
empty. The trace then writes a testbench for the level.

The testbench drives every clock port at 100 MHz in phase, holds
``scan_en`` and both resets high, and shifts 128 pseudo-random bits into each
chain from an LFSR seeded by the chain number. ``SDFH`` has only ``QN``, so
each stage inverts. After the chain's length in cycles, ``scan_out`` must
repeat each bit, inverted once for each flop and inverter on the way.
``scan_shift.sh`` runs the trace and then the simulation in Icarus, with the
kit's RVT cell models renamed for the LVT and SLVT cells, and the project's
SRAM models. At the top, the partitions' netlists join the simulation, so
chains 0 to 19 are shifted through the lanes and the packer.

The runs are::

    make check-scan-marshal_lane
    make check-scan-marshal_top    # runs both partitions first

5. Flat timing
==============

``flat_timing.tcl`` runs in OpenSTA, one mode and corner a session
(``MODE`` is ``func`` or ``shift``, ``CORNER`` is ``slow`` or ``fast``). It
reads the corner's cell and SRAM libraries and the final netlists of all
three levels, links ``marshal_top`` flat, reads the top's SPEF and each
partition's SPEF onto every copy (``read_spef -path``), and reads the top's
SDC of the mode with propagated clocks. The SRAMs get the 10% derate of the
partitions' constraints. ``FLAT_LEVEL=marshal_lane`` or ``marshal_packer``
links that partition alone with its own SPEF and SDC, and then
``core_clk`` is the only clock. The following table gives the items, each
of which prints PASS or FAIL.

=====================  ====================================================================================
Item                   Fails when
=====================  ====================================================================================
``libraries``          a library is missing, or none holds a clock gate
``views``              a netlist or SPEF is missing
``link``               a module is missing, a partition has no instance, or linking warns
``parasitics``         more than 100 loaded drivers have no or partial parasitics, or the annotation
                       report has a line that is not understood or a count that its list does not match
``constraints``        reading the SDC warns
``scan_enable``        a scan flop's or clock gate's ``SE`` pin is not at the mode's value (1 in shift,
                       0 in func), or no such pin is found
``setup``              the worst setup slack is below 0, or no path is constrained in the mode
``hold``               the worst hold slack is below 0, or no path is constrained in the mode
``paths``              no path crosses a partition's boundary (at the top only)
``clock_reach``        a register or SRAM clock pin has no propagated clock on its active edge
``CLOCK_insertion``    the clock reaches no register or SRAM, or the latency of any of its register or
                       SRAM clock pins exceeds 600 ps, each latency midway between its early and late
                       arrival
``CLOCK_skew``         the spread of those latencies exceeds 100 ps
=====================  ====================================================================================

The SDC holds only the level's own ``scan_en`` port by case analysis. The
``scan_enable`` item shows that the value reaches every scan flop and clock
gate, through the partitions' ports at the top, so that no part of the
design is timed in the other mode.

The setup and hold lines give the worst slack, the total negative slack
and the number of endpoints with negative slack. The reports hold the worst
setup and hold paths, every endpoint below the limit with its startpoint
(``setup_endpoints.rpt``, ``hold_endpoints.rpt``, counted per level
instance in the log), the worst paths through each partition's boundary,
and the latencies per clock and per level instance, under
``build/checks/flat/LEVEL/MODE_CORNER``. ``FLAT_STAGE`` and
``FLAT_PARASITICS=none`` run the check on an unrouted stage without SPEF,
whose figures are estimates. Limits may be tightened through ``FLAT_*_PS``
but not loosened.

5.1 Clock gates in shift mode
-----------------------------

Each ICG cell of the kit has an unconditional ``CLK`` to ``GCLK`` arc for
both edges, a falling arc under ``(ENA) + (!ENA * SE)`` and a falling arc
under ``(!ENA * !SE)``. OpenSTA disables an unconditional arc once the
condition of another arc between the same pins evaluates to 1. In shift
mode ``SE`` is held at 1, the first condition is true, and only the
falling edge passes the gate, so every register behind a gate loses its
clock. The check therefore reads each library that holds a clock gate from
a copy in its output folder, with that one condition taken off, which is
the copy that sign-off's own timing reads. The falling arc then applies in
both modes beside the unconditional arc, and the ``libraries`` line counts
the conditions taken off (30 on 30 cells at each corner). In the
functional mode ``SE`` is held at 0 and both conditions follow the free
enable, so the copy changes no functional figure.

6. Revision A1 gate budgets
===========================

``make a1-gates`` applies the patches of ``eco/`` to a copy of the sources
(``make a1-rtl``, under ``build/a1/rtl``) and counts the cells that each
patch adds. Every module that a patch touches must first elaborate against
the other A1 modules. The script lists, for each patch, the named signals
whose logic the patch changes. For each of them it elaborates the module of
A0 and of A1 alone, with the other modules as black boxes, takes the fan-in
cone of the signal, and maps the cone by itself to the slow-corner cells
with ABC. The cone stops at flops, at ports and at every named wire that
both revisions have, since the rest of the module already drives those. The
cells added at a signal are the A1 cone's less the A0 cone's, and at least
one, because every A0 instance keeps its master. A signal that A1 alone has
counts whole, its flop included.

The cone is used because a whole module mapped twice does not compare. ABC
restructures the whole module, so with ``top_registers`` mapped whole A1
had 67 more cells of some types and fewer of others, and
``top_ahb_slave``, whose patch only renames a register, had 12. Yosys also
names cells after their source path and line, and reading the two
revisions from different paths moved the lane's gate count by 145. Both
revisions are therefore read through the same relative paths.

The following table gives the result of ``make a1-gates`` on the current
sources.

==================================  ===============  ===============  ===============  ==========
Patch and signal                    A0 cone          A1 cone          Added            Budget
==================================  ===============  ===============  ===============  ==========
``round_increment.increment``       1 cell           1 cell           1 cell           25 gates
``top_registers.fallback_seen``     none             4 cells, 1 flop  4 cells, 1 flop
``top_registers.read_select[4]``    7 cells          11 cells         4 cells
top patch in all                                                      8 cells, 1 flop  10 gates,
                                                                                       1 flop
==================================  ===============  ===============  ===============  ==========

The count is of the patched RTL, not of the ECO. It reuses every named wire
of A0, although synthesis may have merged some of them into other gates,
and the ECO then has to build them again. The ECO on the routed database is
counted by its own scripts. The signals that a patch changes are listed by
hand in the script, and a change outside them is not counted.

7. Failures seen on bad inputs
==============================

Each check was run on inputs with a known fault. The following table gives
each input and the failure it gave.

=======================  =================================================  ================================================
Check                    Bad input                                          Result
=======================  =================================================  ================================================
``check-fourstate``      a copy of the RTL in which ``lane_output.v`` no    FAIL: the control outputs of all four lanes are
                         longer resets ``res_valid``                        unknown from the first sample, 12 samples in all
``check-fourstate``      sources that Icarus cannot elaborate               FAIL: the build failed
``check-targets-LEVEL``  the placed lane with 40% of its LVT and RVT cells  FAIL on all three: ``slvt_share`` 43.73%,
                         swapped for their SLVT twins, and spare clusters   ``spare_area`` 1.997%, ``spare_reach`` 46.84 um
                         0 to 3 removed
``check-targets-LEVEL``  a database path that does not exist, and the       FAIL on the database line
                         packer's name given for the lane's database
``check-scan-LEVEL``     the placed lane with the ``SE`` pin of one flop    FAIL on chain 1 alone: 128 of 128 bits wrong
                         of chain 1 tied low
``check-scan-LEVEL``     the placed lane with the ``SI`` pin of one flop    FAIL in the trace: chain 2 ends after 757 flops,
                         of chain 2 left open                               and the chains hold 5,240 of 5,977 scan flops
``check-scan-LEVEL``     the lane's floorplan database, before stitching    FAIL in the trace: no chain reaches a flop
``check-flat-CORNER``    the lane's SPEF missing                            FAIL on ``views``
``check-flat-CORNER``    the packer module renamed in its netlist           FAIL on ``link``
``check-flat-CORNER``    a skew limit of 1,000 ps requested                 FAIL on ``limits``
``check-flat-CORNER``    ``u_lane2`` with its ``core_clk`` left open         FAIL on ``clock_reach``: 26,524 of 32,792 sinks
``check-flat-CORNER``    an insertion limit of 1 ps requested               FAIL on both insertion items
``check-flat-shift-``    the routed lane, with the open gate condition      FAIL on ``clock_reach``: 4,697 of 6,495 sinks
``CORNER``               written as ``(SE) + (ENA)`` in the library
``check-flat-shift-``    the routed lane, with the ``SE`` pin of one clock  FAIL on ``scan_enable``: the pin at X
``CORNER``               gate left open
``check-flat-CORNER``    the routed lane, with the ``CLK`` pin of one       FAIL on ``clock_reach``
                         clock gate left open
``a1-gates``             a budget of 1 cell for the top patch               FAIL: ``logic +8 of 1``, and make stops
``a1-gates``             a signal named that the module does not have       FAIL: no point of that name in A1
``a1-rtl``               ``round_increment.v`` edited in its ``assign``     FAIL: ``Hunk #2 FAILED``, and make stops
                         line, so the lane patch no longer fits
``a1_final.tcl``         the tenth pass's patched A1 top, its plan and      FAIL: an error on the ``Lef58EolKeepOut`` marker
                         window route, with its three patches of kept       between ``a1_kept`` and ``a1_stepped``, and the
                         vias listed                                        stage stops
=======================  =================================================  ================================================

``make test-flat-timing`` runs the flat cases on the level that
``FLAT_LEVEL`` names and passes when each fails as the table gives. The
first five rows are cases of the top. At the top the test also opens the
``scan_en`` pin of ``u_lane1`` and the buffer on the ``hclk`` port in shift
mode. At a partition the level's own module is renamed and its own clock
gate opened. The run takes about 4 minutes on the lane and about 40
minutes on the top. On the tenth pass's routed top all 11 cases pass
(``runs/eleventh_pass.rst``, section 4), after a fix to the test itself:
its loops over the levels linked had reused the name of the level
checked, so that at the top every case ran on ``marshal_packer``, and two
cases failed there.

Until the top is placed, the step through a partition was tried on a small
top netlist built outside the repository. It holds one lane block, a buffer
on one partition chain, and a chain of three flops with a buffer and an
inverter. All five chains passed, and the run failed as it should when the
lane's trace was missing.

The Icarus run takes about four minutes for a lane, so the flat run of the
top is expected to take about half an hour.
