.. ---------------------------------------------------------------------------
.. packer.rst : packer partition, reorder and string output
.. ---------------------------------------------------------------------------

=========================
Marshal-CVT packer
=========================

1. Function
===========

The packer partition ``marshal_packer`` takes the result beats of the four
lanes, puts the results back into tag order and packs them, with their row
boundaries, into 64-byte beats on the ``str_`` port. Strings are kept in two
64 x 256 reorder SRAMs, one for even and one for odd tags. Null, error and
fallback tokens carry no string and are kept in a per-tag scoreboard, so a
run of tokens never touches the SRAMs.

A result flows through the following stages.

=============  ==============================================================
Stage          Work
=============  ==============================================================
Pin            every ``res_`` input is registered at the pin
Assembly       tokens go to the scoreboard, and string beats are assembled
               into one 25-byte record per lane, behind a six-beat buffer
Selection      the oldest results are chosen as one group: two records, or
               a run of up to eight tokens
Read           the SRAM is read for a stored string, or a record still in
               its lane is copied into a bypass register
Capture        the SRAM output or bypass register is registered in a slot
Merge          the group is placed into the 64-byte window and a beat is
               emitted when one is due
Output         the ``str_`` port register and a one-beat skid register
=============  ==============================================================

Each stage is one ``core_clk`` cycle. The head of the reorder window,
``head_tag``, advances when a group is captured.

2. Ports
========

The ports are those of the Marshal-CVT interface, section 12.2. Lane *l* is
at index *l* of every ``res_`` vector. The following table lists them.

======================  =====  ==================================================
Port                    Dir    Use in the packer
======================  =====  ==================================================
``core_clk``            in     the only clock
``core_rst_n``          in     synchronized core reset, active low, synchronous
``res_valid[3:0]``      in     a result beat of each lane
``res_data[255:0]``     in     8 string bytes a beat, byte 0 in the low bits
``res_last[3:0]``       in     last beat of a result
``res_count[19:0]``     in     string length, 5 bits a lane
``res_tag[31:0]``       in     sequence tag, 8 bits a lane, bit 7 unused
``res_end[3:0]``        in     the value ends a row
``res_null[3:0]``       in     null token
``res_error[3:0]``      in     error token
``res_fallback[3:0]``   in     fallback token
``res_hold[3:0]``       out    the lane must start no new result (section 4)
``str_valid``           out    a beat is offered
``str_ready``           in     the writer takes the beat, not registered at the pin
``str_data[511:0]``     out    up to 64 bytes, bytes above ``str_count`` zero
``str_count[6:0]``      out    valid bytes, 1 to 64
``str_last``            out    the beat ends a row
``head_tag[7:0]``       out    oldest tag whose record is still held (section 5)
``scan_en``             in     shift enable; holds the SRAM enables low
``scan_in[3:0]``        in     chain inputs, stitched in the layout database
``scan_out[3:0]``       out    chain outputs, tied low in the RTL
======================  =====  ==================================================

Every input except ``str_ready`` is registered at its pin, and every output
comes from a register. Tag bit 7 is not needed, because a tag and the tag 128
later are never in flight together, so the low seven bits name a reorder
slot.

3. Records and reorder memories
===============================

A record is the bytes that one value puts into the output stream
(Marshal-CVT interface, section 5). A string record is stored as one SRAM
word in the following layout.

=============  =================================================
Bits           Content
=============  =================================================
7:0            header, the string length *n* (1 to 24)
8n+7:8         the string, byte 1 first
199:8n+8       zero
255:200        zero, never read
=============  =================================================

A string with tag *t* is written to the SRAM of parity *t* mod 2 at address
(*t* / 2) mod 64. Tokens are not stored. The scoreboard keeps, for each of
the 128 tag slots, a present bit, the kind (string, or the low two bits of
the token header 0xFD, 0xFE or 0xFF) and the row-end flag. A token sets its
slot from the lane pin register. A string sets its slot when it is written.
A null flag wins over an error flag, and an error flag over a fallback flag.

The selector reads the scoreboard through a copy of the three rows of eight
slots that start at the head's row. The head moves by at most eight slots a
cycle, so the next window always lies in the copy. Results arriving in a
cycle are placed into the copy directly. Slots are cleared one cycle after
they are taken. By then they lie below the head, where the window never
looks, and a tag can only return after ``head_tag`` has passed it.

4. Lane assembly and flow control
=================================

Each lane has its own assembly register of one 25-byte record. Beats of one
result are written into it by position, and a first beat clears the later
positions, so a short string ends in zero bytes. A complete record waits in
the register until it is written to its SRAM or taken by the selector. A
string beat that cannot enter the register is kept in a six-beat buffer in
front of it. Tokens bypass the buffer.

