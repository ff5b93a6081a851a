.. ---------------------------------------------------------------------------
.. specification.rst : Marshal-CVT design specification
.. ---------------------------------------------------------------------------

============================
Marshal-CVT specification
============================

1. Description
==============

Marshal-CVT is the numeric cast and formatting engine of one scan pipeline of
an analytics query accelerator. It prints binary64 and binary32 values as
their shortest round-trip strings, prints 64-bit integers, parses decimal
text into binary64, and rescales 64-bit decimals. Values arrive from the
column reader on a 256-bit stream and leave, in input order, as compacted
records on a 512-bit stream to the column writer. The chip holds eight
engines.

The engine is built in ASAP7 for 1.06 GHz at the slow corner (0.63 V,
100 C). It is a top level that holds four copies of one hardened lane
partition and one hardened packer partition. The ports, formats and
registers are given in Marshal-CVT interface.

2. Levels
=========

The design has three levels. Their names are the Verilog module names, the
sign-off configuration names and the names of the limits. The following table
lists them with their planned sizes, which are estimates.

==================  ===================  ===============  ==========  ========================
Level               Module               Instances        Own cells   SRAMs
==================  ===================  ===============  ==========  ========================
Top                 ``marshal_top``      1                9,000       none
Lane partition      ``marshal_lane``     4, ``u_lane0``   26,000      3 ``fakeram_256x128``
                                         to ``u_lane3``
Packer partition    ``marshal_packer``   1, ``u_packer``  19,000      2 ``fakeram7_64x256``
==================  ===================  ===============  ==========  ========================

The engine therefore has 54,000 unique and 132,000 placed cells, and 14
SRAMs.

3. Data flow
============

A value flows from north to south. The distributor in the top takes 256-bit
beats, gives each value an 8-bit sequence tag and sends it to a lane. The
lane converts it and sends the result as 64-bit beats to the packer. The
packer writes each result into its reorder SRAMs, reads them back in tag
order, compacts the records of each row and sends 512-bit beats to the column
writer.

A row is one record of the scan, with one value for each column. Its values
arrive one after another, and ``col_end`` marks the beat that holds the last
one. Because the packer emits strictly in tag order, the values of a row
leave in column order and the rows leave in input order.

Up to 128 tags can be in flight, which is the capacity of the two reorder
SRAMs (64 words each). The distributor takes a beat only when the last of the
four tags that it may need, minus the packer's ``head_tag``, is below 128
modulo 256. Tags are reserved when a beat is taken, and the test for the next
cycle counts the beat taken in this one. A beat that lands in the skid
register after ``col_ready`` fell therefore has its tags inside the window
already, and it is never admitted on a test made before an earlier beat
took its tags.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The following table lists the two clocks. They are asynchronous to each
other, and every crossing between them is in the top, in the bridge beside
the AHB-Lite slave. The partitions see ``core_clk`` alone.

==============  ==================  ============  ===================  ==================
Clock           Functional period   Shift period  Setup uncertainty    Hold uncertainty
==============  ==================  ============  ===================  ==================
``core_clk``    0.943 ns            10 ns         28 ps                8 ps
``hclk``        2.0 ns              10 ns         60 ps                8 ps
==============  ==================  ============  ===================  ==================

4.2 Resets
----------

Both resets are active low. ASAP7 has no scan flop with an asynchronous
reset, so every flop is reset synchronously. ``core_rst_n`` passes through a
two-flop synchronizer, and the synchronized reset goes to the partitions on
their ``core_rst_n`` port.

The fabric releases ``hresetn`` on an ``hclk`` edge. It is used directly as
the synchronous reset of the ``hclk`` domain and is timed as an ``hclk``
input. A synchronizer in front of it would hold the slave in reset for two
cycles after the master may start its first transfer, and that transfer
would be lost.

Each reset is also synchronized into the other domain for the bridge. The
core reset seen by the ``hclk`` side is stretched by 16 ``core_clk`` cycles,
and for as long as a request is high. Up to an ``hclk`` period of 3.7 ns
every core reset is therefore seen, and an access that overlaps it gets
ERROR. At a slower ``hclk`` a short core reset between two requests may go
unseen, and the next access is served after the reset. The behaviour of
each reset alone is given in Marshal-CVT interface, section 9.

4.3 Modes
---------

The design has two modes. In ``func`` the clocks run at their functional
periods and ``scan_en`` is low. In ``shift`` the tester drives both clocks at
100 MHz and holds ``scan_en`` high. No chain mixes clocks, so no lockup
latch is needed. There is no capture or test-mode port. The SRAM enables are
held low in reset and while ``scan_en`` is high, so the SRAM contents
survive both. The table is loaded again after a scan test, since the flops
hold shift data when ``scan_en`` falls.

