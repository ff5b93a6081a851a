.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and formats of Marshal-CVT
.. ---------------------------------------------------------------------------

==========================
Marshal-CVT interface
==========================

1. Overview
===========

Marshal-CVT takes values from the column reader on a 256-bit stream, converts
each one, and sends the results in input order to the column writer on a
512-bit stream. Table loading, control and status use an AHB-Lite slave.
Everything on the two streams is timed by ``core_clk``. The AHB-Lite slave is
timed by ``hclk``, which is asynchronous to ``core_clk``.

The engine is delivered in two revisions, A0 and A1, with the same ports.
They differ only in the rounding of a rescale tie (section 4.4) and in
``STATUS`` bit 4 (section 8.1).

Every value has a type, which selects one of five operations. The following
table lists them.

=====  ===========  ====================================================  ==================
Code   Name         Operation                                             Result
=====  ===========  ====================================================  ==================
0      ``F64``      print a binary64 as its shortest round-trip string    text, 1 to 24 bytes
1      ``F32``      print a binary32 as its shortest round-trip string    text, 1 to 15 bytes
2      ``I64``      print a signed 64-bit integer                         text, 1 to 20 bytes
3      ``PARSE``    parse decimal text to binary64                        8 bytes
4      ``RESCALE``  rescale a 64-bit decimal by a power of ten            8 bytes
5-7    reserved     none                                                  error token
=====  ===========  ====================================================  ==================

2. Clocks and resets
====================

The following table lists the clock and reset ports.

===============  =====  =====  =================================================
Port             Dir    Edge   Description
===============  =====  =====  =================================================
``core_clk``     in     north  core clock, 1.06 GHz (period 0.943 ns)
``core_rst_n``   in     north  core reset, active low, asynchronous to every clock
``hclk``         in     west   AHB-Lite fabric clock, 500 MHz
``hresetn``      in     west   AHB-Lite reset, active low, released on an ``hclk`` edge
===============  =====  =====  =================================================

``core_rst_n`` enters through a two-flop synchronizer. It must stay low for at
least two ``core_clk`` cycles. Every core flop is reset synchronously by the
synchronized reset, except the data registers listed in section 9. Each
partition registers the reset once more at its pin, so the core outputs
(``col_ready``, ``str_valid``, ``str_last``, ``str_count``) take their reset
values at the fourth rising edge of ``core_clk`` after ``core_rst_n`` falls
and are unknown before it at power-up.

``hresetn`` is the synchronous reset of the ``hclk`` domain and is timed as an
``hclk`` input. It must be low for at least one ``hclk`` rising edge. The
slave takes a transfer in the first cycle after ``hresetn`` rises and may hold
it in wait states (section 9).

3. Top-level ports
==================

3.1 Column input
----------------

The column input is on the north edge and is timed by ``core_clk``. A beat
transfers on a rising edge at which ``col_valid`` and ``col_ready`` are both
high. ``col_ready`` comes from a register and does not depend on
``col_valid`` in the same cycle. ``col_valid`` may rise at any time, but a
beat that has been offered must be held unchanged until it transfers.

=====================  =====  ===========================================================
Port                   Dir    Description
=====================  =====  ===========================================================
``col_valid``          in     a beat is offered
``col_ready``          out    the engine accepts a beat in this cycle
``col_data[255:0]``    in     four 64-bit slots, slot *k* in bits [64k+63:64k]
``col_null[3:0]``      in     bit *k* marks slot *k* as SQL NULL
``col_type[2:0]``      in     operation code of every value in the beat (section 1)
``col_count[1:0]``     in     number of values in the beat, minus one
``col_scale[5:0]``     in     ``RESCALE`` only: signed scale change, applied to every value
``col_end``            in     the last value of the beat ends a row
=====================  =====  ===========================================================

For the binary operations, the values of a beat are slots 0 to
``col_count``. The other slots and their ``col_null`` bits are ignored.
``F32`` takes bits [31:0] of its slot.

A ``PARSE`` beat holds exactly one value, the text in all 32 bytes. Byte *j*
is ``col_data[8j+7:8j]``, and the text ends at the first byte of zero or after
byte 31. ``col_count`` must be zero, ``col_null[0]`` marks a null value and
``col_null[3:1]`` are ignored.

A row can span any number of beats. Values are numbered in stream order, and
the results leave in that order.

3.2 String output
-----------------

The string output is on the south edge and is timed by ``core_clk``. A beat
transfers on a rising edge at which ``str_valid`` and ``str_ready`` are both
high. Once ``str_valid`` is high, the beat and ``str_valid`` are held until it
transfers. ``str_ready`` may change in any cycle.

