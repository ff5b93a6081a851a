.. ---------------------------------------------------------------------------
.. lane_text.rst : lane partition top and its text units
.. ---------------------------------------------------------------------------

==============================
Lane partition and text units
==============================

1. Structure
============

The lane partition ``marshal_lane`` converts one value at a time between
binary and text. Its ports are those of the interface specification, section
12.1, and every one of them is registered inside the partition. Values pass
through five units in this order.

======================  ======================  ==================================================
Unit                    Module                  Work
======================  ======================  ==================================================
Input buffer            ``lane_input``          pin registers, 8-beat buffer, ``in_credit``
Classifier and scanner  ``lane_scanner``        binary fields, text scan, digits to binary
Arithmetic core         ``lane_core``           table, multiplier, removal and rounding
Digit emitter           ``lane_emitter``        binary to decimal digits and string layout
Result output           ``lane_output``         result pin registers and ``res_hold``
======================  ======================  ==================================================

Table words reach the core through ``lane_table_write``. The core is
instantiated as ``u_core`` with ``SLICE_WIDTH`` passed down, and is specified
in its own document. Every unit hands data on with a valid and ready pair.
The scan ports are declared, ``scan_out`` is tied low, and the chains are
stitched in the layout database.

Registers that load only on some cycles are clock gated through
``clock_gate``, one gate for each group of registers with the same load
condition, with the test enable on ``scan_en``. This removes a hold
multiplexer from every such bit. The lane's own units have 26 gates: 9 in
the input buffer, 4 in the table word assembly, 6 in the scanner and 7 in
the emitter.

2. Input buffer
===============

The ``in_`` pins are registered, and each registered beat is written into the
buffer in the next cycle. The buffer holds 8 beats, each with its data and
sideband. Writes are never refused, because the distributor sends a beat only
against a credit. The oldest beat moves from the buffer into a head register
in front of the scanner, so that the scanner starts from a flop and not from
the read multiplexer. ``in_credit`` is high for one cycle in the cycle after a
beat moves into the head register.

3. Table words
==============

The ``tbl_`` pins are registered. An entry is committed only from words 0,
1, 2 and 3 of one index in four consecutive cycles. The commit is a single
cycle of ``tw_valid`` with ``tw_index`` and ``tw_data``, word *k* in bits
[32k+31:32k]. The following cases commit nothing.

* A cycle without a word inside a burst.
* A word other than the next one, or with another index.
* A core reset at any point of the burst.

A word 0 always starts a new burst and drops any partial one.

4. Classifier and scanner
=========================

4.1 Binary values
-----------------

A binary value is one beat and is classified in the cycle it is taken from
the buffer. The following table gives the operand fields for each type.

===========  ======================  ============================  ==================  ======================
Type         ``op_class``            ``op_mant``                   ``op_exp``          Other
===========  ======================  ============================  ==================  ======================
``F64``      from the fields         significand with hidden bit   *e2*, min. -1074    ``op_lower_half``
``F32``      from the fields         significand with hidden bit   *e2*, min. -149     ``op_lower_half``
``I64``      zero if 0, else finite  magnitude                     unused              sign of the value
``RESCALE``  zero if 0, else finite  *x*                           *d*                 ``op_sign`` is bit 63
5 to 7       finite                  unused                        unused              ``op_error`` set
===========  ======================  ============================  ==================  ======================

``op_lower_half`` is set when the significand field is zero and the exponent
field is above 1. ``RESCALE`` sets ``op_error`` for *d* outside -18 to 18. A
null value sets ``op_null`` and never ``op_error``.

4.2 Text values
---------------

