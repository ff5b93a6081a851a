.. ---------------------------------------------------------------------------
.. cell_count.rst : cells of each level by unit
.. ---------------------------------------------------------------------------

============================
Marshal-CVT cell count
============================

1. Method
=========

The flow synthesizes each level flat. To count the cells of each unit, the
same synthesis script runs with ``SYNTH_HIERARCHY`` set, so that every
module keeps its boundary and Yosys reports its cells. The libraries,
adder map, ABC script, clock target and black boxes are those of the
flow. The counts are the kit's cells below each unit, SRAMs listed apart.
Clock gates are ``ICGx1`` cells and count as one cell each.

``make cell-count`` runs the three syntheses into ``build/units/`` and
writes the tables of section 3 with ``flow/synth/unit_cells.tcl``. The
figures below were made again in the seventh pass, on the RTL with the
lane's prefix increment and the distributor's new tag reservation
(README, section RTL freeze), which is the RTL of every routed database
of the sixth and seventh passes.

2. Totals
=========

A module boundary stops the optimizations that run across it, such as
constants and duplicate registers that ABC merges in the flat netlist, so
a level kept in its hierarchy has more cells than the same level flat. The
following table gives both counts with the plan's estimates. The flat
counts are those of the flow's own synthesis, as the sign-off runs of the
seventh pass report them.

==================  =========  ============  ============  ===============
Level               Estimate   Flat          Hierarchical  Flat / estimate
==================  =========  ============  ============  ===============
``marshal_lane``    26,000     56,724        62,982        2.18
``marshal_packer``  19,000     29,716        31,209        1.56
``marshal_top``     9,000      5,561         6,037         0.62
==================  =========  ============  ============  ===============

The hierarchical count is 11.0% above the flat one in the lane, 5.0% in
the packer and 8.6% at the top. The shares of section 3 are therefore
close, but a unit's count is an upper bound on its cells in the flat
netlist. Placement, the clock tree and repair add further cells (the
routed lane has 63,476 cells, the packer 38,231 and the top 9,505, in
the whole sign-off runs of the seventh pass).

3. Cells by unit
================

A unit that holds over half of its level in its own submodules is shown
with them, and ``own logic`` is then the cells of that module outside its
submodules. The following tables give the cells of each level.

.. include:: cell_count_units.inc

4. Lane
=======

The lane is 2.13 times its estimate. The sizing rule of the specification
(section 5.3) sets the slice width from the lane's size, but only the
multiplier follows that width, and it holds 7,793 cells, 12.5% of the lane.
Even with no multiplier at all, the lane would stay above twice its
estimate. The other units do a fixed amount of work per value at the
lane core's interval of four cycles, and their size follows from the
interface and the throughput target, not from the width. So the width stays
at 32, and the planned size is corrected to the figures here.

The following table gives the reason for the size of each large unit.

==========================  =======  ==============================================================
Unit                        Cells    Reason
==========================  =======  ==============================================================
``lane_emitter``            10,262   two binary-to-decimal arrays of eight steps (10 and 20
                                     digits), so that a value leaves every four cycles, against
                                     a planned 3,500 (Lane partition and text units, section 8)
``lane_removal``            8,990    the four-stage removal loop, with an exact quotient by ten
                                     of three 64-bit values in carry-save form and its compares,
                                     its four-entry buffer and a digit unit (``lane_mod10``)
``lane_bounds``             7,955    the three stores of the interval bounds and the adders ahead
                                     of each step, which keep the bound step within the cycle
``lane_multiplier``         7,793    the 64 by 32 Booth array, its 3:2 tree, and the carry-save
                                     register, sized by the slice width
``lane_params``             6,759    intake and four parameter stages (decimal exponent, powers
                                     of five, parse digits), and a second digit unit
``lane_scanner``            4,957    text decode at four bytes a cycle and the digit converter
``lane_parse_round``        4,179    two rounders of three stages, for the two bounds of a parse,
                                     and their compare
``lane_input``              2,394    the eight-beat input buffer (851 flops)
``lane_finish``             2,313    window multiplexers and the divisibility test
``lane_accumulator``        2,229    the 96-bit loop adder with its feedback and result registers
==========================  =======  ==============================================================

The remaining units (``lane_core``'s own logic, ``lane_rescale``,
``lane_table``, ``lane_table_write`` and ``lane_output``) hold 5,148 cells
between them. The flops alone (6,438 in the flat netlist, about 11% of the
cells) are a quarter of the lane's estimate, and most of them are the
wide registers between pipeline stages.

5. Packer
=========

The packer is 1.56 times its estimate. The compactor is the largest unit,
as the requirements expect of the dense byte network beside the SRAMs.
The following table gives the reason for the size of each unit.

==========================  =======  ==============================================================
Unit                        Cells    Reason
==========================  =======  ==============================================================
``packer_compactor``        12,133   two byte rotators, the record slots and bypass registers, and
                                     the 64-byte output window, to place two records a cycle
``packer_assembly`` (4)     7,232    one 25-byte record register and beat buffer for each lane
                                     (3,108 flops for the four)
``packer_scoreboard``       6,239    present bit, kind and row end of 128 tag slots, and the copy
                                     of three rows of eight slots that the selector reads
``packer_output``           3,379    the 512-bit output register and skid register (1,042 flops)
``packer_reader``           1,236    tag order selection, the queue and the write control
``packer_store``            987      the write data buses and the controls of both reorder SRAMs
==========================  =======  ==============================================================

The quick synthesis of Marshal-CVT packer (section 12) gave about 23,400
cells, with a generic ABC mapping to RVT cells. The flow maps for delay against the
943 ps target instead, and the difference between the two was not
measured unit by unit.

6. Top
======

The top's own logic is 0.62 times its estimate. The distributor holds
4,173 cells, 954 of them flops, in its beat and skid registers of 256
bits and the four lane input registers. The register block holds 809
cells, the AHB-Lite slave 609, the bridge 401 and the reset logic 38.
The clock tree's delay stages and the hold buffers of the ECO stage take
the routed top to 12,008 cells, above the estimate but within the
specification's limit of 18,000.
