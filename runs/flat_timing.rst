.. ---------------------------------------------------------------------------
.. flat_timing.rst : flat timing in the scan shift mode
.. ---------------------------------------------------------------------------

=========================================
Run record: flat timing in the shift mode
=========================================

The project's flat timing check (``flow/checks/flat_timing.tcl``) links the
top with the final netlists and SPEF of all five partitions and reads the
top's SDC of one mode. In the shift mode every register behind a clock gate
had no clock, while each level's own sign-off run times the same mode with
every register clocked. The check had therefore been run in the functional
mode only.

1. Cause
========

The shift SDC holds ``scan_en`` at 1, and the top's net carries the
constant into every partition and onto the ``SE`` pin of each ICG cell.
On the routed top after its ECO stage the check reported the following
line at SS.

::

    FAIL clock_reach          20847 of 33679 sinks have a propagated clock, and 14 of 14 SRAMs are sinks, the first without a clock ahb_rdata[0]_reg/CLK

``report_edges`` on one of the lane's gates showed three ``CLK`` to
``GCLK`` arcs. The unconditional one, which alone carries the rising edge,
was disabled by the constant.

::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 22.91:25.55
      v -> v 22.74:24.93
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 22.52:24.66

OpenSTA treats an unconditional arc beside conditional ones as the default
arc, and disables it once the condition of another arc between the same
pins evaluates to 1. With ``SE`` at 1 the condition ``(ENA) + (!ENA * SE)``
is true, so only the falling edge passes the gate. In the functional mode
``SE`` is 0 and the condition follows the free ``ENA``, so the default arc
stays.

Sign-off's own timing reads the kit's libraries through a run-time copy in
which that one condition is taken off the falling arc, so its registers are
clocked in both modes. The flat check read the kit's libraries as they are.
This is the difference that mattered.

The other differences from sign-off's timing of a level were checked. The
flat check reads the top's SDC alone, whose ``scan_en`` reaches each
partition's port, and the new ``scan_enable`` item now shows that every
scan flop and clock gate sees the mode's value. Sign-off extracts its own
parasitics, and the flat check reads the flow's SPEF. Sign-off reads the
SPEF again after the SDC, because OpenSTA can time a ``set_load`` made
after the parasitics wrongly. On the routed lane a copy of the check that
reads the SPEF again gave the same worst setup and hold slack, and the same
output port slack (6.63 ps setup, 79.59 ps hold at SS), so the check keeps
one read.

2. Fix
======

The flat check now reads each library that holds a clock gate from a copy
in its output folder, with the condition ``(ENA) + (!ENA * SE)`` taken off
the gate's output arcs, as sign-off reads it. It counts the conditions on
its ``libraries`` line (30 on 30 cells at each corner) and fails when no
library holds a clock gate. Only the falling edge of a gated clock gains an
arc, within a fraction of a picosecond of the unconditional one, and no
register of the design is clocked on that edge.

The first version of the fix took both conditions of the gate's output
arcs off, ``(!ENA * !SE)`` as well. The top's figures in section 4 come
from that version. The present one takes off only the first, as sign-off
does, so that a gate held closed in some mode still passes no rising edge.
No gate's ``ENA`` is held constant in this design, so ``(!ENA * !SE)`` is
never decided and the two versions time the same rising arcs.

The check also gained these items.

* ``scan_enable`` fails when a scan flop's or clock gate's ``SE`` pin is not
  at the mode's value, so a partition whose ``scan_en`` port is left open
  at the top is no longer timed in a mix of modes.
* The setup and hold lines count the endpoints with negative slack, and
  ``setup_endpoints.rpt`` and ``hold_endpoints.rpt`` list each endpoint
  below the limit, counted per level instance in the log.
* The annotation report fails the ``parasitics`` item when a line is not
  understood, a section count is missing, or a count does not match its
  list.
* ``FLAT_LEVEL`` times one partition alone, with its own SDC, so that the
  check can run on a partition before the top is routed.

3. Partitions alone
===================

