.. ---------------------------------------------------------------------------
.. narrow_pass.rst : the levels on the narrow-mode RTL
.. ---------------------------------------------------------------------------

===========================================
Run record: the levels on the narrow-mode RTL
===========================================

The lane multiplier's narrow mode (commit ``9e4cf9e``, README section RTL
freeze) changes the lane's RTL, so the lane and the top are laid out
again. The packer's RTL is unchanged.

1. First routed lane
====================

The lane was taken from its sources to GDS on the narrow-mode RTL at
8 threads, with a slew margin of 30% in the electrical repairs (run
``narrow_route`` in ``runs.csv``). The machine that held its build folder
was replaced before the run was recorded in full, so only the figures
below, read from its reports at the time, remain; they cannot be read
again.

=========================  ==========================================
Figure                     Narrow-mode lane, first route
=========================  ==========================================
Cells, synthesized         55,421
Setup WNS at SS, placed    -4.6 ps
Setup WNS at SS, tree      -6.8 ps
Setup WNS at SS, global    -37.4 ps
Cells, routed              64,902
Utilization, routed        52.3%
SLVT share                 14.1%
Spare area                 2.15%
Setup WNS at SS, final     -12.6 ps
Hold WNS at FF, final      -2.7 ps
Insertion at SS            215.5 to 257.9 ps (42.4 ps apart)
Insertion at FF            138 to 170 ps (31.6 ps apart)
Detailed route             4 iterations to 0 violations, 69 minutes
=========================  ==========================================

The targets, floorplan and scan shift checks passed on it. A sign-off run
of three checks (``signoff run --only slack,electrical,ir``) gave:

* slack: setup -12.6 ps at SS over 47 endpoints, from the parse rounding's
  increment register (``u_core.u_parse_round.u_lower.rounded_increment_reg``)
  into ``lower_bits[19]``; hold -2.7 ps at FF at 2 endpoints, from
  ``tw_index[4]_reg`` into a table SRAM's ``addr_in[4]``;
* electrical: slew over 320 ps at 25, 24 and 33 pins, the worst 347 ps at
  FF, all on the loads of one 106-pin net driven by a placement buffer
  (``place13055``, ``BUFx10``);
* IR drop: passes at 0.42% of VDD.

The slew misses had the same cause as in the second pass of the frozen
RTL (``partition_route.rst``, section 8): the repairs judge a net on its
estimated or globally routed wires, and a net of over a hundred loads
whose wires come out longer breaks the limit. The flow now sets a fanout
limit of 32 of its own (``MAX_FANOUT``, not in the sign-off SDC) before
each electrical repair, so that such a net is split into a tree.

2. Second routed lane
=====================

The lane was built again from its sources at 8 threads with the fanout
limit (run ``third_pass`` in ``runs.csv``, the flow of commit
``fa44db3``). The placement repair found 378 nets over the limit and
inserted 685 buffers in 394 nets, against 17 slew violations alone. The
following table compares the two routed lanes in the flow's own timing.

=========================  ================  ================
Figure                     First route       Second route
=========================  ================  ================
Cells, routed              64,902            65,858
Utilization, routed        52.3%             52.8%
SLVT share                 14.1%             14.4%
Spare area                 2.15%             2.12%
Setup WNS at SS, placed    -4.6 ps           -20.5 ps
Setup WNS at SS, tree      -6.8 ps           -23.6 ps
Setup WNS at SS, global    -37.4 ps          -45.4 ps
Setup WNS at SS, final     -12.6 ps          -21.8 ps
Hold WNS at FF, final      -2.7 ps           -2.0 ps
Insertion at SS            215.5 to 257.9    220.0 to 261.9 ps
Detailed route             69 minutes        26 minutes, 5 iterations
=========================  ================  ================

The worst setup path is a ripple increment: the parse rounding's kept
bits (``u_core.u_parse_round.u_lower.rounded_kept[0]_reg``) pass 20 OR
gates in series into ``lower_bits[58]``, and the launching register is
clocked 29 ps after the capturing one. The fanout limit cost about 16 ps
of setup at placement, which the routed lane still shows.

::

    248.0  248.0   clock network delay (propagated)
     63.5  311.5 v u_core.u_parse_round.u_lower.rounded_kept[0]_reg/QN (SDFHx1_ASAP7_75t_L)
     47.2  358.7 v _073499_/Y (OR5x1_ASAP7_75t_SL)
     ...
     12.7 1150.6 ^ _073548_/Y (OAI21x1_ASAP7_75t_SL)
    218.7 1161.7   clock network delay (propagated)
    -21.8   slack (VIOLATED)

The whole sign-off run of this lane (``signoff run signoff/marshal_lane.toml
-j 5 --record``, excerpt in ``signoff_marshal_lane.txt``) ended as
follows. Slew now passes, so the electrical row is off the pending list.
The first start of the run had no GDS to read, since the abstract target
does not stream one, and was repeated after ``make
build/marshal_lane/6_final.gds``.

