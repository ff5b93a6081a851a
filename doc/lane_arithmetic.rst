.. ---------------------------------------------------------------------------
.. lane_arithmetic.rst : arithmetic core of the lane partition
.. ---------------------------------------------------------------------------

==================
Lane arithmetic
==================

1. Description
==============

The lane core (``lane_core``) is the numeric part of the lane partition. It
takes one operand record at a time from the field scanner, reads one table
entry, multiplies it by the operand in ``SLICE_WIDTH``-bit passes, forms the
exact bounds of the result, and delivers a digit record to the emitter. For
``F64`` and ``F32`` the record holds Ryu's shortest significand, which never
ends in a zero digit, and its decimal exponent. For ``PARSE`` and
``RESCALE`` it holds the 8-byte binary result. Nulls, errors, special
values and ``I64`` pass by the arithmetic.

Results of one lane may leave in any order of their tags. Arithmetic
results take precedence over bypassed ones, so a stream of bypassed values
cannot hold a conversion back.

2. Ports
========

The lane core has one ``SLICE_WIDTH`` parameter, 32 by default, and accepts
32 and 43 to 48. Both records use valid and ready, and a record transfers on
a rising edge at which both are high. The following table lists the ports.

=========================  =====  ==============================================================
Port                       Dir    Description
=========================  =====  ==============================================================
``core_clk``               in     core clock
``core_rst_n``             in     synchronized core reset, active low
``scan_en``                in     shift enable, holds both SRAM enables low
``op_valid``               in     an operand record is offered
``op_ready``               out    the core takes it, low during reset
``op_type[2:0]``           in     operation code
``op_tag[7:0]``            in     sequence tag, returned on the digit record
``op_end``                 in     end of row, returned on the digit record
``op_null``                in     null value
``op_error``               in     syntax error found by the scanner
``op_class[1:0]``          in     0 finite nonzero, 1 zero, 2 infinity, 3 NaN
``op_sign``                in     sign of the value
``op_mant[63:0]``          in     significand with hidden bit, ``I64`` magnitude, parse digits *w*,
                                  or the rescale operand *x* in two's complement
``op_exp[17:0]``           in     e2 of value = significand times 2^e2, parse exponent *q*, or
                                  the scale change *d*, signed
``op_sticky``              in     ``PARSE``: a dropped digit was nonzero
``op_lower_half``          in     ``F64``, ``F32``: fraction zero and exponent field above 1
``tw_valid``               in     write of one table entry
``tw_index[9:0]``          in     entry index
``tw_data[127:0]``         in     entry
``dg_valid``               out    a digit record is offered
``dg_ready``               in     the emitter takes it
``dg_type``, ``dg_tag``    out    as on the operand record
``dg_end``, ``dg_sign``    out    as on the operand record
``dg_null``                out    null token
``dg_error``               out    error token
``dg_fallback``            out    fallback token of a parse
``dg_class[1:0]``          out    class of a printed value, 0 for a finite one
``dg_value[63:0]``         out    shortest significand, ``I64`` magnitude, or the 8-byte result
``dg_exp10[15:0]``         out    printed value = ``dg_value`` times 10^``dg_exp10``, signed
=========================  =====  ==============================================================

A finite parse operand must have a nonzero *w*, since the scanner gives a
zero significand as class 1. The lane core itself sends a parse with *q*
above 308 to infinity and one below -342 to zero, and a rescale with *d*
outside -18 to 18 to the error token. The class of a rescale operand is not
used. The digit record of a bypassed print of a special value has a zero
``dg_value``, and that of a bypassed parse has the binary64 pattern of its
zero, infinity or NaN. ``dg_exp10`` is zero on every record but a finite
print.

3. Lane constants
=================

Region C of the table (entries 669 to 767) holds the constants of rescale.
The Tcl procedure ``lane_constant`` in ``model/lane_constants.tcl`` returns
each entry as an integer, and the table generator writes it with the other
two regions. The following table gives the region.

=============  ==========================================  ====================================
Entries        Content                                     Use
=============  ==========================================  ====================================
669 to 687     10^d times 2^64, d = entry - 669            rescale with *d* of 0 to 18
688 to 705     floor(2^129 / 10^n) + 1, n = entry - 687    rescale with *d* = -n, n of 1 to 18
706 to 767     zero                                        unused
=============  ==========================================  ====================================

An entry of 688 to 705 is ceil(2^129 / 10^n), because 10^n never divides
2^129. Since the magnitude of *x* times 10^n stays below 2^129, the
quotient taken from the product is exact (section 4.3).

4. Operations
=============

