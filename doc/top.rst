.. ---------------------------------------------------------------------------
.. top.rst : design of the Marshal-CVT top level
.. ---------------------------------------------------------------------------

=====================
Marshal-CVT top level
=====================

1. Structure
============

``marshal_top`` holds the column distributor, the AHB-Lite slave, the
clock-domain bridge, the core-domain registers and the reset logic, and
instances of the five partitions (``u_lane0`` to ``u_lane3`` of
``marshal_lane`` and ``u_packer`` of ``marshal_packer``). The ports are those
of Marshal-CVT interface, section 3. The following table lists the top's own
modules.

=====================  ==========  ================================================
Module                 Clock       Function
=====================  ==========  ================================================
``top_reset``          both        core reset synchronizer, reset flags for the bridge
``top_distributor``    core_clk    beat and skid registers, tags, lane choice, credits
``top_registers``      core_clk    result taps, counters, ``STATUS``, read-data register
``top_bridge_core``    core_clk    core side of the bridge, table burst to the lanes
``top_ahb_slave``      hclk        AHB-Lite slave, hclk registers, bridge request
=====================  ==========  ================================================

Every signal to a partition leaves a top register, and every signal from a
partition enters one, except the ``res_`` bus from the lanes to the packer,
``res_hold`` back to the lanes and the ``str_`` port, which are wires between
partitions or to the top's pins. The lanes' ``res_valid``, ``res_last``,
``res_error`` and ``res_fallback`` are also taken by tap registers in
``top_registers``. The ``tbl_`` registers drive all four lanes. Scan chains
4\ *l*\ +\ *c* go to chain *c* of lane *l* and chains 16 to 19 to the packer.
``scan_out[20]`` and ``scan_out[21]`` are tied low in the RTL, since the top's
own chains are stitched in the layout database.

2. Resets
=========

``core_rst_n`` enters through ``reset_synchronizer``. Its output resets every
core flop of the top and is the ``core_rst_n`` of every partition. ``hresetn``
is the synchronous reset of the ``hclk`` flops, with no synchronizer in front
of the slave. The bridge sees each reset in the other domain as in the
following table.

========================  ============  ===========================================================
Signal                    Clock         Source and use
========================  ============  ===========================================================
``core_reset_n``          core_clk      synchronized ``core_rst_n``
``core_reset_flag``       core_clk      high in the core reset, for 16 cycles after it, and while
                                        ``blocked`` is set
``core_reset_hclk``       hclk          ``core_reset_flag`` through a synchronizer, reset value 1
``hclk_reset_flag``       hclk          high in ``hresetn`` and until ``bridge_idle`` is seen
``hclk_reset_core``       core_clk      ``hclk_reset_flag`` through a synchronizer, reset value 1
========================  ============  ===========================================================

Both flags are self-timed. ``core_reset_flag`` stays high until the core side
has seen the request low (``blocked``, section 5.1), so a core reset of any
length during a pending access is seen by the ``hclk`` side at any ``hclk``
rate, and the access ends with ERROR. ``hclk_reset_flag`` stays high until the
core side has answered it (section 5.3), so a one-edge ``hresetn`` is seen by
the core side at any ``core_clk`` rate.

The 16 cycles of stretch are kept for a request that reaches the core side
just after a short core reset, when ``blocked`` has already cleared. The core
side then serves it, but the ``hclk`` side may still see the flag and answer
ERROR. Up to an ``hclk`` period of about six ``core_clk`` periods, the
stretch keeps the flag high until that request's acknowledge has risen, so
the slave waits for the acknowledge to fall before its next request. At
longer ``hclk`` periods the ERROR response itself outlasts the table burst.
This clock relation is worked out by hand and was swept in the unit case at
``hclk`` periods of 2, 4, 5.7, 8 and 20 ns with ``core_clk`` at 0.943 ns.

A core reset between two requests is seen by the ``hclk`` side through the
stretch alone. The flag is then high for at least 16 ``core_clk`` cycles,
which are four ``hclk`` periods up to an ``hclk`` period of 3.7 ns, so up to
that period every core reset is seen and an access that overlaps it gets
ERROR. At a slower ``hclk`` a short core reset between two requests may go
unseen, and the next access is served after the reset.