=====================  =====  ===========================================================
Port                   Dir    Description
=====================  =====  ===========================================================
``str_valid``          out    a beat is offered
``str_ready``          in     the writer accepts a beat in this cycle
``str_data[511:0]``    out    up to 64 bytes, byte *j* in bits [8j+7:8j]
``str_count[6:0]``     out    number of valid bytes, 1 to 64, from byte 0 up
``str_last``           out    the beat ends a row
=====================  =====  ===========================================================

Bytes above ``str_count`` are zero. A beat never holds bytes of two rows.
While ``str_valid`` is low, ``str_count`` and ``str_last`` keep the values
of the last beat offered, or their reset values (0) after a core reset, since
they are loaded only with a beat.
The byte stream of a row is the record of each of its values in column order
(section 5).

3.3 AHB-Lite slave
------------------

The AHB-Lite slave is on the west edge and is timed by ``hclk``. It follows
AMBA 3 AHB-Lite Protocol Specification, chapter 3, for a slave with wait
states and a two-cycle ERROR response.

=====================  =====  ===========================================================
Port                   Dir    Description
=====================  =====  ===========================================================
``ahb_sel``            in     HSEL
``ahb_addr[15:0]``     in     HADDR
``ahb_trans[1:0]``     in     HTRANS
``ahb_write``          in     HWRITE
``ahb_size[2:0]``      in     HSIZE
``ahb_wdata[31:0]``    in     HWDATA
``ahb_ready``          in     HREADY, the bus's ready
``ahb_readyout``       out    HREADYOUT
``ahb_resp``           out    HRESP, high for ERROR
``ahb_rdata[31:0]``    out    HRDATA
=====================  =====  ===========================================================

3.4 Scan
--------

The following table lists the scan ports. They serve only in ``shift`` mode,
and ``scan_en`` must be low in ``func`` mode.

=====================  =====  ===========================================================
Port                   Dir    Description
=====================  =====  ===========================================================
``scan_en``            in     shift enable, west edge
``scan_in[21:0]``      in     chain inputs
``scan_out[21:0]``     out    chain outputs
=====================  =====  ===========================================================

Chain 4\ *l*\ +\ *c* is chain *c* of lane *l*, chains 16 to 19 are the packer's,
chain 20 holds the top's ``core_clk`` flops and chain 21 its ``hclk`` flops.

4. Operations
=============

4.1 Printing binary64 and binary32
-----------------------------------

``F64`` and ``F32`` print the shortest decimal string that reads back to the
same value. The digits are the fewest significant digits whose value lies in
the rounding interval of the input, that is the reals that round to it under
round-to-nearest-even, with both bounds included when the significand is
even. Among several such strings of that length, the one nearest to the
exact input is chosen, and a tie goes to the even last digit. This is the
output of Ryu (Adams, "Ryu: fast float-to-string conversion", PLDI 2018,
section 3).

The layout is that of Ryu's reference printer:

- ``-`` for a negative value,
- the first digit, then ``.`` and the other digits if there are any,
- ``E``, then ``-`` for a negative exponent, then the exponent without
  leading zeros.

The exponent is that of the first digit. Special values are printed as
``NaN`` (any NaN, whatever its sign), ``Infinity``, ``-Infinity``, ``0E0`` and
``-0E0``. Subnormal inputs are printed like normal ones.

The following table gives examples.

============================  ============================
Input                         Result
============================  ============================
binary64 1.0                  ``1E0``
binary64 0.3                  ``3E-1``
binary64 -123.456             ``-1.23456E2``
binary64 largest finite       ``1.7976931348623157E308``
binary64 smallest positive    ``5E-324``
binary32 largest finite       ``3.4028235E38``
binary32 0.1                  ``1E-1``
============================  ============================

4.2 Printing integers
---------------------

``I64`` prints the two's complement value of the slot in decimal, with ``-``
for a negative value and no leading zeros (``0``, ``-9223372036854775808``).

4.3 Parsing
-----------

``PARSE`` reads the text of section 3.1 and returns the nearest binary64,
rounding ties to even, as 8 bytes, least significant byte first. The text
has this grammar, with letters in either case:

::

    text     = [sign] (number | "inf" | "infinity" | "nan")
    sign     = "+" | "-"
    number   = (digits ["." [digits]] | "." digits) [exponent]
    exponent = ("e" | "E") [sign] digits
    digits   = one or more of "0" to "9"

