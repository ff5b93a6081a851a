.. ---------------------------------------------------------------------------
.. design_review.rst : findings of the plan's reviews and their cover
.. ---------------------------------------------------------------------------

=========================
Marshal-CVT design review
=========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan (R1 to R13). A second reading of
the plan and the requirements followed, in which nothing was run (S1 to S4).
The changes that the design made to the plan were reviewed in the same way,
with simulations of the cases (C1 to C11). Each finding below gave a failing
case, and the plan or the design was corrected. The table gives
each case, its severity, the fix and the test or run that covers it. Bench
runs are named as in Marshal-CVT verification, section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With three lanes full and one slot free, beat A is taken and one of
       its values leaves. ``col_ready`` rises two cycles later and beat B
       overwrites A's two remaining values, so a row loses columns and the
       packer waits for a missing tag. A four-value beat was also admitted
       with two tags free.
     - serious
     - ``col_ready`` only when the beat register is empty or empties in the
       cycle and four tags fit in the window; a skid register behind the
       registered ready.
     - bench ``saturate``
   * - R2
     - At a slice width of 48, the largest binary64's operand times slice 0
       of its entry is a 102-bit product, and the parse of
       ``9999999999999999999e100`` gives 109 bits, beyond a 96-bit
       accumulator.
     - serious
     - Accumulator and loop adder of 64 + ``SLICE_WIDTH`` bits.
     - bench ``extremes``; lane core unit bench at widths 32 and 48
   * - R3
     - Widths 24 to 31 give 0.50 or 0.57 values a cycle against 0.6, and a
       lane above its planned size at 32 would have been moved into them.
     - serious
     - Only 32 or 43 to 48 are chosen; a lane above its size at 32 keeps 32
       and its planned size is corrected.
     - first synthesis count in Marshal-CVT implementation; bench
       ``workload`` figure ``values_per_kcycle``
   * - R4
     - The kit's model of ``fakeram_256x128`` merges each write into the old
       word and reads unknown data while the enable is low, so the first
       printed value is unknown after boot.
     - serious
     - Own models of both macros with a plain write; the lane registers the
       entry on the read.
     - bench ``table`` (entries rewritten with other data, then used)
   * - R5
     - Nine rows of four nulls, arriving in tag order, never fill the 64-byte
       window at two records a cycle, and row 1 leaves about 20 cycles after
       its last token.
     - serious
     - A beat is also sent when the window holds the end of a row, and the
       compactor takes up to eight one-byte tokens a cycle.
     - packer bench (9-cycle bound asserted at the packer's pins); bench
       ``latency``
   * - R6
     - With a synchronizer on ``hresetn`` the slave stays in reset for two
       cycles after the fabric releases it, answers OKAY and drops the
       first write.
     - serious
     - ``hresetn`` is the ``hclk`` domain's synchronous reset; only its copy
       into the core domain is synchronized.
     - bench ``hclk_reset`` (a write and a read in the first cycle after
       reset)
   * - R7
     - A core reset just after the acknowledge of a table write lets the core
       side see the request still high and commit the entry again with its
       first words cleared.
     - serious
     - The core reset seen by the bridge is stretched by 16 ``core_clk``
       cycles; the core side serves nothing until it sees the request low;
       the read-data register has no reset.
     - bench ``core_reset``
   * - R8
     - A core reset between the words of a table entry cleared words 1 and 2,
       and words 3 and 4 then committed a partly zero entry with OKAY.
     - serious
     - Entries are assembled in the ``hclk`` domain and cross whole; lanes
       commit only a complete burst; an aborted entry gives ERROR on its
       fourth word.
     - bench ``core_reset``
   * - R9
     - A router's M1 segment between ``tie`` and the rounding gate would
       force the respin to cut M1, so A0 and A1 would differ in M1.
     - serious
     - Signals route from M2 up at every level.
     - flow layer check on each routed database; frozen base-layer
       comparison of A0 and A1 in the A1 sign-off runs, and
       ``make check-m1-LEVEL`` at every level (tenth and eleventh passes)
   * - R10
     - One divide-by-ten step needs about 1.0 ns at the slow corner before
       its compare, about 1.33 ns in all against 0.86 ns.
     - serious
     - The step is spread over a four-stage loop (digit, quotient start and
       decision, quotient in carry-save form, add) that holds up to four
       values, with a four-entry buffer in front of it.
     - lane placed timing at SS; bench ``workload`` figure
   * - R11
     - With 0.4 ns inside each partition, the ``res_`` path kept about 23 ps
       for a wire of 120 to 150 um that needs about 50 ps.
     - serious
     - 0.15 ns inside a partition for its pin register; about 0.6 ns for the
       top-level wire, OCV and skew.
     - flat timing of the whole design at SS and FF (``make check-flat-*``,
       tenth pass: setup +0.3 ps at SS, hold +1.3 ps at FF, every path)
   * - R12
     - The table lacked 5 to the power -342, so ``9999999999999999999e-342``
       took the error path instead of giving 1.0E-323.
     - minor
     - The table holds entry 668, 5 to the power -342.
     - bench ``extremes``; model tests
   * - R13
     - 92 x 184 um gives 49% for the lane and 198 x 66 um 47% for the packer.
     - minor
     - 89 x 179 um and 195 x 65 um as first estimates; lane at least 168 um
       tall plus halos; outlines reset from the first placed netlist.
     - floorplan check on the placed databases
   * - S1
     - ``1.00000000000000011103`` has 21 significant digits. The scanner
       keeps 19, which round clearly to 1.0, but the exact value lies above
       the midpoint and rounds to 1.0000000000000002. No flag was raised.
     - serious
     - The scanner records a nonzero dropped digit; the parse then rounds
       both ends of the interval that includes the dropped digits and
       falls back unless they agree.
     - bench ``extremes``; model tests
   * - S2
     - An ``hclk`` reset after the second of four ``tbl_`` words cleared the
       entry register, so words three and four went out as zeros and every
       lane committed a corrupt entry. After a one-cycle ``hresetn`` during
       a read, the old acknowledge completed the next access with old data.
     - serious
     - The crossing address and data registers have no reset and hold until
       the core side has finished; after ``hresetn`` every access but one of a
       wrong size or address waits until the synchronized acknowledge is low.
     - bench ``hclk_reset``
   * - S3
     - A pin register on ``str_ready`` answers the writer one cycle late, so
       an accepted beat is sent twice or a beat is lost.
     - serious
     - ``str_ready`` drives the packer's output stage directly; its outside
       budget is 0.47 ns plus the top-level wire and the packer has the rest
       of the cycle.
     - bench runs with random ``str_ready`` stalls (``mixed``, ``window``);
       packer placed timing
   * - S4
     - With a long output stall, a beat in the skid register passed the
       window test at ``col_ready`` and later took tags 128 to 131, whose
       reorder words still held unread results.
     - serious
     - Tags are reserved when a beat is taken, and the window test for the
       next cycle counts the beat taken in this one, so a beat taken into
       the skid register is inside the window already.
     - bench ``window``; top unit bench (no tag more than 127 ahead of
       ``head_tag``)
   * - C1
     - A row of twelve binary64 values whose first value (1.0) arrives last
       needs five beats after it, and its last byte left 12 cycles after
       that result, against the 9 cycles stated for every row.
     - minor
     - The bound is stated for rows of up to eight values, with one more
       cycle for each further two values, since the packer compacts two
       records a cycle.
     - packer bench (rows in tag order only); an out-of-order row is not
       yet in a bench
   * - C2
     - A two-cycle core reset during a pending core-domain read, with
       ``hclk`` at 50 MHz: the fixed 16-cycle stretch is never sampled by
       ``hclk``, the core side waits for the request to fall and the slave
       holds HREADYOUT low for ever.
     - minor
     - The core reset flag seen by the ``hclk`` side stays high until the
       core side has seen the request low.
     - top unit cases at ``hclk`` of 20 ns and 2 ns; bench ``core_reset``
   * - C3
     - With both clocks at 500 MHz, a one-edge ``hresetn`` just after a
       table request: the fixed 7-cycle guard ends before the old
       acknowledge falls, which then completes the next ``TBL_WORD3`` write
       with OKAY, and the entry is never written.
     - minor
     - After ``hresetn`` every access but one of a wrong size or address waits
       for a level from the core side that shows any earlier request finished.
     - top unit cases at ``core_clk`` of 0.943 ns and 2.0 ns; bench
       ``hclk_reset``
   * - C4
     - With ``str_ready`` low and one null row sent, ``head_tag`` moves on
       when the token leaves the reorder store, and ``STATUS.idle`` reads 1
       while the token still waits at ``str_valid``.
     - minor
     - ``idle`` also requires ``str_valid`` low for longer than the packer's
       pipeline from the reorder store to its port.
     - top unit case
   * - C5
     - A column of 1.0 values takes 19 removal steps per value, so the block
       delivers about 0.21 values a cycle, and random integers up to
       100,000 about 0.28; the specification gave a flat peak.
     - minor
     - The specification gives the removal unit's rate as one value every
       four cycles or every step count, whichever is longer. The requirement
       of 0.6 on random binary64 is met.
     - bench ``workload`` figure; no run measures the integer-like rate
   * - C6
     - The documents described a window re-check, narrow mode, two cycles
       a removal step and a 43-cycle row latency that the design does not
       have.
     - minor
     - The specification, the review table and the verification plan were
       brought into line with the design.
     - reading of the documents against the RTL
   * - C7
     - The first rescale of a lane after start-up gave a wrong byte in some
       random start states, because the multiplier's output register took
       its row offset from a function that the simulator evaluated late.
     - serious
     - The offset is a parameter computed at elaboration.
     - bench ``latency`` from random start states (seeds 1 to 6); lane core
       unit bench
   * - C8
     - A binary32 took the four passes of a binary64, against the
       requirement of one multiplier serving one wide operand or several
       narrow ones.
     - major
     - Narrow mode splits the array into two operand halves. A binary32
       takes 3 passes at a slice width of 32 and 2 at 48, and the
       accumulator loop keeps its shift of one slice.
     - lane core unit bench at widths 32, 43 and 48; bench ``extremes``
   * - C9
     - Only one vector (0x4F8000CC) carried the upper bound across bits
       63 and 95, and a fault that drops bit 0 of the upper rest term
       passed every other one.
     - minor
     - A binary32 edge set of 151 values and their negatives, found from
       the model's exact products.
     - bench ``extremes``; lane bench ``values``; lane core unit bench
   * - C10
     - The exact small powers of five never meet a narrow operand, since
       a binary64, a parse and a rescale operand are 55 to 64 bits wide.
     - minor
     - They stay in wide mode, and the specification (section 5.2) says
       so.
     - reading of the RTL against the specification
   * - C11
     - Narrow mode gives no gain at the lane's pins, whose emitter takes
       four cycles a value, and costs about 2,070 cells.
     - minor
     - Kept for the requirement. The specification gives the rates.
     - bench ``workload`` figure; synthesis cell count

2. Changes after the freeze
===========================

Four later changes got the same review, by reviewers who had no part in
them and had only the requirements and the changed part of the
specification: the top's clock trunk (K1 to K7, on sections 3.5 and 12.2 of
Marshal-CVT implementation), the lane's prefix increment (P1 to P9), the
clock steps after the tree of the fifth pass (L1 to L8, on section 12.2:
distant leaf groups at the top, leaf balance and early launch registers in
the partitions), the changes of the sixth pass (M1 to M8, on sections
3.5, 6, 12.2 and 12.3: band repeater windows at the top, port registers and
clock slew of the launch step, the scan chains' ends, the clock estimate
and the threshold voltage swap on the routed database) and those of the
seventh pass (N1 to N6, on section 3.1 of Marshal-CVT top and sections
3.5, 7, 12.2 and 12.3 of Marshal-CVT implementation: the distributor's tag
reservation from four sums of flops, band repeaters after the repairs at
global route, spare clusters in the band windows and clock gate copies
from 16 registers). The table below gives each case in the same
form as above.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - With the lanes balanced first, buffers ahead of the trunk repeater
       also delay the packer, whose lateness then raises the top's tree,
       and every partition ends about 80 ps later than needed, within
       10 ps of the 600 ps insertion limit.
     - serious
     - A late packer is met by buffers ahead of the region roots, which
       delay the top's registers alone, and only late lanes by a buffer
       ahead of the repeaters. The target is not computed once as
       proposed.
     - the top's clock tree stage (``FLW-0119`` lines); flat timing at SS
       (``make check-flat-slow``)
   * - K2
     - The four lanes were balanced as one group, though the outer lanes'
       pins lie 188 um from the trunk and the inner ones' 63 um, so 30 to
       47 ps of skew between lanes stayed in place.
     - serious
     - Each partition is balanced on its own, behind its own buffer.
     - the top's clock tree stage (``FLW-0119`` lines by lane); flat
       timing at SS and FF
   * - K3
     - The regions share only the port buffer, the trunk and the window,
       about a quarter of the insertion, so "few unshared stages" was
       wrong and 5% OCV costs up to 35 ps between regions.
     - minor
     - The specification gives the shared and unshared parts and their
       OCV cost.
     - sign-off timing at SS with 5% OCV
   * - K4
     - A buffer added between the port buffer and the repeater had no
       stated place, and one put at the repeater's input would have been
       legalized out of the blocked window, up to 113 um away.
     - minor
     - Trunk buffers go beside the port buffer, region buffers beside the
       root, and the packer's first buffer beside the southern root. The
       trunk's cells are fixed once legalized.
     - the clock tree stage's legality check. No check measures how far
       legalization moves a clock buffer.
   * - K5
     - Section 3.5 did not say whether the rows between the band and the
       packer stay, and the southern root, the packer's clock buffers and
       the repair buffers of the lane to packer nets need them.
     - minor
     - Section 3.5 states that those rows stay.
     - floorplan check of the top; the clock tree stage's legality check
   * - K6
     - Step 2 can undo step 1, since raising a region's early leaves moves
       its mean, and nothing checks the regions again.
     - remark
     - None. Step 2 raises every group to within 50 ps of the latest
       register of the whole top, in at most three passes, so a region's
       mean follows. The specification says so.
     - the top's clock tree stage (``FLW-0124`` and ``FLW-0125`` lines);
       flat timing at SS
   * - K7
     - The tree is balanced at SS on the M5 wire estimate alone, while
       the southern branch's wire keeps its delay at FF and the router
       may use M4 or M6.
     - remark
     - None in the tree. Skew is checked at both corners on the routed
       wires.
     - flat timing at SS and FF on the routed top
   * - P1
     - The ``keep_hierarchy`` attribute does not keep the Kogge-Stone
       tree: synthesized on its own, ABC's area rewriting folds the
       prefix of 255 AND gates in 6 levels back to 18 to 28 levels, as
       for the ripple source, so the comment in ``lane_ones_prefix`` gives
       a cause that the reviewer's runs do not support.
     - serious
     - None in the RTL yet. On the routed lane the parse rounding no
       longer holds the worst paths (``runs/fourth_pass.rst``),
       but the depth of ``u_ones`` in the netlist was not measured.
     - routed lane's setup at SS; a depth check of ``u_ones`` in the
       netlist is not written
   * - P2
     - Each of the 255 single-bit assignments to the shared ``tree``
       vector wakes every reader of the vector, and Icarus runs the
       module about 130 times slower than the old adder.
     - minor
     - None. The benches run on Verilator. The four-state simulation on
       Icarus is short.
     - CI run time
   * - P3
     - A carry past bit i needs a run of i ones in the kept bits, so 201
       of the 255 single-node tree mutants survive 20,000 random bounds,
       and the sign-off's mutant run kept one of them (``tree[200]``
       stuck at 1).
     - minor
     - Bench cases whose rounding carries through all but one bit of the
       significand, on every lane.
     - bench ``bounds``; ``signoff run --only mutants``
   * - P4
     - ``rounded_increment`` drives 54 AND gates, against 2 before.
     - remark
     - None. The increment could be bit 0 of a 54-bit prefix.
     - routed lane's setup at SS
   * - P5
     - ``overflow`` depends on the carry out and still selects every bit
       of ``bits``.
     - remark
     - None while the rounding holds no failing path.
     - routed lane's setup at SS
   * - P6
     - The ``WIDTH`` override with ``keep_hierarchy`` puts the module
       ``$paramod\lane_ones_prefix\WIDTH=...`` into the lane's netlist and
       the hand-off netlist.
     - remark
     - None. The sign-off's equivalence, LVS and the flow read the
       netlist.
     - ``signoff run`` groups ``equiv`` and ``lvs`` of the lane
   * - P7
     - Verilator reports ``field[11]`` as unused, which the old module
       did not.
     - remark
     - None.
     - lint
   * - P8
     - The comment above ``all_ones`` describes the carry into bit i,
       where ``all_ones[i]`` is the carry into bit i + 1, and the frozen
       reference copy declares the live module's name.
     - remark
     - The reference copy stays out of every file list. The comment is
       left until the RTL next changes.
     - ``tests/equiv/lane_prefix.sh``
   * - P9
     - Stage 3 grows by a few hundred cells, which is not recorded.
     - remark
     - The lane's synthesized count rose from 55,419 to 56,724 cells
       (README, table of targets).
     - synthesis statistics
   * - L1
     - The launch step gives no stop at a clock gate, so a gated register
       could be moved onto the gate's clock input in its second round and
       load on every edge.
     - serious
     - None in the flow, which moves a register only when its leaf's
       driver is a buffer, so the walk stops at the gate's output net and
       a gated register stays gated. The text now says so.
     - ``signoff run`` group ``equiv`` of the lane and the packer; the
       clock stage's ``FLW-0138`` lines name every move and its new net
   * - L2
     - The top hangs a partition by the midpoint of its view's shortest
       and longest clock path, which the early launch registers pull
       about 20 ps below the mean of the partition's registers.
     - serious
     - Each partition's slow view session writes its registers' shortest,
       mean and longest arrival and the mean's offset from the midpoint
       (``abstract/LEVEL_clock.txt``), and the top adds the offset to the
       midpoint.
     - the top's clock tree stage (``FLW-0119`` lines); flat timing at SS
       and FF
   * - L3
     - The lane's target is its single latest register, so one late spare
       flop could raise every group by 60 ps and the whole chip's
       insertion with it.
     - moderate
     - A spare flop no longer sets the latest arrival, at any level. At
       the top a spare flop beside the register block had set it, and 178
       delay stages raised the other groups to it. The lane's latest
       register is an SRAM clock pin (317.6 ps at SS on placement wires).
     - the clock tree stage (``FLW-0125`` lines, ``4_cts.clock.rpt``);
       flat timing at SS
   * - L4
     - No step holds the intended skew within the flat limit of 100 ps,
       and the allowances of the section add up to about 90 ps before the
       midpoint error of L2.
     - moderate
     - None in the steps. The flat skew is checked on the routed levels
       at both corners.
     - ``make check-flat-slow``, ``check-flat-fast``
   * - L5
     - The launch step checks setup but not hold at the moved register's
       outputs, and a raised group loses hold at its inputs, scan inputs
       included.
     - moderate
     - None in the step. Hold repair follows at both corners with
       ``scan_en`` free in the flow's SDC, so shift paths are repaired
       too, and sign-off times hold in both modes.
     - ``signoff run`` group ``slack`` (hold in both modes at FF)
   * - L6
     - The packer raises early groups towards the mean but never pulls a
       late port register back, and which registers count in the mean is
       not stated.
     - moderate
     - None in the step. The mean is that of every register and SRAM
       clock pin, taken again in each pass. The packer's sign-off then
       found a port register, ``u_reader.capture[23]_reg``, 60.1 ps before
       the mean, which the launch step had clocked two stages up: its
       test for port paths (a timed path from an input port or to an
       output port) missed it. The step should take its port registers
       from the ports' fan-in and fan-out cones instead. Open.
     - ``signoff run`` group ``clocks`` (port skew) and ``slack`` (output
       setup) of the packer
   * - L7
     - Buffers at most 100 um apart and an unchanged number of stages
       contradict each other for groups more than 100 um away, and the
       100 um is not derived from the slew limit.
     - moderate
     - The text now says that a group farther than 100 um from the net
       ahead gets one stage more, which the leaf balance that follows
       takes into account. The 100 um is not derived. The launch step has
       the same hazard: in the packer it hung ``u_reader.queue_entry0[6]_reg``
       on a net of the tree's fourth level, whose routed wire gave it
       78.6 ps of clock slew at TT against 60 ps. A move should be limited
       by the distance to the new net's driver. Open.
     - ``signoff run`` group ``clocks`` (clock slew) of the top and the
       packer
   * - L8
     - The order of the steps and of the SDC's second reading is not
       given, and LEAF_REACH might reach a trunk net.
     - moderate
     - The text now gives the order: tree, distant leaf groups, SDC with
       propagated clocks, region and leaf balance, early launch
       registers, repair. The trunk and the roots drive no register, so
       no move reaches them.
     - the clock tree stage's log
   * - M1
     - The top's chains are reordered after the tree, after the band
       repeaters were placed, so new scan hops can cross the band with
       231 um of M7 and no repeater, and nothing repairs them later.
     - serious
     - The clock tree stage runs the band repeater step again after the
       reorder (``band_scan_repeater`` cells). A net that crosses to a
       port still gets a warning only.
     - the clock tree stage's ``FLW-0145`` and ``FLW-0146`` lines;
       ``signoff run`` group ``electrical`` (slew) of the top
   * - M2
     - The text does not limit the routed-database stage, with its
       threshold voltage swaps and buffers, to revision A0, and one swap
       on A1 breaks the metal-only respin.
     - serious
     - The stage is part of A0's build only. Revision A1 starts from A0's
       final database and changes spare connections and wiring from V1 up
       (section 13.2), and its own ``[frozen]`` table and the comparison
       through M1 hold it to that.
     - ``make a1-all``; ``make check-m1-marshal_lane``; ``signoff run`` group
       ``frozen`` of the A1 levels
   * - M3
     - A window's capacity was counted in sites, not repeaters, and nets
       went to the nearest window with no limit, so one channel could
       take more repeaters than fit.
     - moderate
     - Each window offers repeater sites (cell width and two free sites),
       and nets go to windows cheapest detour first while a window has
       room. The stage stops when the windows cannot take every net.
     - the detailed placement stage's ``FLW-0145`` lines and
       ``check_placement``
   * - M4
     - The reorder puts the latest leaf after ``scan_in`` and the earliest
       before ``scan_out``, the two registers farthest from the mean from
       which port skew counts.
     - moderate
     - None in this pass. The ends are held off moved registers only.
       Open.
     - ``signoff run`` group ``clocks`` (port skew) of the packer and the
       top
   * - M5
     - The section gives no budget for the flat skew of 100 ps, and its
       own tolerances add up to 107 ps after one launch round and 127 ps
       after two.
     - moderate
     - None in the steps. The routed database's partition balance of the
       top (section 12.3) removes the largest term measured, the gap
       between partitions after routing: the flat skew at SS fell from
       168.3 to 100.6 ps, still 0.6 ps over. Open.
     - ``make check-flat-slow``, ``check-flat-fast``
   * - M6
     - The OCV cost of 35 ps holds between the regions and for the packer,
       but the lanes share only the port buffer with the top's registers,
       so their unshared part is about 440 ps a side and costs about
       45 ps.
     - moderate
     - The text now gives about 45 ps for the lanes. The port budgets
       are not derived again.
     - flat timing at SS (``make check-flat-slow``)
   * - M7
     - An M6 estimate of the top's clock makes its lower nets faster than
       routed, and nothing measures the balance after routing.
     - moderate
     - The M6 estimate was tried and dropped (the top's setup at global
       route fell from -16.7 to -53.4 ps, and the tree stage's mean moved
       by 5 ps). The top's routed-database stage sets the partitions'
       delay stages again on the extracted wires (``ECO_PARTITION_BALANCE``).
     - the top's ``FLW-0148`` lines; flat timing
   * - M8
     - The text did not say that the routed-database stage removes the
       fillers, gives new nets guides, fails on a routing violation and
       writes its database before extraction.
     - moderate
     - The stage removes fillers, routes new and changed nets
       incrementally for their guides and reroutes every signal net on
       its guides, and then follows the route stage: fillers again, a
       failure on any violation, the database written before extraction.
     - the stage's log (``FLW-0114``, ``FLW-0127``)
   * - N1
     - The text gave the column inputs' budget as 380 ps in one place and
       563 ps in another, so a reader cannot tell whether the 527 ps cone
       fits.
     - serious
     - The 380 ps is the time outside the top, and 535 ps is left inside
       it after the setup uncertainty (constraints, section 4.2). The text
       now says so, and the cone is compared with 535 ps.
     - top sign-off ``slack`` at SS
   * - N2
     - A spare flop in a band window would hang 115 um from its scan
       neighbours and its clock leaf, and miss slew and clock slew.
     - serious
     - The window clusters hold no flop, since no register lies within
       40 um of a window (``SPARE_FLOP_REACH``). The text now says so.
     - global placement log (``FLW-0133``); top sign-off ``electrical``
       and ``clocks``
   * - N3
     - Repeaters added after the repairs at global route get no guide and
       no later repair, and the leg from a wire buffer to its window can
       still miss the slew limit.
     - moderate
     - The step runs before the stage's last incremental global route,
       which routes the new nets, and the top's ECO stage adds no
       electrical repair. The remaining leg is judged by sign-off.
     - nets across the band without a repeater in the routed top; top
       sign-off ``electrical`` at SS
   * - N4
     - The limit of 16 registers a gate copy rested on one miss, did not
       say at which corner the limit binds, and bounded count, not spread.
     - moderate
     - The text gives the bound for every group, the corner of the check
       (TT), and how halving the box bounds the spread with the count.
     - top sign-off ``clocks``
   * - N5
     - A tile centre level with the lanes could be moved in more than one
       way, and the order of that move and the move off a macro was not
       given.
     - minor
     - The centre moves at the same x to the middle of the nearest row
       outside the band, then off any macro, and redundant sites are then
       dropped as before.
     - global placement log (``FLW-0110``); ``make check-targets-marshal_top``
       (``spare_reach``)
   * - N6
     - A mutant that drops the ``PARSE`` term from the one-hot select
       survives if ``col_count`` is always 0 on a ``PARSE`` beat, and the
       wrap from 255 to 0 had no directed case.
     - minor
     - ``col_count`` must be zero on a ``PARSE`` beat (Marshal-CVT
       interface, section 3.1), so that mutant changes no legal behaviour.
       The new reservation is proven equal to the frozen adder over every
       state, the wrap included, and a broken copy fails the proof.
     - ``tests/equiv/top_reserve.sh``; top sign-off ``mutants``