The flag falls at the 18th ``core_clk`` edge after ``core_rst_n`` rises,
unless ``blocked`` is still set, and ``core_reset_hclk`` two ``hclk`` edges
later. A synchronizer whose first stage misses the change adds one edge, so
core-domain accesses can get ERROR until 19 ``core_clk`` cycles and three
``hclk`` cycles after ``core_rst_n`` rises, or longer while a request stays
high.

``col_ready`` is the AND of its ready flop and ``core_reset_n``, so it falls
in the cycle in which the synchronized reset is asserted, one cycle before the
ready flop itself is cleared. The branch of the reset net that feeds this gate
is on the ``col_ready`` output path and must be kept short in placement.

3. Distributor
==============

3.1 Beats and tags
------------------

A beat that transfers on the column input goes into the beat register when
that register is empty or empties in the same cycle, and into the one-beat
skid register otherwise. A beat in the skid register moves to the beat
register in the cycle in which the beat register empties. Both registers are
clock-gated and load only on a transfer or a move.

A beat reserves its tags when it transfers. It takes the next tag as its base
tag, and ``reserve_tag`` counts up by the number of values in the beat (one
for ``PARSE``, ``col_count`` + 1 otherwise), modulo 256. Value *k* of the beat
gets the base tag plus *k*. Tag 0 is the first after a core reset.

``col_ready`` for the next cycle is set when all of the following hold:

- ``CTRL.input_enable``, through its synchronizer, is set;
- the beat register is empty or empties in this cycle;
- the last tag that the next beat may need, ``reserve_tag`` after this
  cycle's transfer plus 3, minus the registered ``head_tag``, modulo 256, is
  below 128.

The window test includes the beat that transfers in the same cycle, so the
beat that the skid register can take in the cycle after ``col_ready`` falls
was itself within the window when ``col_ready`` was set. Since ``head_tag``
only advances, every tag that leaves the distributor is at most 127 ahead of
the packer's ``head_tag``, and a beat leaving the skid register needs no
second test. The five possible results of the window test (0 to 4 values
transferred) are formed from flops, and the column inputs only select one,
which keeps the path from ``col_valid``, ``col_type`` and ``col_count`` short.
The next ``reserve_tag`` is formed the same way: the four sums
``reserve_tag`` + 1 to + 4 come from flops, and the transfer, ``col_type``
and ``col_count`` select one of them or the unchanged value.

3.2 Lane choice
---------------

The distributor keeps a credit count per lane, 8 after reset, decreased by
each beat sent and increased by each registered ``in_credit`` pulse. Lanes are
ranked by credits, highest first and lowest lane number first on a tie. The
six pairwise comparisons are registered from the next cycle's credits, so the
rank is a 3-bit sum of flops.

For a binary beat, the *r*-th value still to send goes to the lane of rank
*r*, provided that lane has a credit. Lanes with credits are always the
first ranks, so up to four values leave in one cycle, and the rest of the
beat waits. A ``PARSE`` value waits until the lane of rank 0 has at least 4
credits, then sends its four beats to that lane in consecutive cycles, with
``in_last`` on the fourth. ``in_end`` is set on the last value of a beat with
``col_end`` (on all four beats of a ``PARSE`` value). ``in_type``,
``in_scale`` and ``in_null`` follow ``col_type``, ``col_scale`` and the
value's ``col_null`` bit. The lane input registers are clock-gated per lane
on its send.

With beats of four binary values and lanes that have credits, one beat
transfers every cycle, which is 4 values a cycle. The block rate is then set
by the lanes and by the packer's ``res_hold``: on random binary64 the packer
holds each lane in about a fifth of the cycles, and the block runs at 0.80
values a cycle (Marshal-CVT specification, section 5.1).

3.3 Idle
--------

``STATUS.idle`` is a flop set when the distributor is quiet in two
consecutive cycles. It is quiet when the beat and skid registers are empty,
``reserve_tag`` equals the registered ``head_tag`` and the registered
``str_valid`` is low. Since at most 128 tags are in flight, equal tags mean
that every value has left the lanes and the packer's reorder store.