4.1 Print
---------

``F64`` and ``F32`` follow Ryu's ``d2d`` with the binary64 tables, with the
value's own significand, exponent and interval. Ryu's e2 is ``op_exp`` - 2.
The parameters are those of ``d2d``:

- e2 of 0 or more: q = floor(e2 log10 2) - (e2 > 3), entry 326 + q, shift
  j = q + 124 + pow5bits(q) - e2, decimal exponent q;
- e2 below 0: q = floor(-e2 log10 5) - (-e2 > 1), i = -e2 - q, entry i,
  shift j = q - pow5bits(i) + 125, decimal exponent q + e2.

The multiplier operand is mv = 4 times the significand, and the product
P = mv T is kept exact. The bounds are formed from P and the entry alone:
vr = floor(P / 2^j), vp = floor((P + 2T) / 2^j) and
vm = floor((P - (1 + mmShift) T) / 2^j), with mmShift = 1 unless
``op_lower_half`` is set. The shift j lies between 118 and 125 for every
binary64 and binary32 exponent, and vp - vr and vr - vm never exceed 200.
The removal unit therefore carries vr and the two offsets, nine bits each.

Ryu's trailing-zero tests are made on the same products. For e2 of 0 or
more and q up to 21, x is a multiple of 5^q exactly when bits k - 49 to
k - 1 of x T are zero, with k = 124 + pow5bits(q). For x below 2^55 the
fraction x T / 2^k is below 2^-70 for a multiple and at least 5^-21, above
2^-49, otherwise. x is mv, mv + 2 or mv - 1 - mmShift, as ``d2d`` picks it,
so the test reads P, P + 2T or P - (1 + mmShift) T. For e2 below 0 the test
of 2^q is a mask of the low q bits of mv.

Each removal step takes the next digit d = vr mod 10 from residues modulo 5
of the 16 nibbles and the parity. The quotient is exact without a high
product, as ((vr >> 1) - d / 2) times 0xCCCCCCCCCCCCCCCD, the inverse of 5
modulo 2^64. The offsets become floor((vp - vr + d) / 10) and
ceil((vr - vm - d) / 10), and the loop goes on while one of them is nonzero,
that is while vp / 10 > vm / 10. Ryu's second loop, which removes zero
digits of an exact vm, and its final rounding follow from the offsets and
the digits. The unit keeps the offsets as tens and units, so that a step
only adds small numbers.

4.2 Parse
---------

The digits *w* are normalized to w_n = w 2^lz, with lz the leading zero
count, and w_n is the operand. The bounds of Marshal-CVT interface, section
4.3, scaled by 2^lz, are formed from P = w_n T as follows:

- *q* of 0 or more: lo = P, hi = P + s (T << lz) + t ((w + s) << lz);
- *q* below 0: lo = P - w_n, hi = P + s (T << lz).

*s* is 1 only for 19 digits, so lz is at most 4 then. The term
(w + s) << lz enters as w_n in the operand term and s << lz in the first
carry of the bound steps. Both bounds lie in [2^187, 2^189), and bit 187
has the binary exponent q + pow5bits(q) + 62 - lz for *q* of 0 or more, or
63 + q - pow5bits(-q) - lz otherwise. Each bound is rounded to nearest even
on its own, with subnormals and overflow to infinity. Equal results give
the value, and different ones the fallback token.

4.3 Rescale
-----------

The operand is the magnitude of *x*. For *d* of 0 to 18 the result is bits
64 to 127 of the product with entry 669 + d, and any bit from 127 up, except
the single case -2^63, gives the error token. For *d* = -n the quotient is
bits 129 and up of the product P with entry M = ceil(2^129 / 10^n). Bit 128
of P is set when the remainder is at least half, and bit 128 of P - M,
formed by the bounds, tells an exact half (``tie``) from more
(``above_half``).
``round_increment`` gives the increment from ``above_half``, ``tie`` and
``quotient_odd``, and the sign is applied last. In A0 the increment is
``above_half | tie``. Revision A1 (``eco/a1_lane_round_half_even.patch``)
makes it ``above_half | (tie & quotient_odd)``, so a tie goes to the even
quotient.

4.4 Bypass
----------

A record passes by the arithmetic when it is null, has ``op_error`` or a
reserved type, is an ``I64``, is a zero, infinity or NaN of ``F64``, ``F32``
or ``PARSE``, or is a parse or rescale out of range (section 2). A null gives
the null token whatever its type.

5. Pipeline
===========

5.1 Intake and start
--------------------