5. Lane
=======

5.1 Units
---------

The lane has five units in pipeline order. The following table lists them.

==============================  ===================================================  =======================
Unit                            Work                                                 Cycles per value
==============================  ===================================================  =======================
Classifier and field scanner    unpack and classify binary values, scan text         1, or 8 for text
Table read                      one 128-bit entry from one of three table SRAMs      1
Multiplier and accumulator      ``SLICE_WIDTH`` slices of the entry against the      4 at a width of 32, 3
                                64-bit operand, or two operand halves, one pass a    for a binary32
                                cycle
Digit removal and rounding      Ryu's removal loop, one step per value every four    one step a cycle over
                                cycles; parse and rescale rounding                   up to four values
Digit emitter                   binary to decimal and the text layout                4
==============================  ===================================================  =======================

The units are decoupled by skid buffers, and a four-entry buffer stands in
front of the removal unit. The removal loop has four stages and holds up to
four values, so the long removals are absorbed there. At a width of 32 a
lane that is not held completes one random binary64 about every 4.0 cycles
and one binary32 about every 4.0 (4.03, and 4.03 to 4.05, over two seeds of
the rate run in Marshal-CVT verification, section 12). On a column of random
binary64 the packer holds each lane in about a fifth of the cycles: while a
lane's assembly register still holds a record that is neither written nor
taken, the lane's next beats wait in its buffer and ``res_hold`` is high
(Marshal-CVT packer, section 4). The block therefore runs at 0.80 values a
cycle on random binary64 and at 0.88 on binary32. The testbench's workload
measures 0.798, and each lane's ``res_hold`` is high in 20% of the
workload's steady-state cycles. A lane runs one parse or rescale at a time,
so a column of ``RESCALE`` values runs at about 0.36 values a cycle (about
11 cycles a value in a lane) and a column of ``PARSE`` values at 0.25. The
distributor sends the four beats of a text to one lane at a time, which sets
the ``PARSE`` rate. The lane's own notes (Lane arithmetic, section 5) give
the schedule.

5.2 Multiplier
--------------

The multiplier is one array of 64 by ``SLICE_WIDTH`` bits with a wide and a
narrow mode. In wide mode it multiplies one 64-bit operand by one slice of
the 128-bit entry in each pass. In narrow mode the array is split at
operand bit 32 into two products of half the operand width, and each half
takes its own slice. Both halves carry the same operand, which must be
below 2^28. In the first pass the low half takes entry bits 0 to 31 and the
high half the ``SLICE_WIDTH`` bits above them. In each later pass the high
half alone takes the next ``SLICE_WIDTH`` bits. The first narrow pass thus
covers 32 entry bits more than a wide one. Every product keeps the weight of
its entry bits, so the accumulator works as in wide mode.

Only the binary32 print uses narrow mode, since its operand (four times the
significand) is below 2^26. Every other operand is wider than half the
array. The binary64 print operand has 55 bits, a parse operand is
normalized to 64 bits, and a rescale operand is a 64-bit magnitude. The
exact small powers of five in the table therefore meet only wide operands
and are multiplied in wide mode. Narrow mode needs a slice of at least 32
bits and is used only where it saves a pass. The following table gives the
passes for each width that the lane core accepts.

=================  ==================================  ================
``SLICE_WIDTH``    ``F64``, ``PARSE``, ``RESCALE``     ``F32``
=================  ==================================  ================
32                 4                                   3
43 to 47           3                                   3
48                 3                                   2
=================  ==================================  ================

The array's output is registered in carry-save form, so that the
accumulator loop is a three-input add in one cycle. The accumulator and its
adder are 64 + ``SLICE_WIDTH`` bits wide and shift by ``SLICE_WIDTH`` after
every pass in both modes, so the mode never reaches the loop. The two
narrow products meet in the array's reduction tree, which adds them
exactly, so no carry between them has to be stopped. The low bits that
leave the accumulator are kept, because the bounds of Ryu's interval are
formed exactly from the product and the entry. No product is truncated.

5.3 Slice width
---------------

``SLICE_WIDTH`` sizes the lane. The number of wide passes is 128 divided by
the width, rounded up, and the lane core can start one conversion every that
many cycles. The following table gives the resulting peak rate of the block
on random binary64 values, which the packer also bounds at about 0.80
values a cycle (section 5.1). The rate at 32 is measured. The others are
not, and are the lower of the interval's rate and the rate at 32.

=================  ======  =============  ==========================
``SLICE_WIDTH``    Passes  Lane interval  Block peak (values a cycle)
=================  ======  =============  ==========================
24 to 25           6       6              0.67
26 to 31           5       5              0.80
32 to 42           4       4              0.80
43 to 48           3       3              0.80
=================  ======  =============  ==========================