``head_tag`` passes a record when the packer captures it from the reorder
store, before its bytes reach the port. The packer's beat reaches ``str_valid``
one cycle after the capture, or two when a flush of the previous beat holds
the merge stage for a cycle, and in that case ``str_valid`` is high for the
flushed beat in the cycle between. While a record is in the merge stage, in a
pending flush or in the port, ``str_valid`` is therefore never low in two
cycles in a row. Quiet in two consecutive cycles covers that bound, and a
beat that waits at the port for ``str_ready`` keeps ``idle`` low. The unit
case below measured at most one such cycle of ``str_valid`` low over 600
random rows with random ``str_ready`` stalls.

4. AHB-Lite slave
=================

The slave decodes the address phase (``ahb_sel``, ``ahb_trans[1]`` and
``ahb_ready`` high) into one of four kinds, and answers as the following
table gives. ``ahb_readyout`` and ``ahb_resp`` come from flops.

=========================================================================  ======================================
Access                                                                     Data phase
=========================================================================  ======================================
size other than a word, unaligned, or address unused                       ERROR in two cycles
write of ``ID``, ``CTRL``, ``TBL_INDEX``, ``TBL_WORD0`` to ``TBL_WORD2``   no wait state, OKAY
read of an hclk register                                                   one wait state, then OKAY with the data
write of ``TBL_WORD3``, any access at 0x100 to 0x10C                       wait states until the core side answers
=========================================================================  ======================================

After ``hresetn``, every access but those of the first row waits while
``hclk_reset_flag`` is set (section 5.3), so a write of the second row can
then take wait states.

The read of an hclk register takes one wait state, so that its data is taken
after a write in the cycle before has landed. Writes to ``ID`` and to the
counters are ignored with OKAY, and ``TBL_WORD0`` to ``TBL_WORD3`` read 0.
``CTRL`` is reset by ``hresetn``. ``TBL_INDEX`` and ``TBL_WORD0`` to
``TBL_WORD3`` have no reset, because they are read by the core side during a
table burst, and keep their values through ``hresetn``. ``TBL_INDEX`` counts
up by one (modulo 1024) when the slave sees the acknowledge of a
``TBL_WORD3`` write, which then ends with OKAY unless ``hresetn`` cuts it in
that cycle.

5. Bridge
=========

5.1 Handshake
-------------

A core-domain access crosses with a four-phase request and acknowledge. The
slave first checks, in its first data-phase cycle and each cycle after it:

1. while ``hclk_reset_flag`` is set after ``hresetn`` (section 5.3), it waits;
2. if ``core_reset_hclk`` is set, it answers ERROR;
3. while the synchronized acknowledge is high, it waits, so an acknowledge
   of an earlier request is never taken for this one;
4. it loads the request fields (``request_table``, ``request_write``,
   ``request_register``, the ``STATUS`` clear bits, and ``TBL_WORD3`` for a
   table write) and raises ``request`` one cycle later.

While ``request`` is high, a synchronized acknowledge ends the transfer with
OKAY, and ``core_reset_hclk`` ends it with ERROR and drops the request. The
acknowledge has priority when both are seen in one cycle. For a read, the
slave takes the core read-data register into ``ahb_rdata`` in the cycle in
which it sees the acknowledge.

The core side synchronizes ``request`` with a reset value of 1 and serves a
request when it is high, ``blocked`` and ``hclk_reset_core`` are clear and
nothing is being served. ``blocked`` is set by the core reset and cleared when
the synchronized request is low, so that after a core reset the core side
serves nothing until it has seen the request low. After an ``hclk`` reset,
``hclk_reset_core`` holds service off in the same way (section 5.3).

A register read loads the read-data register, and a write to ``STATUS``
applies its write-one-to-clear bits, on the edge that accepts the request,
and the acknowledge rises on the same edge. The acknowledge falls when the
synchronized request is low.

5.2 Table write
---------------

A table write is sent to the lanes from the ``tbl_`` registers as the
following table gives, counted in ``core_clk`` cycles from its acceptance.

======  ===============================================================
Cycle   Action
======  ===============================================================
0       request accepted, word 0 loaded into the ``tbl_`` registers
1 to 3  words 1 to 3 loaded, ``tbl_valid`` high on the lane pins from cycle 1 to 4
4 to 6  wait for the lanes to write their SRAMs
7       acknowledge raised
======  ===============================================================