Anything else, including empty text, white space and a zero byte followed by
a nonzero byte, is a syntax error and gives the error token. ``inf`` and
``infinity`` give an infinity of the text's sign, and ``nan`` gives
0x7FF8000000000000 with the text's sign in bit 63. A value too large for
binary64 gives an infinity, a value too small gives a zero, and both keep
the sign.

The significant digits start at the first nonzero digit, and the zeros after
it count (``1.50`` has *w* = 150 and *q* = -2). The first 19 form
the integer *w*, and *q* is the decimal exponent of the last of them, so the
value is *w* times 10 to the power *q* when no digit is dropped. The flag
*sticky* is set when a dropped digit is nonzero. The exponent saturates at
plus or minus 99,999 before *q* is formed.

With *w* zero the result is a zero. With *q* above 308 it is an infinity, and
with *q* below -342 it is a zero. Otherwise the result follows from one entry
*T* of the table (section 6):

- for *q* of 0 or more, *T* is entry *q*, which is below the exact scaled
  power of five by less than one unless it equals it (*q* up to 53), and the
  exact value lies between *lo* = *w* · *T* and
  *hi* = (*w* + *s*) · (*T* + *t*), where *s* is 1 with *sticky* and *t* is
  1 for *q* above 53;
- for *q* below 0, *T* is entry 326 - *q*, which is above the exact scaled
  inverse power of five by less than one, and the exact value lies between
  *lo* = *w* · (*T* - 1) and *hi* = (*w* + *s*) · *T*.

*lo* and *hi* are scaled by the same power of two. Each is rounded to
binary64 on its own, with subnormals and overflow to infinity. If both give
the same binary64, that is the result. If not, the value takes the
cast-error path: the result is the fallback token and ``res_fallback`` is set,
so that software converts it. For example, ``1.00000000000000011103`` keeps
*w* = 1000000000000000111 with *sticky* set. Its *lo* rounds to 1.0 and its
*hi* to 1.0000000000000002, so it falls back.

4.4 Rescaling
-------------

``RESCALE`` takes the slot as a two's complement integer *x* and ``col_scale``
as a signed change *d*. For *d* from 0 to 18 the result is *x* times 10 to
the power *d*. For *d* from -18 to -1 it is *x* divided by 10 to the power
-*d*, rounded to the nearest integer. The result is 8 bytes of two's
complement, least significant byte first. A result outside the 64-bit range,
or *d* outside -18 to 18, gives the error token.

A quotient exactly halfway between two integers is a tie. The magnitude is
rounded and the sign applied after, so the rule is the same for both signs.
The following table gives the tie rule of each revision.

========  =======================  ===============================================
Revision  Tie rounded              Examples with *d* = -1
========  =======================  ===============================================
A0        away from zero           25 gives 3, 35 gives 4, -25 gives -3
A1        to the even integer      25 gives 2, 35 gives 4, -25 gives -2
========  =======================  ===============================================

5. Records
==========

Each value gives one record in the output byte stream. A record starts with
a header byte, which is either the length of the string that follows or a
token with no string. The following table lists the header values.

==============  ==============================================================
Header          Meaning
==============  ==============================================================
0x01 to 0x18    length of the string that follows, in bytes
0xFD            fallback: a parse that the table could not settle
0xFE            error: syntax error, rescale out of range, or reserved type
0xFF            null input value
==============  ==============================================================

A null input gives the null token whatever its type.

6. Table
========

The table holds 768 entries of 128 bits. Software computes it and writes it
before the first conversion (section 8.3). The following table gives its
regions, with 5\ :sup:`i` having *b*\ (*i*) bits.

=============  ============================================================================
Entries        Content
=============  ============================================================================
0 to 325       5\ :sup:`i` scaled to 125 bits: floor(5\ :sup:`i` · 2\ :sup:`125-b(i)`), *i* = entry
326 to 668     inverse powers: floor(2\ :sup:`b(i)-1+125` / 5\ :sup:`i`) + 1, *i* = entry - 326
669 to 767     lane constants, given in the lane's specification
=============  ============================================================================

The first two regions are those of Ryu's binary64 tables, extended to
5\ :sup:`-342` for parsing.

7. Errors and flags
===================

Conversions never stop the stream. A value that fails gives its token, and
the row goes on. The status counters of section 8 count errors and
fallbacks, and the ``STATUS`` flags record that one has occurred.

8. Registers
============

8.1 Register map
----------------

Registers are 32 bits wide and are accessed with HSIZE of a word at an
aligned address. Any other size, and any address not listed, gives an ERROR
response. A write to a read-only register is ignored with OKAY. The following
table lists the registers.