A ``PARSE`` value is scanned four bytes a cycle, so each of its four beats is
taken in two cycles and the text takes 8 cycles. Each group of four bytes is
decoded in one cycle and its digits are collected in the next, so that the
grammar checks and the digit shifts have a cycle each. Each byte is classified as a
digit, point, exponent letter, sign, zero byte or other character, and the
grammar of the interface specification, section 4.3, is checked byte by byte
with these flags: text ended, point seen, exponent letter seen, mantissa
digit seen, exponent digit seen, and previous byte an exponent letter. A sign
is accepted only at byte 0 or right after the exponent letter. A nonzero byte
after the first zero byte is recorded on its own, because it is an error even
for a word.

The words ``inf``, ``infinity`` and ``nan`` are matched by position, after
the sign if there is one, including the zero byte that must end them. Letters
are compared after setting bit 5, which folds upper case onto lower case.

The significant digits start at the first nonzero mantissa digit. The decode
cycle marks the first 19 of them as kept, and the collection cycle shifts the
kept digits into a BCD register. Each later one is dropped, sets *sticky*
when nonzero, and adds one to an exponent adjustment when it lies before the
point. Each mantissa digit after the point that is not dropped subtracts one,
leading zeros included. The exponent digits are shifted into a six-digit BCD
register, and a nonzero digit shifted out of it marks the exponent as too
large.

4.3 Digits to binary
--------------------

After the last four bytes, the scan result is loaded into a converter, so
that the next text can be scanned meanwhile. The converter forms *w* three digits a
step as *w* · 1000 + *g*, with *w* · 1000 taken as *w* · 1024 - *w* · 16 -
*w* · 8 in carry-save form before one 64-bit add. The exponent is formed one
digit a step. Seven steps cover 19 mantissa digits and six exponent digits.
The exponent is then saturated at 99,999 and signed, and the adjustment is
added to give *q*.

The operand register takes the converter's result first and a binary value
otherwise, so a binary value may overtake a text value. The interface
specification leaves the order of a lane's results free. The magnitude of a
negative ``I64`` keeps the bits up to the lowest one and inverts the bits
above it, so its carry is a prefix OR and not an increment.

The following table gives the class and error of a text.

=====================================================  =================================
Text                                                   Operand
=====================================================  =================================
nonzero byte after a zero byte                         ``op_error``
word ``nan``                                           class NaN, sign of the text
word ``inf`` or ``infinity``                           class infinity, sign of the text
valid number without a nonzero digit                   class zero, sign of the text
valid number                                           class finite, *w*, *q*, *sticky*
anything else                                          ``op_error``
=====================================================  =================================

5. Digit emitter
================

5.1 Conversion
--------------

The emitter turns ``dg_value`` into decimal digits with the shift-and-add-3
method, eight bits a cycle, in two stages of four cycles each. The first stage
converts bits 63 to 32 into ten digits, and the second continues with bits 31
to 0 into twenty digits. The first eight bits of each stage are converted in
the cycle that loads it, so each stage takes a new value every 4 cycles.
Values that need no digits (tokens, raw bytes, NaN and infinity) pass each
stage in one cycle.

The twenty digits are then shifted up so that the first nonzero digit is on
top. This gives the digit count *n*, which is 1 for a zero, and the exponent
of the first digit, ``dg_exp10`` + *n* - 1, which is kept as a sign and a
magnitude. The conversion path starts from ``dg_value`` and the stage
registers only. A zero record clears its digits after the first steps, and the
stage inputs are selected by the step state rather than by the load decision,
so that neither the class decode nor the ready chain lies in front of the
eight steps.

5.2 Layout
----------

The layout stage spends one cycle converting the exponent to three digits and
computing the string length, and then sends one beat a cycle. The exponent's
digit count comes from comparing its magnitude with 10 and 100, so that the
length does not wait for the digits. Each beat takes
its digits from a window of the shifted digit register, which moves by eight
digits a beat. The exponent part of an ``F64`` or ``F32`` string is placed
from the end of the string. The following table gives the string lengths,
with *s* for a minus sign, *es* for a negative exponent and *ne* for its
digit count.