The entry, ``TBL_INDEX`` and the request fields are read directly from the
``hclk`` registers, which are held until the acknowledge has been seen. The
wait between the last word and the acknowledge assumes that a lane writes its
SRAM at most two cycles after its pin register takes the last word, that is
by the end of cycle 6. A core reset before the lanes have written therefore always comes
before the acknowledge, and the write of ``TBL_WORD3`` gets ERROR. ERROR can
also be answered when the reset comes after the lanes have written, so after
an ERROR the entry is written whole or not at all, and a rewrite is always
safe.

5.3 hclk reset
--------------

An ``hclk`` reset drops ``request`` and returns the slave to idle. A table
burst that the core side had already taken goes on to the end, because the
registers that it reads have no reset and the slave writes none of them while
``hclk_reset_flag`` is set. The slave accepts the first transfer in the first
cycle after ``hresetn`` rises and holds it, and every later one, in wait
states until the flag is clear, unless the transfer gets ERROR for its size or
address.

``hresetn`` sets ``hclk_reset_flag``. While the core side sees the flag
(``hclk_reset_core``) it accepts no request, and it raises the flop
``bridge_idle`` when the synchronized request is low, no table burst runs and
its acknowledge is low. The slave clears the flag when ``bridge_idle`` has
crossed back through a synchronizer that ``hresetn`` resets to 0. Both
core-side synchronizers sample the flag and the request at the same edges,
and the flag rises on the edge on which the request falls, so ``bridge_idle``
is only raised from a sample of the request taken after the reset. A request
dropped by the reset is therefore either served whole before ``bridge_idle``
rises or never served, and its acknowledge is low before the first new
access goes on. This holds at any ratio of the two clocks.

The guard needs ``core_clk`` to run and the core domain to be out of reset. An
``hclk`` reset during a core reset holds every access, but one of a wrong size
or address, until a few cycles after the core reset ends. One clock relation
remains. When a second ``hresetn`` comes within about three ``hclk`` cycles of
the end of the first guard, ``bridge_idle`` may still show the first answer,
which is only safe if the core side cannot have seen the flag low in between.
That holds while the ``hclk`` period is at least three quarters of the
``core_clk`` period, which covers every planned clock setting.

6. Registers
============

The tap registers take the four lanes' ``res_valid``, ``res_last``,
``res_error`` and ``res_fallback``. A result is counted on its last beat.
The number of results, error tokens and fallback tokens of each cycle (0 to 4)
is registered and added to ``VALUE_COUNT``, ``ERROR_COUNT`` and
``FALLBACK_COUNT`` in the next cycle, so every increment is counted.
``STATUS.error_seen`` is set by an error token and cleared by a ``STATUS``
write with bit 2 set, and a set in the same cycle wins.

The core read-data register is 32 flops without reset, loaded through a
clock gate on a register read. Bits 31 to 5 carry counter bits, so every flop
is used.

7. Clock gates
==============

Every wide register that loads on an enable uses ``clock_gate`` with
``test_enable`` on ``scan_en``. The following table lists them.

==============================  ==========  ==========================================
Register                        Clock       Enable
==============================  ==========  ==========================================
beat register                   core_clk    beat taken from the input or the skid
skid register                   core_clk    beat taken while the beat register is busy
lane input registers (4)        core_clk    value beat sent to that lane
``tbl_index``, ``tbl_data``     core_clk    table word sent
core read-data register         core_clk    register read accepted
``TBL_WORD0`` to ``3`` (4)      hclk        write of that word
``ahb_rdata``                   hclk        read data taken
==============================  ==========  ==========================================

The enables of the beat and skid registers include ``col_valid``, which is a
``core_clk`` input. The gate latches the enable while the clock is low, so the
enable only has to settle before the rising edge, as for a flop.

8. Clock-domain crossings
=========================

The following table lists every signal that crosses between ``hclk`` and
``core_clk``, for the clock-domain check and the constraints.