An operand record is registered, and four stages then compute q,
pow5bits, the table index, the shift, the normalization of the parse
digits and the trailing-zero checks. A conversion starts with its table
read in cycle R when all of the following hold:

- no conversion started in the last *P* - 1 cycles, where *P* is the pass
  count of the conversion before it (section 5.2);
- for a print, the removal unit has a free entry in its buffer, counting
  the prints already started;
- for a parse or rescale, no other parse or rescale is in flight;
- no table write goes to the same SRAM in that cycle.

5.2 Schedule
------------

A conversion takes *P* passes. *P* is ``PASSES`` = ceil(128 /
``SLICE_WIDTH``) in wide mode and ``NARROW`` = ceil(96 / ``SLICE_WIDTH``) in
narrow mode, which a binary32 print uses where ``NARROW`` is the smaller
(widths 32 and 48, giving 3 and 2 passes). A conversion then runs on a
fixed schedule, which the following table gives.

=======================================  ======================================================
Cycle                                    Work
=======================================  ======================================================
R                                        table read
R + 1                                    entry captured, operand to the array
R + 1 to R + *P*                         one slice a cycle recoded to Booth digits, slice 0
                                         straight from the SRAM
R + 2 to R + 1 + *P*                     one array pass a cycle, carry-save output registered
R + 3 to R + 2 + *P*                     accumulation, 64 + ``SLICE_WIDTH`` bits
R + 4 to R + 3 + *P*                     one bound step a cycle on the chunk that leaves the
                                         accumulator: P, the upper and the lower bound
R + 4 + *P*                              finish: vr, offsets and flags, or the first stage of
                                         parse rounding or rescale
=======================================  ======================================================

The array recodes each slice into radix-4 Booth digits, so it adds
``SLICE_WIDTH`` / 2 + 1 rows and one constant row for the signs (18 rows at
a width of 32), and registers the sum in carry-save form. The digits of
operand bits 0 to 31 and those of bits 32 to 63 have registers of their
own. A wide pass loads both from slice *p*, entry bits *p* ``SLICE_WIDTH``
and up, against the 64-bit operand. A narrow conversion places its operand
in both halves. Its pass 0 loads the low digits from entry bits 0 to 31 and
the high digits from bits 32 to 31 + ``SLICE_WIDTH``, and its pass *p* > 0
loads zero low digits and high digits from bits 32 + *p* ``SLICE_WIDTH``
and up. Since the high half weighs 2^32, every product lands at the weight
of its entry bits while the accumulator shifts by ``SLICE_WIDTH`` a pass, as
in wide mode. A narrow row keeps the low product in its bits 0 to 28 with
the inverted sign at bit 29, takes at bit 30 the one that completes the
negation of the high product in the row before, and leaves bit 31 at zero.
The constant row then takes back a further 2^29 for each row.

The entry term and the operand term of a bound step are added a cycle
ahead, so the step adds their sum and the carry of the step before to the
chunk. The last step adds them across the top of the accumulator in one
carry chain. The entry bits above the last slice enter the last step as a
term of their own above its carry, the lower bound's negated. That is one
bit after a wide conversion and up to 33 after a narrow one. The
accumulator keeps its feedback in a register of its own, cleared the cycle
before a first pass, so that its loop holds no select in either mode. The
three-term sums of the bound steps are 3:2 levels with one carry-propagate
adder (``lane_adder_tree``).

The stores keep the last two chunks and the top, which hold every bit from
(*P* - 2) times ``SLICE_WIDTH`` up to *P* ``SLICE_WIDTH`` + 63. After a
wide conversion every bit that finish reads lies there. A narrow conversion
ends (``PASSES`` - ``NARROW``) ``SLICE_WIDTH`` bits lower, so finish shifts
its stores down by that many bits and reads zeros above them. This is exact
because a binary32 product and its bounds are below 2^153. A sticky bit per
bound collects the chunks below the stores.

5.3 Removal unit
----------------

The removal unit has a buffer of four entries and a loop of four stages.
Stage A finds the digit, stage B starts the quotient and decides the step,
stage C finishes the quotient in carry-save form, and stage D adds. A value
goes round the loop once per step, and the loop holds up to four values, so
it makes one step a cycle. A value with r removed digits takes r + 1 steps.
A value that ends leaves vr and its rounding increment to the adder of
stage D, and a new value enters from the buffer in its place.

5.4 Rates
---------

A lane starts a conversion *P* cycles after the one before it. The parse
and rescale results are ready 4 and 2 cycles after finish. The digit record
register is loaded only when empty, so it passes at most one record every
two cycles, and no ready signal reaches from the emitter into the pipeline
within a cycle. The following table gives the passes and the rates
measured by the unit testbench, on its workload of random binary64 patterns
and on a separate set of 199,288 random binary32 patterns.

