.. ---------------------------------------------------------------------------
.. verification.rst : top-level testbench and its runs
.. ---------------------------------------------------------------------------

=========================
Marshal-CVT verification
=========================

1. Testbench
============

The top-level testbench ``marshal_tb`` (``tb/marshal_tb.sv``) drives
``marshal_top`` at its ports only and checks every byte that leaves the
string output. It was written from Marshal-CVT interface, the architecture
and its review, not from the RTL. Expected rows come from the reference
model (Marshal-CVT reference model) through ``tests/gen_cases.tcl``, which
writes one case file for each run into ``tests/cases/``. The testbench reads
them with ``$readmemh`` and has no DPI, file output or reference into the
design.

``core_clk`` runs at the period given by ``+period_ns`` (0.943 ns), and
``hclk`` at 2.0 ns, starting 0.37 ns later. The ratio of 2.12 makes the edges
of the two clocks slide past each other through every run. Both resets are
asserted at time zero, ``core_rst_n`` for 10 cycles and ``hresetn`` for four
``hclk`` edges.

Every run then reads ``ID``, ``CTRL``, ``STATUS`` and ``VALUE_COUNT``, loads
all 768 table entries from ``tests/cases/table.hex`` over AHB-Lite (about
15 us of simulated time), sets ``CTRL.input_enable`` and starts its traffic.
The AHB-Lite master is pipelined, with ``ahb_ready`` tied to
``ahb_readyout`` as for a single slave.

2. Runs
=======

The following table lists the runs, each selected by ``+test=NAME``. The
last column gives the review findings of Marshal-CVT design review that each
run covers.

.. list-table::
   :header-rows: 1
   :widths: 12 44 30 14

   * - Run
     - Stimulus
     - Checks beyond section 3
     - Findings
   * - ``workload``
     - 642 full beats of four random 64-bit patterns as ``F64``, in rows of
       one to three beats. ``col_valid`` and ``str_ready`` stay high.
     - ``FIGURE values_per_kcycle``, the records delivered per 1,000 cycles
       from the 400th record to the acceptance of the last beat. Counters
       and ``STATUS``.
     - R3, R10
   * - ``mixed``
     - 111 rows of 1 to 12 columns in beats of every type code 0 to 7, with
       15% nulls, parse text with syntax errors, special words and fallback
       cases, and rescale with *d* from -20 to 20. The input has 10% gaps and
       ``str_ready`` is high in 70% of cycles.
     - Counters. ``error_seen`` is set, cleared by a write of one and read
       back.
     - S3
   * - ``table``
     - 32 entries used by ``F64`` printing, parsing and rescale are
       rewritten with inverted data and then with the right data. 45 rows of
       values that read them follow. Entries 346 and 476 are then written
       with crafted values *T* that put the lower bound *w* (*T* - 1) of a
       19-digit text less than 2^40 below a halfway point between two
       doubles, and each text is parsed once on every lane. Print entries
       336, 340 and 345 are written with crafted values near the right
       ones, each chosen for one ``F64`` value whose trailing-zero test
       then reads a product with only bit 118 set in or below its window,
       or a window of zeros for the vm test of an even multiple of 5, and
       each such value is printed once on every lane. The right entries are
       then written back.
     - ``ID`` and ``VALUE_COUNT`` ignore writes. ``TBL_INDEX`` reads back and
       counts up, and ``TBL_WORD`` reads 0. Unlisted or unaligned addresses
       and byte or halfword sizes give ERROR and change nothing. The crafted
       texts fall back, as the model gives it for those entries, and the
       crafted prints give the model's result through their entries.
     - R4
   * - ``saturate``
     - 120 rows of 1 to 8 columns (row *n* has 1 + *n* mod 8), mostly
       ``F64`` with ``PARSE``, ``I64``, ``F32`` and ``RESCALE`` beats.
       ``col_valid`` and ``str_ready`` stay high.
     - Every value of every row once and in order. Counters.
     - R1
   * - ``latency``
     - 29 rows, each offered once the one before has left and 40 idle cycles
       have passed. Nulls of 1 to 8 columns, short values of every type, long
       strings and random short rows.
     - Each row within the bound of section 4.1, and ``FIGURE
       latency_max_cycles``.
     - R5
   * - ``core_reset``
     - Four segments. ``core_rst_n`` is asserted for 120 cycles after 60
       beats, for 2 cycles after 25 beats with ``str_ready`` at 50%, and for
       5 cycles after 7 beats. Resets of 2, 5 and 8 cycles follow at six
       points of a write of table entry 355, and at seven points of a
       ``STATUS`` read. The last segment starts in the first cycle after a
       3-cycle reset.
     - ``STATUS``, ``VALUE_COUNT`` and a ``TBL_WORD3`` write of inverted data
       give ERROR inside the long reset. The last segment, which reads entry
       355 for 120 printed values and 8 chosen parse texts, is delivered
       whole. Counters restart from zero.
     - R7, R8
   * - ``hclk_reset``
     - 90 rows with 360 values that read entry 355. ``hresetn`` is asserted
       for two edges in full traffic, with a write and reads in the first
       cycle after it, then for 1 to 3 edges at 0 to 5 edges into the data
       phase of six ``TBL_WORD3`` writes, for one edge inside a ``STATUS``
       read, and between ``TBL_WORD1`` and ``TBL_WORD2``.
     - ``CTRL`` reads 0 and ``col_ready`` falls within 8 cycles (section
       4.2). Values in flight are all delivered. Counters read right in the
       first cycle after a reset that cut a core-domain read. Entry 355 stays
       whole.
     - R6, S2
   * - ``extremes``
     - Largest and smallest normal and subnormal ``F64`` and ``F32``, both
       zeros, infinities, NaN with payload and sign, the ends of ``I64``,
       values with short decimal forms and their neighbours (integers,
       powers of two and ten, *k* times 10 to the *j*), doubles above 2^54
       whose *mv*, *mv* - 2 or *mv* + 2 is a multiple of 5 to the power *q* (Ryu's
       trailing-zero cases), parse texts of 19 digits at *q* = -342 and 289
       to 290, range limits, halfway cases and ``1.00000000000000011103``,
       rescale at *d* = 18 and -18 with the ``I64`` extremes and ties, at the
       edge of the 64-bit range for every *d* from 1 to 18, with overflows
       that a single bit of the high product word shows, and with *d* of 19,
       -19, -32 and 31. Null values carry syntax errors, a scale out of range
       and a reserved type. Every binary beat is sent four times with its slots
       rotated and every text four times in a row, so that each operand
       passes through every lane.

       The binary32 edge set of ``tests/case_library.tcl`` follows, 151
       values and their negatives, with a fixed pattern in bits 63 to 32 of
       each negative slot. It is aimed at a multiplier that forms the low
       and high halves of a product apart, as a narrow mode would. In 42
       values, pairs *m* and *m* + 1 with *m* even (0x4F8000CC among them),
       the upper bound of *m* is the only short string in reach, and its
       product with the entry carries into bit 64 and has bits 64 to *j* - 1
       zero. A lost carry there takes one from vp of *m* or vm of *m* + 1 and
       changes the digits of both. In 9 more the low half of a product falls
       short of the carry by less than 2\ :sup:`40`, which exercises the
       carry chain with no certain effect on the digits. Ten more cross the
       32-bit chunks of a narrow conversion: in four the upper bound carries
       across bits 63 and 95, in four the low product of the first pass
       carries past bit 63, and in two the lower bound borrows across bits 63
       and 95. The rest are every
       power of two whose entry is the first or last that binary32 reads in
       either table region, the largest and smallest normals and
       subnormals, values that print one or nine digits, and values whose
       interval bound is the only short string in reach. Reading that bound
       ties to the even significand, so it is printed for an even one and
       not for an odd one.
     - Every record.
     - R2, R12, S1
   * - ``window``
     - 244 beats of ``F64``, ``I64`` and ``F32`` with 20% nulls.
       ``str_ready`` is low for 600 cycles, high in 30% of cycles for 300,
       low for 200, then high.
     - At least 100 values are taken during the first stall, and the values
       in flight never exceed the bound of section 4.3.
     - S3, S4
   * - ``bounds``
     - Parse texts of more than 19 digits beside a halfway point, four for
       each leading-zero count of *w* from 0 to 4, two of which fall back.
       ``infinity``, ``inf`` and ``nan`` in mixed case, with and without a
       sign, and near misses such as ``infinxty``. 284 doubles whose lower
       bound (even significand) or upper bound (odd significand) is a
       multiple of 10 to the *p* wider than the interval, doubles whose
       interval leaves exactly 200 units below the value (exponent fields
       396, 881 and 1562), every printed ``F64`` and ``F32`` exponent, and
       doubles from 2^48 to 2^57. Parse texts of *m* + 0.75 with *m* all
       ones but for one bit, so that both bounds round up with a carry that
       stops at the zero, each in a segment of its own on every lane.
     - Every record.
     - R2, R12
   * - ``tokens``
     - 1,664 beats of null and error tokens in rows of random length, four
       values or fewer to a beat, with one to three null texts after about
       every 120 values. ``str_ready`` is low until 120 values are in flight
       or 400 cycles pass, then high for 24 cycles, over and over.
     - Every record. While the lanes keep up, the distributor deals the
       values to the lanes in turn, and a text takes four beats of one lane,
       which moves the turn on. Most tokens therefore reach the packer three
       or more rows of eight ahead of its head, from every lane.
     - S3
   * - ``respin``
     - Four segments. Rescale ties *q* 10\ :sup:`n` + 10\ :sup:`n` / 2 of
       both signs for every *d* = -*n* from -1 to -18, with *q* of 0, 1, 2, 3
       and the largest even and odd quotients in range, and the values one
       unit either side of the ties 0.5 and 1.5. Then rows sent one at a
       time: a null text that would fall back, a fallback, an error, four
       rows of four texts with the fallback at each place, and a fallback
       followed by an ``hclk`` reset. After a core reset, 40 error rows and
       40 fallback rows for the same-cycle trials (section 11.2).
     - Every record. In revision A1, ``fallback_seen`` is set by a fallback
       from every lane, held through writes of 0, of bit 2 and of every bit
       but 4, cleared by a write of one, kept by an ``hclk`` reset, cleared
       by a core reset, set again, and kept when it is set and cleared in
       one cycle. In revision A0, bit 4 reads 0 throughout.
     - none