==============================================  ================  ==================================================
Signal                                          To                Kind
==============================================  ================  ==================================================
``core_reset_flag``                             hclk              synchronizer
``hclk_reset_flag``                             core_clk          synchronizer
``bridge_idle``                                 hclk              synchronizer
``CTRL.input_enable``                           core_clk          synchronizer, quasi-static
``request``                                     core_clk          synchronizer
``acknowledge``                                 hclk              synchronizer
``request_table``, ``request_write``,           core_clk          held from one cycle before ``request`` rises
``request_register``, ``clear_error_seen``                        until the acknowledge is seen
``TBL_INDEX``, ``TBL_WORD0`` to ``TBL_WORD3``   core_clk          held while a request is served
core read-data register                         hclk              held from before the acknowledge rises
==============================================  ================  ==================================================

The held paths need a maximum delay of one ``core_clk`` period into the core
domain, and of one ``hclk`` period from the read-data register, rather than a
false path.

9. Respin preparation
=====================

Bit 4 of ``STATUS`` reads 0 and is reserved for the sticky fallback bit. The
``res_fallback`` taps, the ``status_write`` strobe decoded in the core domain
and a full-width read-data register are in place. The request fields also
carry bit 4 of the ``STATUS`` write data (``clear_reserved_bit``, kept
through synthesis), so that the write-one-to-clear of the new bit needs no
new flop beyond the sticky bit itself.

Revision A1 (``eco/a1_top_fallback_seen.patch``) renames that field
``clear_fallback_seen`` and takes it to ``top_registers``, where it crosses as
held data like ``clear_error_seen``. There the flag ``fallback_seen`` is set
when ``fallback_done`` is not zero, cleared by ``status_write`` with the
field set, and reset by the core reset. The set wins over a clear in the
same cycle, as for ``error_seen``, and the read multiplexer places the flag
on bit 4 of ``STATUS``.

10. Verification
================

The top was checked with a unit testbench and behavioural stand-ins of both
partitions, kept outside the repository until the partitions are in place.
The following table lists what it runs. Each check was also run against a
changed copy of the RTL (for example without the window test, without
``blocked``, with a shorter commit wait or guard, or with a one-cycle ERROR)
and failed on each.

================================================  ================================================================
Run                                               Checked
================================================  ================================================================
full input rate, saturated lanes, rows of 1 to 8  every value once and in order, tags, lane choice every cycle
lanes of one value a cycle                        one beat of four values a cycle, four values in one cycle
lanes of 6 cycles a value                         2,668 values in 4,000 cycles (0.667 a cycle)
long output stalls                                no tag more than 127 ahead of ``head_tag``, window filled, skid used
register map                                      ID, ``CTRL``, ``TBL_INDEX``, read-only writes, ERROR cases in two cycles
core reset of 2 to 8 cycles at each step          table write: OKAY means written once, ERROR means whole or none
core reset at each step of a ``STATUS`` read      OKAY or ERROR, no hang, service resumes
``hclk`` reset during a table write or a read     cut entry whole or absent, first access after the reset correct
two-cycle core reset at every half-cycle offset   no hang, OKAY means written once, service resumes (``hclk`` 2 and
from a request's launch                           20 ns, ``core_clk`` 0.943 and 2.0 ns)
one-edge ``hresetn`` at every cycle of a table    the first access (``TBL_INDEX`` write, ``STATUS`` read or
write, first access at once                       ``TBL_WORD3`` write) served with its own answer, same clocks
null row with ``str_ready`` low, random rows      ``idle`` never set while a row is between the input and the output
and stalls
each reset alone in mid-traffic                   new tags from 0 after a core reset, values delivered after ``hresetn``
back-to-back core reads at a slow core clock      no acknowledge taken twice
``error_seen`` set and cleared in one cycle       the bit stays set
================================================  ================================================================

A quick synthesis of the top's own logic, with the partitions as black boxes,
Yosys and ABC mapping to the ASAP7 RVT cells at the slow corner, gives 4,817
cells, of which 1,371 are flops and 13 are clock gates. After buffering and
gate sizing on a small trial placement, every path meets 0.943 ns on
``core_clk`` and 2.0 ns on ``hclk`` with ideal clocks. The tightest paths are
``col_ready`` through the reset gate and the lane order flops into the lane
input registers. These figures are estimates, before scan insertion and
without the top's floorplan.