=================  ===========  ===========  ==================  ==================
``SLICE_WIDTH``    F64 passes   F32 passes   F64 cycles a value  F32 cycles a value
=================  ===========  ===========  ==================  ==================
32                 4            3            4.00                3.25
43                 3            3            3.19                3.25
48                 3            2            3.19                3.35
=================  ===========  ===========  ==================  ==================

Below four cycles a value the removal unit and the digit record register
set the rate. The pass that narrow mode saves at a width of 48 therefore
gains nothing, and the binary32 rate drops slightly there. The emitter also
takes four cycles a value (Lane partition and text units, section 5.1). At
a width of 32 a lane that is not held completes one random binary64 about
every 4.0 cycles and one binary32 about every 4.0 (Marshal-CVT
verification, section 12). Narrow mode shortens the latency of a binary32
by one cycle.

6. Requests that meet
=====================

The following table gives the outcome where two requests meet on one
resource.

==============================================  ====================================================
Requests                                        Outcome
==============================================  ====================================================
table write and conversion read, same SRAM      the write goes first and the start waits a cycle
table write and conversion read, other SRAMs    both proceed
print finished and parse result, same cycle     the print record goes first
arithmetic result and bypassed record           the arithmetic result goes first
==============================================  ====================================================

7. Reset and scan
=================

A core reset clears every valid bit, the start schedule, the buffer
pointers and the credits, so values in flight are lost and the table is
kept. ``op_ready`` is low during the reset. Datapath registers have no
reset. The SRAM enables are low during the reset and while ``scan_en`` is
high.

8. Verification
===============

The unit bench (``tests/unit/lane_core``) loads the table, drives operand
records and checks every digit record against the reference model. Its
vectors are written by ``vectors.tcl``: extreme operands (the largest and
smallest normal and subnormal binary64 and binary32 values, powers of two
and ten, integers, the parse and rescale cases of the interface, the binary32
edge set of Marshal-CVT verification, section 2), random
operands of every type, and a workload of random binary64 patterns. Runs take
every record, take records three cycles in four while table entries are
rewritten with their own contents, or reset the core in mid-traffic. The
command ``tests/unit/lane_core/run.sh DIRECTORY WIDTH`` runs them all.

9. Size and timing
==================

The figures below come from a synthesis of ``lane_core`` alone at a
``SLICE_WIDTH`` of 32 with the regular-threshold slow-corner cells, mapped
by the flow's ABC script with each unit kept as a hierarchy, and from
static timing of that netlist with an ideal clock, no wires, the 28 ps
uncertainty and a 5% late derate. They are estimates. They include no buffering or sizing from
placement, and the flow's low- and super-low-threshold cells are faster.
The following table gives the cells of each unit.

======================  ======  ====================================================
Unit                    Cells   Main content
======================  ======  ====================================================
``lane_removal``        8,877   buffer, four-stage loop, digit unit
``lane_multiplier``     7,677   Booth digit register, rows and 3:2 tree, carry-save
                                register
``lane_params``         6,429   intake, four parameter stages, digit unit
``lane_bounds``         6,051   three stores, terms ahead, serial and last-step adders
``lane_parse_round``    3,629   two rounders of three stages, compare
``lane_accumulator``    2,230   96-bit loop adder, feedback and result registers
``lane_finish``         1,797   window multiplexers, divisibility test
``lane_rescale``        1,371   result stages and ``round_increment``
``lane_table``          1,343   entry register and SRAM controls
``lane_core``           1,782   schedule, contexts, digit record
Total                   41,186  4,207 flops, 5,096 um2 of cells
======================  ======  ====================================================

The data arrival at the slowest flops, against a required time of about
886 ps, is given in the following table.

=========================================================  ==========
Path                                                       Arrival
=========================================================  ==========
bound terms, added a cycle ahead of their step             1,012 ps
parameter stage 3, pow5bits                                1,010 ps
parameter stage 1, decimal exponent from e2                996 ps
bound step, chunk sum                                      994 ps
parameter stage 1, normalized parse digits                 983 ps
parameter stage 4, exponents                               970 ps
bound step, last step across the top                       928 ps
accumulator loop, 3:2 level and 96-bit adder               919 ps
removal stage A, first half of the digit                   869 ps
array, Booth rows and six 3:2 levels                       821 ps
=========================================================  ==========

Repeated mappings of the same logic vary by about 10% in these figures.