A binary32 print in narrow mode takes 96 divided by the width, rounded up,
passes, and the next conversion may start that many cycles after it. A
column of binary32 values runs at 0.88 values a cycle at a width of 32,
and narrow mode shortens each binary32 by one cycle of latency.

The width is chosen from 32 and 43 to 48, whichever brings the lane nearest
its planned size, since widths 33 to 42 add cells for no gain. The lane came
in above its planned size at 32 (Marshal-CVT implementation, section 2), so
the width stays at 32 and the planned size is corrected there.

5.4 Removal unit
----------------

An exact quotient by ten of a 64-bit value, with the compare that decides
the next step, does not fit in one cycle at the slow corner. The removal
step is therefore spread over a loop of four stages (digit, quotient start
and decision, quotient in carry-save form, add), and a value goes round the
loop once for each step. The loop holds up to four values, so it makes one
step a cycle. A value with *r* removed digits takes *r* + 1 steps, about
three on a random binary64 and 19 for 1.0, whose 18 removed digits are the
most. Each value is on the loop every fourth cycle, so the removal unit
completes one value every four cycles or every *r* + 1 cycles, whichever is
longer. A column of random binary64 values runs at about 0.80 values a cycle
for the block (section 5.1), but a column of values such as 1.0 runs at
about 0.21, and random integers up to 100,000 at about 0.28.

The rescale rounding increment is computed in its own module,
``round_increment``, from the signals ``above_half``, ``tie`` and
``quotient_odd``. The module is kept as a hierarchy boundary through
synthesis, so that the metal-only respin can change its rule (section 10).

5.5 Table
---------

The table holds 768 entries of 128 bits, 256 in each of the three table
SRAMs. Entry *i* is at address *i* modulo 256 of SRAM *i* / 256. Its regions
are given in Marshal-CVT interface, section 6, and the lane's own
constants in Lane arithmetic, section 3. The
lane captures the entry in a register on the read, because the SRAM output
is not held once the enable drops.

6. Packer
=========

The packer assembles each lane's beats into a 256-bit record and writes it to
reorder SRAM (tag modulo 2) at address (tag / 2) modulo 64. It reads the
SRAMs in tag order. A read wins over a write in the same SRAM and cycle, and
the losing write waits in its assembly register. When the oldest result
arrives while nothing waits ahead of it, it bypasses the SRAM.

The compactor shifts each record into a 64-byte output window, up to two
records or eight one-byte tokens a cycle. A beat is sent when the window is
full, when it holds the end of a row, or when the next record in tag order
has not arrived, so a row is never held back to fill a beat. With
``str_ready`` high and nothing ahead, the last byte of a row leaves within
9 cycles of its last result reaching the packer.

``str_ready`` is not registered at the packer's pin. It drives the output
stage directly, so that an offered beat is held or replaced in the cycle of
the writer's answer. A registered copy would answer one cycle late, and the
beat would then be sent twice or lost.

7. Top
======

The distributor registers each input beat, splits it into values, tags them
and sends each value to the lane with the most free input-buffer beats,
lowest lane number first on a tie. ``col_ready`` comes from a flop and is
high only when the beat register is empty or empties in this cycle and the
window has room for four more tags. A one-beat skid register takes the beat
that arrives in the cycle after ``col_ready`` falls.

The AHB-Lite slave decodes the registers and the table window. Control
registers live in the ``hclk`` domain and cross as quasi-static values
through synchronizers. Status and counters live in the ``core_clk`` domain
and are read through a request and acknowledge handshake into a 32-bit
core-domain read-data register, which has no reset.

8. Memories
===========

Every SRAM is used through a wrapper of the project's own, ``table_ram`` or
``string_ram``, which holds the macro and its enables. The project writes the
simulation models of both macros. The kit ships no model for
``fakeram7_64x256``, and its model of ``fakeram_256x128`` merges each write
into the old word and reads unknown data whenever the enable is low, unlike
its Liberty view. Both macros have a typical timing view only, so every
figure that depends on them is an estimate and carries a 10% derate.

===================  ===============  ==============  ====================  =====================
Macro                Size (um)        Pins            Clock to output       Used
===================  ===============  ==============  ====================  =====================
``fakeram_256x128``  16.72 x 84.00    left edge, M4   218 ps, typical       3 in each lane
``fakeram7_64x256``  33.25 x 46.80    left edge, M4   218 ps, typical       2 in the packer
===================  ===============  ==============  ====================  =====================

9. Floorplan and clocking
=========================

9.1 Outlines
------------

Utilization is the area of standard cells, taps, spares and macros over the
core area, measured on the routed database. The outlines are set from the
first placed netlist, so that the routed utilization lands within one point
of the target. The following table gives the targets.