``res_hold[l]`` is set whenever lane *l*'s buffer holds a beat after the
current cycle. A lane sees it two cycles later (the packer's output register,
then the lane's pin register), and in that time it may send two more beats
and start one more result of up to three beats. The worst case is
therefore worked out as follows.

=================================================================  ======
Beats that can still arrive after the buffer becomes non-empty     Count
=================================================================  ======
beat entering the buffer in that cycle                             1
beats decided by the lane before it sees the hold                  2
a result started in the last cycle without hold                    3
total                                                              6
=================================================================  ======

The buffer has six entries, the worst case, so the margin beyond it is zero
entries. The unit testbench's burst and window runs, with lanes that start a
result whenever allowed and ``str_ready`` low up to 65% of the time, fill at
most five. The count assumes that a lane's ``res_`` output register loads at
the end of the cycle in which the lane decides to start a result, which is
how the lane's output stage works.

While a lane's buffer is empty its beats go straight into the assembly
register, so ``res_hold`` stays low at the planned rate.

5. In-order selection
=====================

Each cycle the selector looks at the eight slots from the head and forms one
group from the oldest results that have arrived.

- A pair is the head record and, unless the head ends a row, the next one,
  taken when either of them is a string. Consecutive tags have different
  parities, so a pair never needs the same SRAM twice.
- A token run is up to eight tokens from the head, ending after a row end.

A string is taken from its SRAM when it has been written, or from its lane
when it is still in the assembly register (the bypass). A lane record that
is granted a write in the same cycle is read back from the SRAM. In the
first cycle of the group at the read stage, a bypassed record is copied over
the write data bus into a bypass register, which frees the lane. The read
stage is the head of a two-entry queue of group descriptors.

Writes to each SRAM are granted round robin among the lanes with a complete
record of that parity. A read of the same SRAM, or a bypass copy over its
bus, wins, and the write waits in the assembly register. A group at the read
stage repeats its read every cycle until it moves on, because the SRAM
output is only valid in the cycle after a read.

``head_tag`` counts the records that have been captured into the compactor.
It is never ahead of a record that has not arrived, and a slot is only reused
after it has passed, so the distributor may admit a tag while
(*tag* - ``head_tag``) mod 256 is below 128. Records in the compactor and
the output stage have left the reorder store and hold no slot.

6. Compaction
=============

The compactor places each group into a 64-byte window. A record is placed at
the window's fill level by a byte rotator, one for each slot, and bytes that
run past the end of the beat wrap to the start of the window for the next
beat. A beat is emitted when

- the window is full,
- the group ends a row, or
- no group follows in the next cycle, so no row waits for later records.

A beat never holds bytes of two rows. When a closing group also fills the
beat, the bytes that wrapped are sent one cycle later as a beat of their own,
and the merge stage takes no group in that cycle. A record may therefore be
split across two beats of one row.

7. String port and str_ready
============================

The port register loads when ``str_valid`` is low or ``str_ready`` is high.
A beat emitted while the port register is held goes to the skid register,
and the merge stage stops until the skid register has drained.
``str_ready`` reaches the port register (520 flops) as the enable of one
multiplexer level, and the skid state, the read stage's move and the queue
pointers as the select of one multiplexer between two precomputed outcomes.

The read stage may only release a group when the merge stage is sure to take
it in the next cycle, since the SRAM output is captured without a stall.
With ``str_ready`` low, a group or flush in the merge stage is assumed to
emit, which keeps the byte count off that path and costs throughput only
while the writer stalls.

8. Requests that meet
=====================

The following table gives the outcome wherever two requests meet on one
resource of the packer.

==============================================  ====================================================
Requests                                        Outcome
==============================================  ====================================================
read and write, same reorder SRAM               the read goes first and the write waits
bypass copy and write, same parity              the copy uses the bus and the write waits
writes of two or more lanes, same SRAM          one is granted, round robin, the others wait
selection and write of one record, same cycle   the record is written and read back from the SRAM
token and string sets of the scoreboard         all are taken, each on its own slot
results of four lanes in one cycle              all are taken, as each lane has its own register
==============================================  ====================================================

9. Reset and scan
=================

A core reset clears every control register. ``head_tag`` returns to 0,
``res_hold`` is high during reset and falls in the first cycle after it,
and ``str_valid`` stays low during reset and for at least five cycles after
it. A lane beat in the first cycle after reset is taken. Data registers
(buffers, records, slots, window, port data) are not reset; each is written
before it is used. The SRAM enables are held low during reset and while
``scan_en`` is high, so the contents survive both. Stale SRAM words are
never read, because the scoreboard is cleared.

Large register groups are loaded through ``clock_gate`` instances (104 in
the RTL) with ``test_enable`` tied to ``scan_en``.

10. Latency and throughput
==========================

The latency is counted from the cycle in which a row's last result beat is
at the ``res_`` pins to the cycle in which the row's last byte transfers,
with ``str_ready`` high. The following table gives it by path.

===================================================  =======
Path of the row's last record                        Cycles
===================================================  =======
token, or string taken from its lane                 6
string written to its SRAM before it is selected     7
row end that spills into a second beat               one more
===================================================  =======

The limit is 9 cycles. In the unit testbench the worst row took 8 cycles,
over nine rows of four nulls, 6,000 mixed values, 6,000 long strings and
8,000 values at the planned rate, all with results arriving in tag order.

The packer selects two records or eight tokens a cycle and emits one beat a
cycle. At the planned 0.67 values a cycle of up to 25 record bytes it keeps
up with the lanes without raising ``res_hold``. The testbench measured 669
values per 1,000 cycles, the rate it offered, with no hold. Lanes that are
never held would print random binary64 at about one value every 4.0
cycles each. In the top testbench's workload the packer holds each lane in
about 20% of the cycles, and the block runs at 0.798 values a cycle
(Marshal-CVT verification, section 12), so on such columns the packer's
hold sets the block's rate.

11. Timing
==========

Every input is registered at the pin and every output comes from a
register. ``str_ready`` drives one multiplexer level before its flops, as
described in section 7. The SRAM output (218 ps typical, about 240 ps
derated) is registered before the compactor and feeds only a slot
multiplexer.

A generic mapping to two-input gates gives these depths between registers.

==============================================  ======
Path                                            Levels
==============================================  ======
selection loop, head to head                    23 to 25
merge stage, fill level to beat                 22
scoreboard copy                                 19
assembly and buffer                             12
==============================================  ======

The range is the spread between synthesis runs, against about 25 levels
that fit one cycle. In a placed trial of the selection logic alone, with
ideal clocks and RVT cells, gate sizing closed it with 100 ps to spare. The
same trial of the compactor alone missed by 200 to 300 ps, nearly all of it
in chains of buffers on the fill level and the second record's offset,
which each drive the selects of a rotator and the window masks, over a
thousand loads in all. The merge stage is therefore the path most at risk,
and its select nets need buffer trees rather than chains. These figures are
estimates from trials outside the flow.

12. Size
========

A quick synthesis to ASAP7 RVT cells gives about 23,400 cells, of which
6,230 are flops and about a hundred are clock gates, against the planned
19,000. The following table gives the share of each unit, counted without
flattening.

==================================  ======
Unit                                Cells
==================================  ======
lane assembly and buffers (four)    5,312
scoreboard and window copy          5,177
selection, queue and write control  973
write data buses                    801
slots, bypass registers and window  4,336
byte rotators (two)                 6,254
string port and skid register       2,621
==================================  ======

The figures rest on a generic ABC mapping and the typical-only SRAM model,
so they are estimates.

13. Verification
================

The unit testbench drives four lane models that honour ``res_hold`` through
their own pin register, a distributor that keeps tags inside the 128-tag
window using ``head_tag``, and random ``str_ready`` stalls. It checks every
output byte, ``str_count``, zero bytes above it, ``str_last``, that no beat
holds two rows, that a held beat does not change, that ``head_tag`` never
passes a record that has not arrived, and the depth of every lane buffer.
The following table lists its runs.

================  ==========================================================
Run               Stimulus
================  ==========================================================
nulls             nine rows of four nulls, then 1,000 such rows, in order
mixed             rows of 1 to 8 values of every kind at 0.67 values a cycle
sparse            values twelve cycles apart; each must leave within 9
long              strings of 17 to 24 bytes at the planned rate
throughput        24-byte strings at 0.67 a cycle, ``res_hold`` required low
random            random lane order and latency, slow results, stalls
burst             lanes start whenever allowed, heavy stalls
window            one result in a hundred held 400 cycles, 128 tags in flight
contention        lanes 1 to 3 send one-beat strings of odd tags as fast as
                  ``res_hold`` allows while ``str_ready`` is low for 60 cycles,
                  and the records that each has started differ by four at most
reset             reset in mid-traffic, then a new stream from tag 0
================  ==========================================================

The first five runs assert the 9-cycle latency for every row. The SRAM model
drives its output unknown except in the cycle after a read. Each check was
seen to fail on a design with a fault put in on purpose, among them a
four-beat buffer, ``res_hold`` tied low, no flush when no group follows, a
wrong byte count, an early ``head_tag`` and an ignored ``str_ready``.

Not covered here: scan shift, the placed timing, and the behaviour of the
real lanes, whose result timing the lane models only approximate.