::

    SIGNOFF OPEN marshal_lane (not signed off): 26 passed; open: slack

Setup misses by 21.8 ps at SS over 63 endpoints and hold by 2.0 ps at FF
over 12 endpoints, a table SRAM's address (``tw_index[4]_reg`` to
``u_core.u_table.u_table1.u_macro/addr_in[4]``). DRC (3 of 3, 18 minutes)
and LVS (7 of 7) pass, and IR drop and slew pass. The targets check
(spare reach at most 24.62 um), the floorplan check and the scan shift
simulation (4 chains of 1,623 flops) pass on the final database.

3. Packer
=========

The packer's RTL is unchanged, but its build folder was lost with the
lane's, and the top needs its views, so it was built again beside the
lane at 6 threads with the fanout limit and a spare share of 2.6% of the
placed cell area (run ``third_pass``). Its first start, with spare tiles
of 33 um, placed 20 clusters, which left 2.24% after global placement
and 1.91% after global route as the repairs added 17% of cell area; it
was stopped in detailed route. The following table gives the second
start against the second pass of the frozen RTL.

=========================  ================  ================
Figure                     Second pass       Third pass
=========================  ================  ================
Cells, routed              40,377            41,186
Utilization, routed        51.7%             52.3%
Spare area, routed         1.995%            2.31% (17 clusters)
Setup WNS at SS, final     -67.8 ps          -25.0 ps (sign-off)
Output setup at SS         -29.7 ps          -29.5 ps (sign-off)
Hold WNS at FF, final      +3.9 ps           +2.3 ps
Slew misses                114 to 157 pins   none
Detailed route             114 minutes       59 minutes
=========================  ================  ================

Hold repair after the tree inserted 5,513 buffers (+4.8% of cell area).
A trace from each buffer to the pin it serves found 3,459 of them ahead
of a scan input (SI), 15 ahead of a data input and 2,039 ahead of SRAM
pins or several loads. The tree, hold and route repairs take the placed
47.9% to 52.3%, against the target of 48% within a point.

4. Top on the narrow-mode lane
==============================

The top was built from its sources on the third pass's partition views
at 12 threads (run ``third_pass``), and its final views were written from
the routed database without the ECO stage (``make final-marshal_top
marshal_top_ECO=``), so that a whole sign-off run could start early. The
whole flow took 34 minutes, of which detailed route took 20 (0
violations). CUGR left a wire overflow of 298.

=========================  ============  ===========  ============  ============
Figure                     Placed        Clock tree   Global route  Final
=========================  ============  ===========  ============  ============
Cells                      7,932         11,237       11,237        11,237
Setup WNS at SS            +4.0 ps       -99.7 ps     -933.4 ps     -188.9 ps
Hold WNS at FF             (ideal)       -22.9 ps     -122.4 ps     -104.9 ps
=========================  ============  ===========  ============  ============

The clock tree put the top's registers at 566.0 to 648.9 ps at SS (82.9 ps
apart) and 366.1 to 478.2 ps at FF. The south region's sinks had a mean
of 465.3 ps against 220.1 ps in the north, and the north root took 13
delay stages to match: the port's wire to the south root crosses the
lanes' band, where no row stands for a repeater. The packer's and the
south partitions' clock pins then follow at 503 to 580 ps.

The worst setup path on the routed top runs from ``scan_in[14]`` to
``u_lane3/scan_in[2]`` over a routed wire of 81 fF, with 713 ps of delay
and 2.13 ns of slew at the lane's pin. The abstracts give a partition's
input pins no slew limit, so the electrical repair never saw the wire.
The flow now sets the kit's 320 ps as the design's slew limit at a level
with partitions.

::

       50.1  795.1 ^ place2672/Y (BUFx3_ASAP7_75t_L)
     2132.7  713.0 1508.1 ^ u_lane3/scan_in[2] (marshal_lane)
     -188.9   slack (VIOLATED)

Hold misses by 104.9 ps at FF between spare flops of two clusters
(``spare_13_6`` to ``spare_6_6``), whose clock arrivals at FF are 306.5
and 465.3 ps; the worst hold after the tree stage's repair had been
-22.9 ps on placement parasitics, and CUGR's routes feed no repair
(RSZ-0074), so the routed clock wires open the gap again.

5. Top with the slew limit and the ECO stage
============================================

The top was built again from its floorplan with the slew limit at the
partitions' pins (run ``third_pass_slew``, 12 threads, in a folder of its
own). The wire into ``u_lane3/scan_in[2]`` is now buffered, and the worst
setup path at global route went from -933.4 to -105.5 ps. Detailed route
took 22 minutes (0 violations). The following table gives the stages.