A routed lane (``6_final``, 63,722 cells and 3 SRAMs, built from the
flow with the prefix increment in the binary rounding) was checked alone with ``make check-flat-slow``, ``-fast``,
``-shift-slow`` and ``-shift-fast``, ``FLAT_LEVEL=marshal_lane`` and
``FLAT_THREADS=1``, about 45 s each. The run before the fix used a copy of
the check without the library copy, on the same views. The following table
gives the shift mode at SS before and after.

==============================  ========================  ========================
Shift mode at SS                Before                    After
==============================  ========================  ========================
Sinks clocked                   4,697 of 6,495            6,495 of 6,495
``core_clk`` insertion          249.5 to 282.4 ps         217.5 to 282.4 ps
``core_clk`` skew               32.9 ps                   64.9 ps
Hold WNS                        13.8 ps                   11.0 ps
Verdict                         FAIL on ``clock_reach``   PASS
==============================  ========================  ========================

The figures before the fix leave out the 1,798 registers behind the lane's
26 clock gates, which are the earliest sinks. The following table gives
every mode and corner after the fix.

=====================  ==================  ==================  ==================  ==================
Lane                   func SS             func FF             shift SS            shift FF
=====================  ==================  ==================  ==================  ==================
Setup WNS              -10.2 ps, 7 ends    57.7 ps             8,775.3 ps          8,873.5 ps
Hold WNS               11.0 ps             5.0 ps              11.0 ps             5.0 ps
Insertion              217.5 to 282.4 ps   134.5 to 184.6 ps   217.5 to 282.4 ps   134.5 to 184.6 ps
Skew                   64.9 ps             50.1 ps             64.9 ps             50.1 ps
``scan_enable``        6,518 at 0          6,518 at 0          6,518 at 1          6,518 at 1
Verdict                FAIL on setup       PASS                PASS                PASS
=====================  ==================  ==================  ==================  ==================

The lane's own sign-off run read the same database, with its own
extraction and the lane's SDC of each mode. The following table compares
its figures with the flat check's.

==================================  ====================  ====================
Lane, same database                 Sign-off              Flat check
==================================  ====================  ====================
Setup WNS, func SS                  -10.234 ps, 7 ends    -10.2 ps, 7 ends
Setup WNS, func FF                  57.839 ps             57.7 ps
Setup WNS, shift SS                 8,773.815 ps          8,775.3 ps
Setup WNS, shift FF                 8,873.612 ps          8,873.5 ps
Hold WNS, both modes, SS            9.546 ps              11.0 ps
Hold WNS, both modes, FF            4.967 ps              5.0 ps
Mean clock arrival, SS              257.4 ps              257.5 ps
Mean clock arrival, FF              165.5 ps              165.6 ps
==================================  ====================  ====================

Sign-off gives the same mean arrival in both modes, and so does the flat
check now, which shows that it clocks every register in shift mode. The
hold figures at SS differ by 1.5 ps. The two runs read different
extractions, and the difference was not traced further. The functional setup miss at SS also equals the flow's own
final report. ``make test-flat-timing``
with ``FLAT_LEVEL=marshal_lane`` passed all 9 of its cases on these views
in about 4 minutes. A copy of the check without the library copy failed the
test's shift case on ``clock_reach``.

The packer
----------

The routed packer of the same build (``6_final``, 37,421 cells, 2 SRAMs
and 103 clock gates) was checked alone in the same way, about 30 s a run.
Without the library copy only 1,757 of its 6,267 sinks were clocked in
shift mode at SS. The following table gives every mode and corner after
the fix.

=====================  ==================  ==================  ==================  ==================
Packer                 func SS             func FF             shift SS            shift FF
=====================  ==================  ==================  ==================  ==================
Setup WNS              -35.3 ps, 46 ends   47.7 ps             8,681.6 ps          8,815.0 ps
Hold WNS               12.3 ps             -0.4 ps, 1 end      12.3 ps             -0.4 ps, 1 end
Insertion              247.3 to 321.7 ps   157.3 to 208.4 ps   247.3 to 321.7 ps   157.3 to 208.4 ps
Skew                   74.4 ps             51.0 ps             74.4 ps             51.0 ps
``scan_enable``        6,368 at 0          6,368 at 0          6,368 at 1          6,368 at 1
Verdict                FAIL on setup       FAIL on hold        PASS                FAIL on hold
=====================  ==================  ==================  ==================  ==================