==========================  ==========================================  ===========
Record                      String                                      Length
==========================  ==========================================  ===========
``F64``, ``F32`` finite     Ryu's layout, section 4.1                   *s* + 2 + (*n* if *n* > 1) + *es* + *ne*
``F64``, ``F32`` zero       ``0E0`` or ``-0E0``                         3 + *s*
NaN                         ``NaN``                                     3
infinity                    ``Infinity`` or ``-Infinity``               8 + *s*
``I64``                     decimal                                     *s* + *n*
``PARSE``, ``RESCALE``      ``dg_value``, least significant byte first  8
token                       none, one beat of zero data                 0
==========================  ==========================================  ===========

A null record gives the null token. Otherwise an error flag or a reserved
type gives the error token, and then a fallback flag gives the fallback token.
A zero class prints ``0E0`` whatever ``dg_value`` and ``dg_exp10`` hold.

6. Result output
================

The ``res_`` outputs and ``res_hold`` are registered at the pins. A result is
not started in a cycle in which the ``res_hold`` register is set. Once its
first beat has left, the others follow on consecutive cycles, because the
layout stage produces one beat every cycle and the hold is applied only to a
first beat. The flags and ``res_last`` are low when ``res_valid`` is low.

7. Rates and latency
====================

The following table gives the occupancy of each unit per value, which bounds
the lane's rate apart from the core. The unit tests measured 8.01 cycles a
text value and 1.00 cycle a binary value through the scanner, and 3.97 cycles
a value through the emitter, each with no stalls from its neighbours.

=====================  ====================================  ===========================
Unit                   Occupancy                             Latency
=====================  ====================================  ===========================
Input buffer           1 cycle a beat                        3 cycles from the pin
Scanner, binary        1 cycle                               1 cycle to the operand
Scanner, text          8 cycles (4 bytes a cycle)            9 + 8 cycles to the operand
Emitter, conversion    4 cycles a stage                      8 cycles
Emitter, layout        1 + one cycle a beat (at most 4)      1 cycle to the first beat
Result output          1 cycle a beat                        1 cycle to the pins
=====================  ====================================  ===========================

8. Size and timing
==================

The following cell counts are from a quick Yosys synthesis mapped onto the
ASAP7 RVT cells with ABC for area, without buffering. They are estimates.
A clock gate is counted as a latch and a gate.

=====================  =======  =======
Module                 Cells    Flops
=====================  =======  =======
``lane_input``         1,695    851
``lane_table_write``   238      187
``lane_scanner``       3,669    502
``lane_emitter``       4,907    419
``lane_output``        92       84
=====================  =======  =======

The emitter is above its planned 3,500 cells. Its two eight-step conversion
arrays (80 and 160 add-3 cells) take about 2,900 cells, which is the price of
a new value every 4 cycles. A reciprocal split by 10\ :sup:`8` was tried
first and came to about 6,900 cells for the quotient alone.

A quick timing run (the same synthesis, then gate sizing and buffering in
OpenROAD without placement, slow corner, 943 ps with 28 ps uncertainty) of the
lane with a pass-through stand-in for the core met timing with SLVT cells
(worst slack +2 ps) and missed by 458 ps with RVT cells alone. In the same
run a registered 64-bit adder met by 149 ps with SLVT cells and missed by
345 ps with RVT cells alone. The critical paths are the converter step, the
eight conversion steps of the emitter and the text decode. They need the
faster cells, within the SLVT limit of the requirements, and the final
synthesis must keep the prefix structure of the adders.

9. Verification
===============

The unit tests in ``tests/unit/lane_text`` drive the scanner and the emitter
in Verilator against vectors written by ``vectors.tcl``, which computes every
expected value from the interface specification on its own. The text parser
there uses a regular expression for the grammar. The printed strings come
from Tcl's shortest round-trip form of random binary64 values, laid out as in
section 4.1 of the interface specification. The scanner test drops the beat
valid and the operand ready at random, and the emitter test holds first beats
at random and checks that no result has a gap. ``run.sh`` builds and runs both
and ends with a line of passed and failed counts.