=========  ============  ============
Level      Aspect W:H    Utilization
=========  ============  ============
Lane       1:2           52%
Packer     3:1           48%
Top        3:2           not set
=========  ============  ============

The lane's core must be at least 168 um tall plus halos for its two stacked
SRAMs. If the lane's cells came in so small that 52% gave a shorter core,
the SRAM arrangement would be changed rather than the lane padded.

9.2 Placement
-------------

In the lane, two table SRAMs are stacked against the west edge, mirrored so
that their pins face east, and the third stands against the east edge at
mid-height with its pins facing west. All three are flush with the core
edge. The logic fills the column between them, the scanner at the north, the
multiplier and accumulator opposite the SRAM pins, the removal unit and
emitter at the south. The ``in_`` and ``tbl_`` pins are on the north edge and
the ``res_`` pins on the south edge, over the central column.

In the packer, the two reorder SRAMs sit in the north-west and north-east
corners with their pins facing the centre. The ``res_`` pins are on the north
edge between them, and the ``str_`` pins are spread along the south edge
above the output register.

At the top, the distributor is a strip along the north edge. The four lanes
stand in a row below it in the same orientation, with channels of at most
12 um. The packer is centred along the south edge, 12 um below the lanes and
a few microns above the core edge for the string port buffers. The AHB-Lite
slave, the bridge and the registers fill the south-west corner beside the
packer.

9.3 Clock tree
--------------

The insertion delay of ``core_clk`` to every flop and SRAM clock pin, taken
flat through all levels, must be at most 600 ps at every corner, with a skew
of at most 100 ps. The budget is 300 ps inside a partition and 300 ps in the
top up to a partition's clock pin. The top balances its own registers and
the packer against the lanes. SRAM clock pins hang on the register tree, not
on a tree of their own.

9.4 Power
---------

Each partition's power grid ends on M6, and its power pins are its M6 straps.
The top adds M7 straps across the partitions and joins their M6. The static
IR drop is limited to 2% of the supply per rail in total, 0.5% inside a
partition and 1.5% in the top. The analysis adds 3 mW for each
``fakeram_256x128`` and 2 mW for each ``fakeram7_64x256``.

Signals route on M2 to M6 in the partitions and on M2 to M7 in the top. M1
carries only the cells' own shapes and the rails, so a metal-only change
never has to cut an M1 wire. SLVT cells are at most 35% of the cells at each
level.

10. Scan, spares and revision A1
================================

Flops are mapped without scan and then replaced by ``SDFH`` scan flops in the
database. Each partition has four chains, and the top has one chain for each
clock. The partitions' chains go to top-level scan ports.

Spare gates and spare scan flops are placed at each level in clusters on a
grid of at most 35 um, so that every point of the level's placeable area lies
within 25 um of a cluster. They are at least 2% of the level's cell area.
Spare flops are on the clock tree and in the scan chains. Spare gate inputs
are tied through V1 and upper metal only.

Revision A1 changes only spare cells and the wiring from V1 up, and every
instance keeps its master and place, so A0 and A1 are identical through M1.
The following table lists the two changes.

=============================  =======  ============================  ===========================================
Change                         Level    Budget                        Prepared in A0
=============================  =======  ============================  ===========================================
Rescale rounds half to even    lane     25 gates                      ``round_increment`` kept with its inputs
Sticky parse-fallback status   top      10 gates, one spare flop      ``STATUS`` bit 4 reserved, full-width
bit, write one to clear                                               read-data register, W1C strobe decoded,
                                                                      ``res_fallback`` on top-level nets, a spare
                                                                      ``core_clk`` flop in the register block
=============================  =======  ============================  ===========================================

Each change is an ECO script on the routed A0 database. Its RTL change is a
patch that make applies to a copy of the sources. Each is proved equivalent
to its patched RTL and signed off with the same limits.

11. Boundary budgets
====================

The top's port budgets are the external delays of the requirements: 380 ps
on the column input and ``col_ready``, 470 ps on the string output and
``str_ready``, and 1.0 ns on the AHB-Lite ports, each against the mean clock
arrival at the port registers.

A partition's port register keeps 0.15 ns for its own pin path, a register
at the pin and one buffer, so the outside of each partition port is given
0.79 ns. The ``res_`` bus from a lane to the packer is the only path between
two partitions, and it has about 0.6 ns for the top-level wire (up to 150 um
for lanes 0 and 3), OCV and skew. Every other top-level path runs between a
partition and a top register. ``str_ready`` at the packer is the exception:
its outside delay is 0.47 ns plus the top-level wire and port buffer, and
the packer has the rest of the cycle. The derivation of each constraint is
given in Marshal-CVT constraints.