=========================  ============  ===========  ============  ============  ============
Figure                     Placed        Clock tree   Global route  Routed        ECO
=========================  ============  ===========  ============  ============  ============
Cells                      8,237         11,361       11,361        11,361        12,008
Setup WNS at SS            +3.7 ps       -99.5 ps     -105.5 ps     -110.9 ps     -110.7 ps
Hold WNS at SS             (ideal)       (n/a)        -108.5 ps     -80.7 ps      -29.3 ps
Hold WNS at FF             (ideal)       -21.4 ps     -124.4 ps     -93.8 ps      -69.5 ps
Hold TNS at FF             (ideal)       (n/a)        -4,134 ps     -5,778 ps     -105.6 ps
=========================  ============  ===========  ============  ============  ============

The routed top's worst setup path runs from the distributor's lookahead
register (``u_distributor.ahead[4]_reg``) into the enable of a copied
clock gate (``u_distributor.u_skid_gate.u_icg_copy1``), whose clock pin is
reached at 452.2 ps against the register's 643.1 ps. The next paths cross
the lanes' band twice, from the head tag registers to ``idle_reg``, with
about 210 ps of wire on each crossing.

The ECO stage then ran on the routed database (run ``third_pass_eco``).
Its first start stopped in detailed route at a pin without an access
point (DRT-1231, ``u_distributor.beat_data[17]_reg/SE``), on a net that
the repair had not touched, with the old wires in place. The stage now
removes every signal wire after the repair and routes all nets again on
their kept guides. The hold repair placed 645 buffers (counted in the
database; the resizer's summary line reports 28), legalization moved 647
cells by at most 2.2 um, and detailed route ended with no violation after
14 iterations. The stage took 30 minutes at 12 threads beside two
sign-off runs.

The project's flat timing check on the routed top without the ECO
(``make check-flat-slow``, ``check-flat-fast``, 315,993 cells and 14
SRAMs) gave the following lines.

::

    check-flat-slow
    FAIL setup                worst slack -110.9 ps, TNS -33263.4 ps (limit 0.0 ps)
    FAIL hold                 worst slack -80.7 ps, TNS -552.1 ps (limit 0.0 ps)
    FAIL core_clk_insertion   33478 sinks, min 466.3 mean 545.1 max 630.8 ps at in_data[233]_reg/CLK (limit 600 ps)
    FAIL core_clk_skew        164.5 ps, earliest spare_42_6/CLK (limit 100 ps)
    check-flat-fast
    FAIL hold                 worst slack -93.8 ps, TNS -5580.8 ps (limit 0.0 ps)
    PASS core_clk_insertion   33478 sinks, min 326.3 mean 370.5 max 433.5 ps at in_data[233]_reg/CLK (limit 600 ps)
    FAIL core_clk_skew        107.2 ps, earliest u_packer/u_compactor.bypass_even[145]_reg/CLK (limit 100 ps)

The targets check (SLVT 11.97%, spare area 3.18% in 58 clusters, reach
at most 23.28 um), the floorplan check and the scan shift simulation pass
on the routed top, and the four-state simulation passes on the RTL.

A sign-off run of three checks on the ECO database (``--only
slack,electrical,clocks``) found slew passing, since the rerouted wires
took the two pins at 320.5 ps under the limit, setup at -110.7 ps, hold at
-69.5 ps at FF at 4 endpoints (the scan path from ``spare_12_6`` to
``spare_3_6``), and port skew at SS 48.9 ps against 47.2 ps.

6. Whole sign-off runs of the top
=================================

Two whole sign-off runs were made of the top on the narrow-mode lane.
The routed database without the ECO stage (run ``third_pass_slew``)
ended as follows; its first start had listed no pending row for the
clocks check, whose port skew failed, and was repeated with the row.

::

    SIGNOFF OPEN marshal_top (not signed off): 25 passed; open: slack,
    clocks, electrical, levels

The database after the ECO stage (run ``third_pass_eco``), which is what
the committed flow builds, gave the run whose excerpt is in
``signoff_marshal_top.txt`` and whose figures are in ``signoff.csv``.

::

    SIGNOFF OPEN marshal_top (not signed off): 26 passed; open: slack,
    clocks, levels

Both runs pass DRC (3 of 3, on 371 of the die's 1,855 windows that the
command samples, about 55 minutes) and LVS (7 of 7, the partitions
traced to their pins). IR drop is 0.97% on VDD and 0.84% on VSS, and
power at TT is 157.2 mW with the partitions. The levels check fails in
both, since the partitions' own runs are open.

7. Not done
===========

* Setup at the top. The copied clock gate's enable path needs the gate's
  clock nearer the register's, and the paths that cross the lanes' band
  twice need the head tag registers north of the band.
* The clock insertion and skew limits at the top, which need a repeater
  for the port's wire across the band or a port level with the band.
* The last hold path at the top, between spare flops ``spare_12_6`` and
  ``spare_3_6``.
* Setup in both partitions: the lane's ripple increment in the parse
  rounding, the packer's path into a reorder SRAM and its output pins.
* The packer's routed utilization, where scan paths take 3,459 hold
  buffers.