3. Checks in every run
======================

3.1 Output stream
-----------------

The following checks are made on every beat that transfers on the string
output. A run fails on the first wrong byte of a row, reports the value and
its column beat, and goes on from the next row.

==========================================  ==================================================
Check                                       Rule
==========================================  ==================================================
bytes                                       every byte equals the model's row, in order
``str_count``                               1 to 64, and every byte above it is zero
``str_last``                                exactly on the beat that holds a row's last byte
rows                                        a beat never holds bytes of two rows
hold                                        while ``str_ready`` is low, ``str_valid``,
                                            ``str_data``, ``str_count`` and ``str_last`` stay
                                            unchanged
between beats                               while ``str_valid`` is low, ``str_count`` and
                                            ``str_last`` keep the values of the last beat
                                            offered, or zero since a core reset
completeness                                every row of the segment arrives, and nothing after
counters                                    ``VALUE_COUNT``, ``ERROR_COUNT`` and
                                            ``FALLBACK_COUNT`` equal the model's counts
==========================================  ==================================================

3.2 Ports and bus
-----------------

The following checks hold in every run as well.

==========================================  ==================================================
Check                                       Rule
==========================================  ==================================================
core reset                                  ``col_ready`` low from the fourth ``core_clk`` edge
                                            after ``core_rst_n`` falls, and ``str_valid`` from
                                            the fifth, to the third edge after it rises
first beat after a core reset               a beat offered after ``core_rst_n`` rises is never
                                            taken while the synchronized reset is still asserted
input enable                                ``col_ready`` low from 8 cycles after ``CTRL``
                                            clears (section 4.2) until ``CTRL`` is set again
AHB-Lite responses                          OKAY or ERROR as the register map gives, ERROR in
                                            two cycles with ``ahb_readyout`` low in the first,
                                            and read data as expected
AHB-Lite idle                               ``ahb_readyout`` high and ``ahb_resp`` low with no
                                            transfer in its data phase, and high from the second
                                            edge of ``hresetn``
==========================================  ==================================================

3.3 Watchdogs
-------------

A run stops with a failure when no output arrives for 4,000 cycles while
values are in flight and ``str_ready`` is high, when an AHB-Lite transfer
waits 4,000 ``hclk`` cycles, or when simulated time passes 80 us
(``+limit_ns=`` changes it). The last line of every run is ``BENCH PASS`` or
``BENCH FAIL``, after ``FIGURE cycles N``.

4. Bounds
=========

4.1 Row latency
---------------

The bound is that of Marshal-CVT interface, section 11: 128 cycles from the
column handshake of a row's last value to the handshake of the row's last
output beat, with nothing ahead of the row, and 128 more for each earlier
beat of the row. ``+latency_bound=N`` replaces the first term.

The bench first used 43 cycles, the sum of the largest cycle count of each
unit in the plan, before the interface stated a bound. The design exceeded
it on every row that held a binary print, because a printed value spends
four cycles in the removal loop for each digit removed (section 7). The
longest row seen was 115 cycles (a binary64 1.0, whose 18 removed digits
are the most). The packer's own bound of 9 cycles is checked at its pins by
the packer bench, which runs in the packer's sign-off as a second bench.

4.2 Input disable after an ``hclk`` reset
-----------------------------------------