The hold miss at FF is the scan input of ``u_scoreboard.kind[6]_reg`` from
``u_compactor.gen_window[56].data[1]_reg``, timed in both modes. The setup
miss at SS and the hold miss at FF equal the flow's own final report of the
database. No sign-off run of this packer was available to compare.
``make test-flat-timing`` with ``FLAT_LEVEL=marshal_packer`` passed all 9
of its cases in about 3 minutes.

4. Top
======

These runs were made on the routed partitions and the routed top after its
ECO stage (316,640 cells and 14 SRAMs), about 270 s each with
``FLAT_THREADS=1``. Those databases were lost with the build machine, and
the top has not been checked again since its rebuild (the test was run
again on the tenth pass's top: runs/eleventh_pass.rst, section 4). The following table
gives the shift mode before and after the first version of the fix.

=================================  ===========================  ===========================
Shift mode                         Before                       After
=================================  ===========================  ===========================
Sinks clocked                      20,847 of 33,679             33,679 of 33,679
``hclk`` sinks clocked             41 of 201                    201 of 201
Setup WNS at SS                    351.7 ps                     332.7 ps
Setup WNS at FF                    650.0 ps                     613.9 ps
Hold WNS at SS                     -29.3 ps                     -29.3 ps, 1 endpoint
Hold WNS at FF                     -69.5 ps, TNS -88.2 ps       -69.5 ps, TNS -149.2 ps,
                                                                54 endpoints
``core_clk`` insertion at SS       466.2 to 618.5 ps            466.2 to 629.9 ps
``core_clk`` skew at SS, FF        152.3 ps, 105.6 ps           163.6 ps, 106.4 ps
``hclk`` insertion, skew at SS     136.7 to 139.3 ps, 2.6 ps    136.7 to 152.4 ps, 15.7 ps
=================================  ===========================  ===========================

The following table gives the functional mode, whose figures did not change
with the fix.

==============================  ======================  ======================
Functional mode                 SS                      FF
==============================  ======================  ======================
Setup WNS, endpoints            -110.7 ps, 891          114.2 ps, 0
Setup TNS                       -32,523.0 ps            0
Hold WNS, endpoints             -29.3 ps, 1             -69.5 ps, 54
``core_clk`` insertion          466.2 to 629.9 ps       326.5 to 432.9 ps
``core_clk`` skew               163.6 ps                106.4 ps
==============================  ======================  ======================

Of the 891 setup endpoints at SS, 115 were in the top, 536 in the packer
and 60 in each lane. The worst hold path ran from ``spare_12_6`` through
one hold buffer into ``spare_3_6/SI``, and its capture clock arrived 139 ps
after its launch clock at SS, which is the top's own register spread.

::

                          488.6  488.6   clock network delay (propagated)
                  30.7    0.0  488.6 ^ spare_12_6/CLK (SDFHx1_ASAP7_75t_L)
       1    8.0   25.8   42.9  588.2 v hold6577/Y (BUFx8_ASAP7_75t_R)
                          627.7  627.7   clock network delay (propagated)
                               -29.3   slack (VIOLATED)

5. Open points
==============

The shift mode now runs flat. It passes on the lane alone at both corners
and on the packer alone at SS, and the packer's one hold miss at FF is its
own. The top has not been checked with the present version, because its
routed database is being rebuilt with a new clock distribution. On the lost
top the shift mode missed hold and the clock insertion and skew targets.
These misses stand in the pending list with those figures until the
rebuilt top is checked with ``make check-flat``.

The check's failure on an unparsed
annotation report was not provoked on a bad input, because no view gives
OpenSTA's report another form.