=======  ====================  ======  ======  ====================================================================
Offset   Name                  Domain  Access  Description
=======  ====================  ======  ======  ====================================================================
0x000    ``ID``                hclk    RO      0x4D435654
0x004    ``CTRL``              hclk    RW      bit 0 ``input_enable``, reset 0, other bits read 0
0x008    ``TBL_INDEX``         hclk    RW      bits [9:0], entry index for the next table write, other bits read 0
0x010    ``TBL_WORD0``         hclk    WO      entry bits [31:0], reads 0
0x014    ``TBL_WORD1``         hclk    WO      entry bits [63:32], reads 0
0x018    ``TBL_WORD2``         hclk    WO      entry bits [95:64], reads 0
0x01C    ``TBL_WORD3``         hclk    WO      entry bits [127:96], the write sends the entry
0x100    ``STATUS``            core    RO/W1C  status bits, below
0x104    ``VALUE_COUNT``       core    RO      results made by the lanes, modulo 2\ :sup:`32`
0x108    ``ERROR_COUNT``       core    RO      error tokens made, modulo 2\ :sup:`32`
0x10C    ``FALLBACK_COUNT``    core    RO      fallback tokens made, modulo 2\ :sup:`32`
=======  ====================  ======  ======  ====================================================================

The bits of ``STATUS`` are given below.

=====  ==================  ===========  =====  ======================================================
Bit    Name                Access       Reset  Description
=====  ==================  ===========  =====  ======================================================
0      ``idle``            RO           1      no value is in flight between the column input and
                                               the output
1      ``input_enabled``   RO           0      ``CTRL.input_enable`` as seen by the core domain
2      ``error_seen``      W1C          0      set when a lane makes an error token
4      ``fallback_seen``   W1C in A1,   0      A1: set when a lane makes a fallback token.
                           RO in A0            A0: reserved, reads 0 and ignores writes
=====  ==================  ===========  =====  ======================================================

Other bits read 0. A ``STATUS`` write with a bit set to 1 clears that flag,
and a 0 leaves it. A flag reads set from the second ``core_clk`` cycle after
the one in which a lane presents the token's last beat on its ``res_`` port
(section 12.1), one cycle before the matching counter counts the token. If the clear of a write and a new token meet in
the same cycle, the flag stays set (section 10). The counters,
``error_seen`` and ``fallback_seen`` are reset by the core reset only.

8.2 Core-domain access
----------------------

An access to a core-domain register crosses to ``core_clk`` through a request
and acknowledge handshake. The slave inserts wait states until the core side
answers. Up to an ``hclk`` period of 3.7 ns every core reset is seen, and an
access that overlaps it gets ERROR. At a slower ``hclk`` a short core reset
between two requests may go unseen, and the next access is served after the
reset. Section 9 gives how long ERROR lasts.

8.3 Table loading
-----------------

Software writes ``TBL_INDEX``, then ``TBL_WORD0`` to ``TBL_WORD3``. The write
of ``TBL_WORD3`` sends the whole entry to the core domain, and its transfer
is held in wait states until every lane has it. The entry goes to the four
lanes as four ``tbl_`` words in consecutive cycles, and a lane writes it only
after a complete burst. ``TBL_INDEX`` then counts up by one. If the core
domain is reset before the entry is sent, the write of ``TBL_WORD3`` gets
ERROR and no lane changes. A write with an index of 768 to 1023 changes no
entry. Words may be written in any order, and a word keeps its value until
it is written again.

9. Resets of one domain
=======================

A core reset alone clears the lanes, the packer, the distributor and the core
registers. Values in flight are lost, and the next value accepted gets tag 0.
``col_ready`` and ``str_valid`` are low during the reset and for at least two
cycles after it. The table keeps its contents. Up to an ``hclk`` period of
3.7 ns an AHB-Lite access to the core domain that overlaps the reset gets
ERROR. An access can get ERROR until 19 ``core_clk`` cycles and three
``hclk`` cycles after ``core_rst_n`` rises, or longer while a request stays
high. At a slower ``hclk`` a short core reset between two requests may go
unseen, and the next access is served after it. A table entry in flight is
either written whole by every lane or by none, with ERROR on its
``TBL_WORD3`` write. The ``hclk`` side stays in service.