``hresetn`` clears ``CTRL`` at the first ``hclk`` edge at which it is low.
The first synchronizer stage can miss the change once, so the synchronized
``input_enable`` falls within three ``core_clk`` cycles, and Marshal-CVT
interface, section 9, gives four more for ``col_ready``. The testbench
allows 8 cycles.

4.3 Values in flight
--------------------

Values taken at ``col_`` and not yet delivered at ``str_`` can number 128
tags, a beat in the beat register and one in the skid register, and up to
64 one-byte tokens held in the output window, which have left the reorder
window but not the port. The testbench allows 200.

5. Case files
=============

``tclsh tests/gen_cases.tcl`` writes ``tests/cases/table.hex`` and one file
``tests/cases/run_NAME.hex`` for each run, from fixed seeds, in about
4 s. A case file holds 288-bit words, one a line as 72 hex digits. The
following table gives the layout.

=================  =====================================================================
Words              Content
=================  =====================================================================
0                  [31:0] 0x4D435654, [63:32] segments, [95:64] first beat word, [127:96]
                   first row word, [159:128] first byte word, [191:160] first parameter word
1 to S             one segment each: [31:0] first beat, [63:32] beats, [95:64] first row,
                   [127:96] rows, [159:128] first byte, [191:160] bytes
beats              [255:0] ``col_data``, [259:256] ``col_null``, [262:260] ``col_type``,
                   [264:263] ``col_count``, [270:265] ``col_scale``, [271] ``col_end``
row lengths        nine 32-bit row lengths in bytes to a word
expected bytes     36 bytes to a word, the first in the lowest bits
parameters         nine 32-bit values to a word, the run's table entries and crafted entry words
=================  =====================================================================

A segment is a stretch of traffic that starts after a reset, or in the
``bounds`` and ``table`` runs with the lanes idle. Only these three runs
have more than one.
Output before a core reset is checked as a prefix of its segment, and output
after it against the next segment. In ``bounds``, *k* binary values ahead of
a text in a segment send the text to lane *k*, since a text goes to the lane
with the most credits and the lowest lane wins a tie.

``tclsh tests/gen_cases.tcl -revision A1`` writes the same runs into
``tests/cases/a1/`` with the model's revision A1 rounding, and the testbench
reads them with ``+revision=A1``. The table is the same in both revisions
and is read from ``tests/cases/table.hex``. The case files are regenerated
whenever the model changes, and committed with the generator. The testbench is built and run from the project's root:

::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module marshal_tb \
        rtl/*/*.v tb/macros/*.v tb/marshal_tb.sv
    obj_dir/Vmarshal_tb +test=workload +period_ns=0.943

6. Readings of the interface
============================

The following table gives the testbench's reading wherever Marshal-CVT
interface leaves a choice.

=============================================  ==============================================================
Case                                           Reading
=============================================  ==============================================================
``VALUE_COUNT``                                every record counts, null and error tokens included, as in the
                                               reference model
``col_ready`` during a core reset              low once the synchronized reset has acted, that is from the
                                               fourth edge, up to the third edge after ``core_rst_n`` rises
``str_valid`` during a core reset              as ``col_ready``, but from the fifth edge, because the packer
                                               registers its ``core_rst_n`` at its pin
``TBL_INDEX`` after an ERROR on ``TBL_WORD3``  not read, since every table write starts by writing ``TBL_INDEX``
a ``TBL_WORD3`` write cut by a short reset     either response, and the entry must afterwards print right
``STATUS.idle`` after a run                    1 once the last row has left
``str_count`` and ``str_last`` between beats   the values of the last beat offered, or the reset values of
                                               section 2 of the interface (zero) until the first beat. The
                                               interface holds an offered beat and gives these two outputs
                                               reset values, and the bench reads them as registers that load
                                               only with a beat. ``str_data`` is not checked between beats.
=============================================  ==============================================================

7. Results
==========

7.1 Against the RTL
-------------------

The runs were made with the sign-off command's build options (``-O1``,
unique X initial values) on the RTL as this plan was last updated. The
following table gives the outcome. The twelve runs take about 8 s together, most
of it the table load of each run. The outcome is the same with
``+verilator+seed+1`` to ``+5``.

================  ========  ================================================================
Run               Result    Figures and notes
================  ========  ================================================================
``workload``      pass      ``values_per_kcycle`` 798 (at least 600 required)
``mixed``         pass      685 values in 111 rows
``table``         pass      108 values through 32 rewritten entries, 32 on five crafted entries
``saturate``      pass      540 values in 120 rows of 1 to 8 columns
``latency``       pass      longest row 115 cycles against 128 (interface, section 11)
``core_reset``    pass      all three cuts inside ``TBL_WORD3`` answered ERROR
``hclk_reset``    pass      all six ``TBL_WORD3`` writes cut by ``hresetn``
``extremes``      pass      4,828 values in 1,314 rows
``window``        pass      at most 135 values in flight
``bounds``        pass      every record as the model gives it
``tokens``        pass      4,055 values in 506 rows, 39 stalls, at most 132 values in flight
``respin``        pass      A0 ties rounded away from zero, bit 4 reads 0 (section 11.3)
================  ========  ================================================================

The ``latency`` run first failed against a bound of 43 cycles, the sum of
the plan's largest cycle count of each unit, before the interface gave a
bound. Rows of nulls take 20 to 21 cycles and ``I64`` rows 26 to 28. A row
of random-pattern ``F64`` values takes 53 to 56 cycles, the row ``1E0``,
``2E0`` takes 115, ``F32`` ``1E0`` takes 79 and ``PARSE`` ``1`` takes 51. A
probe on the lane ports showed where the time goes: the distributor takes 2
cycles and the packer 6 to 7, while a lane holds a null for 12 cycles, an
``I64`` for 18 to 20, a random ``F64`` for about 45, ``1E0`` for 107, text
for 40 and a rescale for 25. Most of it is the removal loop, four cycles
for each removed digit. The interface now states 128 cycles, which every
row meets.

An earlier RTL also failed this run with ``+verilator+seed+1`` and ``+2``.
The rescale of 10 by 10^1, the first product that lane 2 formed after reset,
gave 0x20AE4 instead of 100, because a register of the product path was read
before it was first loaded. The current RTL gives 100 with every seed tried.

The sign-off command's coverage and mutant checks were run on the eight
passing runs. They reach 99.8% of the RTL's lines and 99.9% of its branches,
and catch 27 of the 30 mutants drawn over all modules and 18 of the 20 drawn
in control logic. The survivors are a term of the residue adder of
``lane_mod10``, a bit of the lower bound operand of ``lane_bounds`` and the
window mask of ``lane_finish``, each in one lane, and a lost reset of
``res_fallback`` and the null test of the text scanner. No run has shown an
output that any of them changes. On the narrow-mode RTL the same check
catches 26 of 30 and 18 of 20. The draw then also holds a kind bit of
scoreboard entry 73 in ``packer_scoreboard`` stuck at 0, which needs a
token of lane 2 of that kind to land on entry 73, and no run reaches it.
In the lane's own check on that RTL (27 of 30, 17 of 20) two survivors
lie in lines that narrow mode changed: the narrow term of the step enable
stuck at 1, which only steps registers that the next load or step
overwrites, and the first upper-carry select stuck at 1, which moves the
parse's upper bound by at most 16 at its low end, under 75 or more bits
of ones. Section 10 gives how each of these survivors was then answered.
With those tests the mutant checks on the narrow-mode RTL catch 27 of 30
and 19 of 20 in the lane, 29 of 30 and 20 of 20 in the packer, and 27 of 30
and 18 of 20 at the top, and coverage stays at 100% of lines and branches
in both partitions and 99.8% and 99.9% at the top. On the RTL with the
prefix increment of the binary rounding, with the carry texts of ``bounds``
and the crafted parse entries of ``table``, they catch 28 of 30 and 19 of
20 in the lane, 29 of 30 and 20 of 20 in the packer, and 28 of 30 and 18 of
20 at the top, and every survivor of control logic is proved to change no
port (section 10). The crafted print entries then raise the top to 30 of
30. Coverage is then 100% of lines and branches in both
partitions and 99.8% and 99.9% at the top. On the RTL with the
distributor's new tag reservation, the top's checks catch 30 of 30 and 18
of 20 with the same two survivors (``top_107``, ``top_110``), whose proofs
were run again and hold, and the top's coverage is 99.8% and 99.9%.

The sign-off command's gate simulation was run on the synthesized netlists
of the three levels for the ``workload``, ``core_reset`` and ``hclk_reset``
runs. All three pass from three random starts and from all ones.

7.2 Against injected faults
---------------------------

Before the RTL existed, the testbench was developed against a behavioural
model of ``marshal_top`` that replays the expected records with a lane and
packer timing of its own, and implements the register map and the bridge's
reset rules. One fault at a time was then switched into it. The model was a
development aid and is not kept. The following table gives each fault and the
runs that failed. Every other run passed.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Fault
     - Failing runs
     - First report
   * - one byte of the 78th record dropped
     - all but ``latency`` and ``core_reset``, which deliver fewer records
       before their cut
     - wrong byte in the record of value 77, with its beat and slot
   * - one bit of the 78th record inverted
     - all but ``core_reset``
     - as above
   * - table writes ORed into the old entry
     - ``table``
     - wrong digit in the first printed value
   * - a row held back until the window fills or 30 cycles pass
     - ``latency``
     - row 0 left 46 cycles after its last value, bound 43
   * - ``TBL_WORD3`` answers OKAY and writes when cut by a core reset
     - ``core_reset``
     - wrong digits through entry 355 in the last segment
   * - ``col_ready`` ignores ``CTRL.input_enable``
     - all
     - ``col_ready`` high 12 cycles after ``input_enable`` fell
   * - output beat changes while ``str_ready`` is low
     - ``mixed``, ``window``
     - the output beat changed before it was taken
   * - beats fill across row ends
     - all but ``latency``
     - row 0 ends without ``str_last``
   * - ``col_ready`` high during the core reset
     - all
     - ``col_ready`` high 13 cycles after ``core_rst_n`` fell
   * - ``STATUS.idle`` never set
     - all
     - read of 0x100 returned 0, expected 1
   * - ``col_ready`` not gated by the synchronized reset
     - ``core_reset``
     - the beat offered after the reset was taken while the reset was still
       asserted
   * - lanes take 9 cycles a value instead of 6
     - none
     - ``FIGURE values_per_kcycle`` falls from 666 to 444, which the
       sign-off goal of at least 600 catches

8. Limits
=========

The following are not checked, or only in part:

- The table is seen only through conversions. A lost or zeroed word 0 of an
  entry moves a result about once in 2^39 values and goes unseen. Words 1 to
  3 of entry 355, which the reset runs rewrite, are covered by parse texts
  chosen so that each of them changes a result, and the other entries by
  printing, which shows mainly words 2 and 3.
- A ``TBL_WORD3`` write cut by a short core reset may answer OKAY or ERROR.
  Only the outcome is checked, that the entry is afterwards whole.
- The row latency bound rests on the architecture's cycle counts, since
  Marshal-CVT interface gives none.
- ``STATUS.idle`` is read only with no traffic, and counter wrap at 2^32 is
  not reached.
- ``error_seen`` set and cleared in the same cycle is the reference of the
  same-cycle trials (section 11.2) and is not checked against anything
  else. A table write meeting a conversion read in one SRAM is not aimed at.
- A carry into bit 64 that is lost from a binary32 product itself, or that
  is added to any of its three products, is not known to change a binary32
  result. A Ryu printer written from Lane arithmetic, section 4.1, was run
  once with each such fault over the binary32 edge set less its ten chunk
  values and 20,000 random patterns, and no result changed. A carry lost from a bound changed both
  values of each of the 21 pairs of the edge set and no random pattern.
- Scan ports are held low and ``shift`` mode is not simulated. The runs are
  two-state.

9. Lane bench
=============

9.1 Stimulus and checks
-----------------------

The lane bench ``lane_tb`` (``tests/unit/lane/lane_tb.sv``) drives one
``marshal_lane`` with its default ``SLICE_WIDTH`` at its ports only. It was
written from Marshal-CVT interface, sections 4 to 6 and 12.1, and from the
lane's own specifications (Lane partition and text units, Lane arithmetic),
not from the RTL. It acts as the distributor and the packer would. It loads
all 768 entries from ``tests/cases/table.hex`` as four ``tbl_`` words in
consecutive cycles, sends values against credits (never more than 8 beats
outstanding), drives ``res_hold`` and checks every cycle of the ``res_``
port. Inputs change a quarter period after the rising edge and outputs are
sampled on the falling edge.

The following table gives the checks, which hold in every run.

==========================================  ==================================================
Check                                       Rule
==========================================  ==================================================
bytes                                       every byte of every beat equals the model's string,
                                            and bytes above ``res_count`` are zero
sideband                                    ``res_count``, ``res_end`` and the three token flags
                                            equal the model's on every beat of a result
beats                                       a token has one beat of zero data, a string one
                                            beat per 8 bytes on consecutive cycles, with
                                            ``res_last`` on the last and the same tag on all
completeness                                every value sent gives exactly one result, and no
                                            result comes without a value in flight
hold                                        no first beat leaves in the cycle after an edge at
                                            which the pin register of ``res_hold`` was set
idle outputs                                ``res_last``, ``res_end`` and the token flags are low
                                            whenever ``res_valid`` is low
reset                                       ``res_valid``, ``res_last``, ``res_end``, the flags and
                                            ``in_credit`` are low from the edge after the one
                                            at which ``core_rst_n`` is first sampled low
credits                                     no ``in_credit`` pulse with nothing outstanding, and
                                            all 8 credits back once every result has left
text rate                                   null texts sent back to back leave no more than 8
                                            cycles apart on average, the scanner's rate for a
                                            text (specification, section 5.1), timed from the
                                            fourth result of the group to the last
watchdogs                                   3,000 cycles with ``res_hold`` low, values in flight
                                            and no result, or 200 us of simulated time
                                            (``+limit_ns=``), fail the run
==========================================  ==================================================

9.2 Runs
--------

The following table lists the runs, each selected by ``+test=NAME``, with
``+seed=N`` for the random choices.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - Stimulus
     - Aimed at
   * - ``values``
     - Every value of the main group in file order at the full rate, with
       ``res_hold`` low. Then the text rate group and the parse pair group,
       each in file order at the full rate. Then the table sequence: entries 672 and 690 are
       rewritten with the data of 674 and 692 and their rescale values give
       the results of 10\ :sup:`5` and 10\ :sup:`-5`. Bursts that must not
       commit follow (three words, a last word with another index, a gap, words
       out of order, no word 0, a core reset after word 1), and the same values
       still give the swapped results. A broken burst of other data followed at
       once by a complete burst of the right data restores the entries, and the
       values then give their own results.
     - every conversion path, text rate, a parse queued behind another,
       table writes and bursts
   * - ``stress``
     - Random values of the main group in four segments of 200 to 400, with
       15% gaps between beats, ``res_hold`` high in 20% of cycles and for 20 to
       120 cycles now and then, and entries rewritten with their own data while
       values run. Each segment ends in a core reset of 2 to 7 cycles, the
       second between two beats of a text, and the first beat after each reset
       is sent in the first cycle that the lane can take it. Then each value of
       the flag group waits behind ``res_hold``, which falls in the cycle in
       which ``core_rst_n`` falls, so that a held first beat would leave on the
       edge at which the reset acts. Values follow every reset.
     - hold, credits, reset in mid-traffic, read and write of one SRAM, reset
       values of every output

The sign-off configuration of the lane runs ``+test=values``,
``+test=stress +seed=1`` and ``+test=stress +seed=2``. With
``+revision=A1`` each run reads ``tests/cases/a1/lane_values.hex``
instead. Together they take
under 1 s of simulation and about 20 s to build. The bench is built and run
from the project's root:

::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module lane_tb \
        rtl/common/clock_gate.v rtl/lane/*.v tb/macros/fakeram_256x128.v tests/unit/lane/lane_tb.sv
    obj_dir/Vlane_tb +test=stress +seed=1 +period_ns=0.943

9.3 Cases
---------

``tclsh tests/unit/lane/gen_lane_cases.tcl`` writes
``tests/cases/lane_values.hex`` from the reference model and a fixed seed in
about 3 s, and with ``-revision A1`` writes ``tests/cases/a1/lane_values.hex``
with revision A1 rounding. The main group holds 6,476 values. Its first 6,174 are shuffled so
that every type meets every other, and the 302 of the binary32 edge set
(section 2, ``extremes``) are then placed after every 20th of them. They draw
no random number, so the other values are the same as without them. The
following table gives the content.

=============  ==================================================================================
Type           Values
=============  ==================================================================================
``F64``        every exponent field with a random fraction, zeros, infinities, NaN with sign and
               payload, subnormals, the largest and smallest normals, powers of two and ten,
               short decimals and their neighbours, trailing-zero cases for q of 1 to 21, bounds
               that are the only short string in reach (section 9.4), the widest intervals, 300
               random patterns
``F32``        every exponent field with a random fraction and noise in bits 63 to 32, specials,
               powers of two and ten, short decimals and neighbours, 100 random patterns, the
               edge set
``I64``        0, the extremes, 10\ :sup:`k` and its neighbours, powers of two, random values
``PARSE``      ``inf``, ``infinity`` and ``nan`` in mixed case with signs and their near misses,
               leading zeros, 32 bytes without a zero byte, 19 to 32 digits with zero and nonzero
               dropped digits, exponent saturation, range limits, syntax errors of every kind,
               bytes after the first zero byte, halfway texts (section 9.4), 150 random texts
``RESCALE``    *d* of -32, -20 to 20 and 31 with small values, ties and their neighbours, the
               extremes and the edge of the 64-bit range, and overflows shown by one bit
tokens         a null of every type, reserved types 5 to 7, nulls with a scale out of range
=============  ==================================================================================

Five small groups follow: the rescale values of the table sequence with
their swapped results, the same with their own results, the flag group (a
fallback, an error, a null, ``1.7976931348623157E308``, the smallest ``I64``
and a parse, each ending a row), the text rate group and the parse pair
group. The text rate group holds 24 null texts of 1 to 19 digits. A null
text bypasses the arithmetic, so the scanner alone sets its rate. The parse
pair group holds 16 pairs of texts. The first of a pair is an exact halfway
point (2\ *m* + 1) 2\ :sup:`e-1` with *m* even, *e* from 1 to 10 and *q* = 0,
which gives the double *m* 2\ :sup:`e` only if its upper bound gets no carry
of its own. The second has 20 digits with a nonzero last digit and *q* from
41 to 280, the only kind of text whose upper bound takes a first carry
(interface, section 4.3). A parse holds the lane's arithmetic for longer than
the scanner takes for a text, so the second text of a pair waits right
behind the first. These two groups are drawn after the others, which are the
same as without them.

A case file holds one value a line, as 86 hex digits. Line 0 holds 0x4C414E45
in bits [31:0] and the number of groups in [63:32], and lines 1 to 6 hold each
group's first line in [31:0] and its size in [63:32]. The following table
gives the layout of a value line.

=============  =====================================================================
Bits           Content
=============  =====================================================================
[255:0]        ``PARSE``: the 32 text bytes, byte 0 first. Otherwise [63:0] is
               ``in_data`` and [255:64] the expected string, byte 0 first
[258:256]      ``in_type``
[264:259]      ``in_scale``
[265]          ``in_null``
[266]          ``in_end``
[271:267]      expected ``res_count``
[274:272]      expected ``res_null``, ``res_error`` and ``res_fallback``
[343:280]      ``PARSE``: the expected 8 result bytes
=============  =====================================================================

9.4 Mutants
-----------

The sign-off mutants of the lane were drawn in ``rtl/lane``. With the
top-level testbench's first nine runs, 22 of the 30 drawn over all modules
were caught and 20 of 20 in control logic. The ``bounds`` run was then
written for the four survivors that the lane bench answers, and the
top-level testbench alone now catches 26 of 30 and 20 of 20, as it does
with the lane bench added. The following table gives the survivors that the lane bench
answers and the cases that catch them, in the lane bench and in ``bounds``.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - Survivor
     - Case
     - Runs that fail
   * - ``lane_params``, parse upper bound shifted by one place instead of
       the leading-zero count of *w*
     - texts of 20 digits next to a halfway point between two doubles, two
       that fall back and two that do not for each leading-zero count of *w*
     - ``values``, ``stress`` seed 2
   * - ``lane_scan_text``, letter ``i`` of ``infinity`` at its sixth place
       inverted
     - ``infinity`` in mixed case with and without a sign
     - ``values``, ``stress`` seed 1
   * - ``lane_removal``, acceptance of the interval bounds inverted
     - even significands whose lower bound is a multiple of 10\ :sup:`p` with
       10\ :sup:`p` above the interval width, so the bound itself is printed
     - all
   * - ``lane_removal``, tens of an offset of 20 to 39 wrong
     - for every exponent, significands whose interval leaves more than 190
       units below after the first digit removal (Lane arithmetic, section 4.1)
     - ``values``

The four survivors left show at no port. The scanner's error for reserved
types and scales out of range is decided again by the core from the type and
the scale. The emitter's first add-3 step of the exponent's ones digit acts
only on magnitudes of 640 or more, while printed exponents lie between -324
and 308. Bit 42 of the entry term of the lower bound reaches a print only
through a carry across bits 42 to 75, which operands below 2\ :sup:`55` never
make, and the rescale reads that bound only to tell a tie from a remainder
above half, which round the same way. The residue term of the parameter
stage's digit unit turns residue 1 into none, and that digit is only tested
for 0 or 5.

Of the survivors that the top-level run leaves in the lane, the lost reset
of ``res_fallback`` is caught by the flag sequence of ``stress``. The null
test of the text scanner shows at no port, because a null gives the null
token whatever the error flag. A cleared bit 40 of the lower operand of a
parse moves a bound by 2\ :sup:`40` on a scale of 2\ :sup:`187`, and no text
brings that bound close enough to a rounding boundary (section 10). The
window mask of the divisibility test, inverted at bit 118, shows at no port
either (section 10).

Before the mutants, copies of the lane RTL with one fault each were run
through the bench. The following table gives the faults and the runs that
failed. The bench passes on the unchanged RTL.

==================================================  ===============================================
Fault                                               Failing runs
==================================================  ===============================================
reset of ``res_fallback`` or ``res_last`` lost      both ``stress`` runs
``res_hold`` ignored, or applied a cycle late       both ``stress`` runs
a beat in the first cycle after a reset dropped     both ``stress`` runs
a credit lost once in 16 beats                      all, by the stall watchdog or the run limit
extra ``in_credit`` pulses                          all
table burst committed across a gap or index change  ``values``
``res_end`` only on the last beat                   all
divisibility test of the lower or upper bound off   all
==================================================  ===============================================

9.5 Limits
----------

- The divisibility window of Ryu's trailing-zero test is 49 bits wide. A
  fault at one bit position shows only for an operand whose residue modulo
  5\ :sup:`q` has its one set bit within the window at that position, and no
  such operands are generated.
- A result cut by a core reset is not checked beyond its beats before the
  reset. Entries are rewritten with wrong data only while the lane is idle,
  since Marshal-CVT interface leaves the entry a conversion reads free while
  it is rewritten.
- The bench reads the interface as follows. The lane registers
  ``core_rst_n`` at its pin (Marshal-CVT interface, section 2), so its outputs
  take their reset values one edge after ``core_rst_n`` is first sampled low,
  and a beat is taken from the first cycle after the first edge at which it
  is sampled high. ``res_end`` is low with ``res_valid`` like the flags,
  ``res_count`` is given on every beat, and bits 63 to 32 of an ``F32`` value
  are ignored.
- Scan ports are held low. The runs are two-state.

10. Survivors of the mutant checks
==================================

The RTL with the prefix increment of the binary rounding moves the lane's
draw. The following table gives every survivor of the sign-off mutant checks
on that RTL, before the tests of this section, by level and number in the
default draw, with its outcome. A proof is an equivalence run of the mutated
against the original design at the ports of the mutant's level (section
10.1). An open survivor has neither a test that catches it nor a proof.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Outcome
   * - lane 4
     - ``lane_scanner``, the ``F32`` arm of the binary error chosen for
       every later type
     - Proved at the lane's ports. The error differs only for reserved types
       and rescale scales out of range, which ``lane_params`` decides again
       from the type and from the scale it carries as the exponent.
   * - lane 7
     - ``lane_ones_prefix`` of the lower parse bound, node of bits 34 to 41
       of the carry tree stuck at 1
     - Caught by ``bounds``. A text of *m* + 0.75, with *m* all ones but
       for bit 37, carries into bit 37 and past it with the fault, so the
       lower bound gives another double and the text falls back.
   * - lane 11
     - ``lane_emitter``, first add-3 step of the exponent's ones digit
       never taken
     - Open. The step acts only on magnitudes of 640 or more, and the
       converter's result is used only by the ``F64`` and ``F32`` layout. A
       printed exponent lies between -324 and 308, so no test with the
       right table reaches it, and no crafted entry is known to: the
       removal unit adds one to the exponent for each removed digit, and
       every step divides *vr* by ten, so a value either finishes within
       about 25 steps or, with *vr* and the lower offset at zero and *vm*
       exact, never finishes. The emitter's part is proved (section 10.1):
       with the lane core cut and every digit record's exponent assumed to
       lie within 400 of zero, no lane output changes. That assumption is
       not proved. It needs the bound on the step count, which rests on the
       exact quotient of the carry-save division, and an exponent bound
       alone does not hold in the states where a value never finishes.
       Property directed reachability on the exponent path from the scanner
       through the removal unit into the emitter stayed undecided after
       300 s.
   * - lane 100
     - ``lane_core``, narrow term of the bounds' step enable stuck at 1
     - Proved at the lane's ports, by induction over 9 cycles. The extra
       steps change the stores, carries and operand chunks only after the
       finish cycle has taken the stores, and the next load and steps set
       them again.
   * - packer 13
     - ``packer_scoreboard``, slots cleared in every cycle
     - Proved at the packer's ports, by induction over 2 cycles with an
       invariant of the scoreboard's present bits (section 10.1). Without a
       take, the clear removes up to eight entries from the head, which the
       window copy already holds, and the next take clears them in the
       original too. The array is read only for the row two ahead of the
       head. Property directed reachability had stayed undecided after
       300 s.
   * - top 0
     - ``lane_mod10`` of lane 0, first three terms of residue 1 of the sum
       of nibbles 8 and 9 lost
     - Caught by ``table``. A lost term turns a residue into none and the
       digit into 9, so a multiple of 5 is tested for an exact *vm* instead
       of an exact *vr*. With the table of section 6 of Marshal-CVT
       interface no output changes, because the *vm* test then fails. Entry
       340 (*q* = 14) is crafted so that it passes for 0x4691EE406F6807F4,
       an even multiple of 5 whose nibbles 8 and 9 of *mv* have residues 1
       and 0, and lane 0 then prints one digit fewer than the model's
       result through that entry.
   * - top 3
     - ``lane_bounds`` of lane 2, bit 40 of the lower parse operand cleared
     - Caught by ``table``. With the right table a search of every *q*
       from -1 to -342 found no lower bound within 2\ :sup:`40` below a
       rounding boundary. The crafted entries put the lower bound of a text
       less than 2\ :sup:`40` below a halfway point, so the fault moves it
       past the point and the text no longer falls back.
   * - top 12
     - ``lane_finish`` of lane 1, window mask at bit 118 inverted
     - Caught by ``table``. With the table of section 6 of Marshal-CVT
       interface no output changes: for *q* of 19 to 21 the bit lies below
       the window, and a divisible product is below 2\ :sup:`56` there, and
       for *q* of 18 or less a product that is not divisible has a set bit
       at 124 or above in the window. Entries 336 (*q* = 10) and 345
       (*q* = 19) are crafted so that the *vm* product of one double has
       bit 118 alone set in or below the window, so the fault turns the
       test's outcome and lane 1 prints one digit fewer or more.
   * - top 15
     - ``lane_ones_prefix`` of lane 3's upper parse bound, node of bits 25
       to 40 of the carry tree stuck at 1
     - Caught by ``bounds``, through the texts with the zero at bit 28 or
       37 on lane 3.
   * - top 107
     - lane 0's ``res_fallback`` not reset
     - Proved at the top's ports, by induction over 4 cycles. The flag
       differs only while ``res_valid`` is low, and the packer and the
       top's counters read it only with ``res_valid``. The lane bench's
       ``stress`` runs catch it at the lane.
   * - top 110
     - ``lane_scanner`` of lane 2, error of a null text not masked
     - Proved at the lane's ports, so no copy of the lane changes the
       top's ports. A null gives the null token whatever its error flag.

With these answers the sign-off mutant checks, run again on this RTL with
the crafted print entries of ``table``, catch 28 of 30 and 19 of 20 in the
lane (lane 4, 11 and 100 surviving), 29 of 30 and 20 of 20 in the packer
(packer 13 surviving), and 30 of 30 and 18 of 20 at the top (top 107 and
110 surviving). Every survivor but lane 11 is proved, and every survivor of
control logic is among them. The tests written for the survivors of the
earlier narrow-mode draw stay in the runs.

10.1 Equivalence proofs
-----------------------

``tests/mutants/prove.tcl`` applies a mutant's patch from
``tests/cases/mutants`` to a copy of ``rtl/``, which reproduces the mutant
in the source, and reads both designs with Yosys. The instances that the
entry cuts are turned inside out with the macros: their inputs become
outputs that are compared and their outputs become inputs that both designs
share. A cut only widens the inputs, so a proof on the cut design holds for
the whole one. ``scan_en`` is held low, and every clock gate becomes the
enable of its flops, so that every flop is on the rising edge of
``core_clk``. The script stops if one is not. Both designs start from all
zeros, as the sign-off command's proofs do.

An entry is proved either by ABC's property directed reachability on the
miter of the two designs, or by induction over the signals of the same name
in both, with a blacklist of signals that are allowed to differ. The
induction checks every matched signal for the first *depth* cycles from all
zeros, and then proves each one equal in the next cycle whenever all were
equal in the *depth* cycles before. Ports are never blacklisted. An
undecided run, a time-out or a tool error fails the entry.

Where the blacklisted signals differ only in a pattern that the rest of the
design never reads, an entry also names an invariant, a Verilog module in
``tests/mutants`` over signals of both designs. Every matched signal is
then asserted equal and the invariant asserted to hold, and Yosys's
temporal induction proves all assertions together. It checks them from all
zeros for up to *depth* cycles and then proves them in the next cycle
whenever they held in the cycles before, trying each length up to *depth*.
The invariant of packer 13 lets an entry of the scoreboard differ only
while the original still holds it within eight entries of the head, or in
the span that the last take clears in the current cycle. Its setup keeps the
lane assembly. With the assembly cut, the induction found a record written
to the scoreboard in the first cycle after a reset, where the stuck clear
still covers the span of the last take before the reset, and the
assembly's own reset rules that record out.

An entry may also name an assumption, a module of the same form whose
output is assumed high in every cycle. Such an entry proves only that the
mutant changes no port while the assumption holds, so it does not answer a
survivor until the assumption is proved as well. The entry of lane 11 cuts
the lane core, assumes that every digit record the emitter takes has an
exponent within 400 of zero, and holds as its invariant that the emitter's
exponent registers stay within that range, that the layout magnitude stays
below 640 and that both designs convert it to the same digits.

Each setup is also run on a mutant that the benches catch, which it must
refute by a counterexample or by signals that the induction finishes and
cannot prove. The following table gives the entries and their outcome. The
rows of packer 13 and lane 11 come from runs of those entries alone
(``tclsh tests/mutants/prove.tcl NAME``), and the others from the last run
of ``make prove-mutants``.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 40 24

   * - Entry
     - Level
     - Method
     - Kept, all else cut
     - Outcome
   * - lane 4
     - lane
     - reachability
     - scanner and parameter stage
     - proved, 75 s
   * - lane 100
     - lane
     - induction, 9 cycles
     - bound steps, finish, removal, parse rounding and rescale
     - proved, 2,397 s
   * - top 107
     - top
     - induction, 4 cycles
     - lane 0's pin registers, the packer's assembly and the top's register
       block
     - proved, 26 s
   * - top 110
     - lane
     - reachability
     - scanner and parameter stage
     - proved, 71 s
   * - packer 13
     - packer
     - invariant, 2 cycles
     - lane assembly, scoreboard and reader
     - proved, 409 s
   * - lane 11, emitter under its assumption
     - lane
     - invariant, 2 cycles
     - emitter and output stage
     - proved, 169 s
   * - check of lane 4 and top 110
     - lane
     - reachability
     - as lane 4, with the null and error terms of the bypass decision lost
       (lane mutant 108, which the bench catches)
     - refuted in cycle 4, 7 s
   * - check of lane 100
     - lane
     - induction, 9 cycles
     - as lane 100, with ``product_middle`` loaded in the cycles without a
       step (lane mutant 95, which the bench catches)
     - refuted, 1,562 s, 181 signal bits unproven
   * - check of top 107
     - top
     - induction, 4 cycles
     - as top 107, with ``VALUE_COUNT`` held at zero (top mutant 22, which
       the bench catches)
     - refuted from all zeros, 10 s
   * - check of packer 13
     - packer
     - invariant, 2 cycles
     - as packer 13, with entry 14 never cleared (packer mutant 11, which
       the bench catches)
     - refuted, 304 s, the induction not closed at 2 cycles
   * - check of lane 11
     - lane
     - invariant, 2 cycles
     - as lane 11, with the add-3 step of the ones digit before bit 3
       never taken instead of the one before bit 6 (13 of the 15 lane and
       top runs fail on it)
     - refuted, 29 s, the induction not closed at 2 cycles

``make prove-mutants-short`` runs every entry but lane 100, packer 13, lane
11 and their checks in about 4 minutes, and continuous integration runs it.
Lane 100 and its check take about an hour together, packer 13 and its check
about 13 minutes and lane 11 and its check about 3 minutes. They run only
with ``make prove-mutants``.

11. Revision A1
===============

11.1 Revision switch
--------------------

Revision A1 rounds a rescale tie to the even quotient and adds
``STATUS.fallback_seen`` (Marshal-CVT integration notes, section 8). Both
testbenches take ``+revision=A0``, the default, or ``+revision=A1``. In A1
they read the case files of ``tests/cases/a1/`` and expect
``fallback_seen`` in every ``STATUS`` read that follows a fallback, in
``workload``, ``mixed``, ``latency`` and ``respin``. ``mixed`` also clears
it with a write of one. Every other check is the same in both revisions.

The following table gives the make targets that run the benches. Each
builds the top and lane benches with Verilator and runs every run of the
top's design description and of the lane's sign-off configuration
(``tests/respin/run.sh``).

==================  ==============================  ========  ==============================================
Target              RTL                             Revision  Passes when
==================  ==============================  ========  ==============================================
``bench-a1``        ``build/a1/rtl`` (``a1-rtl``)   A1        every run passes
``bench-a0``        ``rtl/``                        A0        every run passes
``bench-a1-on-a0``  ``rtl/``                        A1        ``respin`` and the lane's ``values`` fail
==================  ==============================  ========  ==============================================

A sign-off configuration of revision A1 runs the same twelve runs with
``+revision=A1`` added to each, and the lane's three runs likewise.

11.2 Same-cycle trials
----------------------

The ``respin`` run places a W1C of a ``STATUS`` bit in the cycle in which a
result sets it, through the ports alone. In every trial, the address phase
of the ``STATUS`` access is sampled 100 to 160 ps after a ``core_clk`` edge,
so the access acts a fixed number of core cycles after that edge. One row,
an error for bit 2 or a fallback for bit 4, is taken a given number of
cycles (the offset) after the first ``core_clk`` edge that follows the
sampled address phase. A row is late for a W1C when the bit survives it,
and late for a read when the read misses the bit. For each bit and kind of
access a search finds the first late offset, and every offset within two
of it is tried again.

The read offset minus the W1C offset depends on the bridge alone, provided
that a set wins over a clear in the same cycle. ``error_seen`` has that
rule (Marshal-CVT interface, section 10), so its two offsets give the
reference distance. If the clear of ``fallback_seen`` won instead, its
first surviving W1C offset would move one cycle later and the distance
would be one less, and the run fails on any distance but the reference.
The check does not depend on the number of cycles from a result to the
set of its bit.

11.3 Results
------------

``make bench-a1`` and ``make bench-a0`` pass all 15 runs each, on the A1
copy of the RTL as the patches of ``eco/`` give it and on ``rtl/``. The
following table gives the first late offsets of the ``respin`` run.

==========================  ==========  ==========  ==========  ==========  ===================
Revision and RTL            Bit 2 W1C   Bit 2 read  Bit 4 W1C   Bit 4 read  Outcome
==========================  ==========  ==========  ==========  ==========  ===================
A1 on ``build/a1/rtl``      -9          -9          -40         -40         pass
A0 on ``rtl/``              -9          -9          not run     not run     pass, bit 4 reads 0
==========================  ==========  ==========  ==========  ==========  ===================

An error row takes 20 cycles from the column handshake to its output beat,
and a fallback row 51.

11.4 Faults
-----------

Copies of the A1 RTL with one change each were run through ``respin`` in
revision A1. The following table gives the outcome of each.

=================================================  =====================================================
Copy                                               Outcome
=================================================  =====================================================
the A0 RTL                                         fails: 5 by 10\ :sup:`1` gives 1, and bit 4 is never
                                                   set. Under ``bench-a1-on-a0`` 8 of 15 runs fail
                                                   (``mixed``, ``table``, ``hclk_reset``, ``extremes``,
                                                   ``respin`` and the three lane runs)
the lane patch alone                               fails: bit 4 reads 0 after each fallback
the top patch alone                                fails: the tie records of segment 0
clear of ``fallback_seen`` ahead of its set        fails: bit 4 first late at -39 for a W1C and -40 for
                                                   a read, a distance of -1 against 0
``fallback_seen`` set from the registered count    passes: bit 4 first late at -41 for both accesses
step, one cycle later
=================================================  =====================================================

11.5 Limits
-----------

- The A1 netlists and layouts are not simulated by these targets. The
  sign-off configuration of revision A1 does that.
- The reference of the same-cycle trials is the ``error_seen`` rule, which
  is not checked on its own.
- Fallbacks of two lanes in one cycle are not aimed at. Each lane's
  fallback is seen alone, in the rows of four texts.
- A rescale with *d* above 0 multiplies and has no tie, so only *d* below
  0 takes the new rounding.

12. Rate runs
=============

``make rate-runs`` (``tests/unit/rate/run.sh``) builds two benches with
Verilator and prints their figures. It is a measurement and judges no bar:
it fails when a bench does not build, does not end in ``BENCH PASS`` or
leaves out a figure. It failed once when the lane bench printed no verdict,
and the lane bench fails when it is run without the table. It is not part of
continuous integration.

- ``lane_rate_tb`` (``tests/unit/rate/lane_rate_tb.sv``) drives one
  ``marshal_lane`` at ``SLICE_WIDTH`` 32 on its own ports. The table is
  loaded, ``res_hold`` stays low, and a one-beat value is sent in every
  cycle in which the lane has a credit: 3,000 random 64-bit patterns as
  ``F64``, then 2,000 random 32-bit patterns as ``F32``. The figure is the
  mean number of cycles between the last beats of results 200 to the last.
  Results are not checked; the lane bench (section 9) checks them.
- ``hold_probe`` (``tests/unit/rate/hold_probe.sv``) is bound into the top
  testbench and counts, over the ``workload`` run's steady-state window
  (section 2), the cycles in which each lane's ``res_hold`` is high.

=====================================  ===============  ===============
Figure                                 Seed 1           Seed 2
=====================================  ===============  ===============
lane, cycles a random binary64         4.025            4.026
lane, cycles a random binary32         4.052            4.029
=====================================  ===============  ===============

In the ``workload`` run (one seed, 798 values per 1,000 cycles) the
window is 2,562 cycles, and ``res_hold`` is high in 514, 510, 517 and 522
of them for lanes 0 to 3 (20.1%, 19.9%, 20.2% and 20.4%). A lane left
alone therefore takes a value about every four cycles, and the block's
0.80 values a cycle on random binary64 comes from the packer's hold, which
Marshal-CVT packer, section 4 describes. No run was made at another
``SLICE_WIDTH`` or on a column of binary32 at the top.