An ``hclk`` reset alone clears the ``hclk`` registers, so ``input_enable``
falls and ``col_ready`` follows within four ``core_clk`` cycles after the
synchronizer. Values in flight are converted and delivered. A table entry that
has already crossed is sent whole, because the crossing registers have no
reset and are held until the core side has finished. Until the core side has
dropped its acknowledge of any earlier request, every access after the reset
is held in wait states, except one of a wrong size or address, which gets
ERROR in two cycles. ``TBL_INDEX`` may have counted for a ``TBL_WORD3`` write
that the reset cut.

10. Requests that meet
======================

The following table gives the outcome wherever two requests can meet on one
address or resource.

============================================  ====================================================
Requests                                      Outcome
============================================  ====================================================
table write and conversion read, same SRAM    the write goes first and the read waits one cycle
table rewrite of an entry in use              order free: a conversion may use old or new entry
``error_seen`` set and W1C, same cycle        the bit stays set
``fallback_seen`` set and W1C, same cycle     the bit stays set (A1)
counter increment by up to four lanes         all increments are counted
packer read and write, same reorder SRAM      the read goes first and the write waits
two lanes' results for one cycle              both are taken, since each lane has its own input
============================================  ====================================================

11. Latency
===========

With ``str_ready`` high and no earlier value still in the engine, the last
byte of a row leaves within 128 ``core_clk`` cycles of the column handshake
of the row's last value. Most of it is the lane's removal loop, which takes
four cycles for each digit removed from a printed value, so a value with a
wide interval and few digits, such as 1.0, takes longest. Of the 128
cycles, at most 9 pass between the last beat of the row's last result
reaching the packer's pins and the row's last byte leaving, for a row of up
to eight values. The packer compacts two records a cycle, so each further
two values of the row that wait for that last result add one cycle. A row whose
values spread over several beats can wait for an earlier value in the same
lane, so its bound grows by 128 cycles for each earlier beat of the row.

12. Partition ports
===================

12.1 Lane
---------

Every lane input and output is registered inside the lane. The lane holds an
input buffer of 8 beats. The distributor keeps a count of free beats for
each lane, which is 8 after reset, is decreased by each beat sent and
increased by each ``in_credit`` pulse. The following table lists the ports.

======================  =====  ============================================================
Port                    Dir    Description
======================  =====  ============================================================
``core_clk``            in     core clock
``core_rst_n``          in     synchronized core reset, active low
``in_valid``            in     a beat of a value
``in_data[63:0]``       in     binary value, or 8 bytes of text (byte 0 in bits [7:0])
``in_type[2:0]``        in     operation code
``in_scale[5:0]``       in     scale change for ``RESCALE``
``in_null``             in     the value is null
``in_tag[7:0]``         in     sequence tag
``in_end``              in     the value ends a row
``in_last``             in     last beat of the value (text has 4 beats)
``in_credit``           out    one input beat has left the buffer
``tbl_valid``           in     a table word
``tbl_index[9:0]``      in     entry index
``tbl_word[1:0]``       in     word number, 0 to 3, in consecutive cycles
``tbl_data[31:0]``      in     word data
``res_valid``           out    a beat of a result
``res_data[63:0]``      out    8 bytes of the string, byte 0 in bits [7:0]
``res_last``            out    last beat of the result
``res_count[4:0]``      out    string length in bytes, 0 for a token
``res_tag[7:0]``        out    sequence tag
``res_end``             out    the value ends a row
``res_null``            out    null token
``res_error``           out    error token
``res_fallback``        out    fallback token
``res_hold``            in     the packer asks the lane to start no new result
``scan_en``             in     shift enable
``scan_in[3:0]``        in     chain inputs
``scan_out[3:0]``       out    chain outputs
======================  =====  ============================================================

The sideband fields of a value are the same on all of its beats, on the
``in_`` and the ``res_`` ports. The beats of a text value may have idle
cycles between them. ``in_valid`` is low at every edge at which
``core_rst_n`` is low and at the first edge at which it is high. A result has
one beat for a token, else one beat per 8 bytes of string, on consecutive
cycles, with unused bytes zero. The lane starts no result in a cycle in which
its pin register of ``res_hold`` is set. Results of one lane may leave in any
order of their tags.

12.2 Packer
-----------

The packer takes the four lanes' ``res_`` ports as vectors, lane *l* at index
*l* (``res_data[64l+63:64l]``, ``res_tag[8l+7:8l]`` and so on), drives
``res_hold[3:0]``, and drives the ``str_`` ports of the top directly. It also
drives ``head_tag[7:0]``, the oldest tag that has not left, and has
``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[3:0]`` and
``scan_out[3:0]``.

``str_ready`` is the one partition input that is not registered at the pin.
It drives the packer's output stage directly, so that a beat is held or
replaced in the same cycle as the writer's answer.
