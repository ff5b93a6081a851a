.. ---------------------------------------------------------------------------
.. implementation.rst : flow, floorplans and checks of the three levels
.. ---------------------------------------------------------------------------

==============================
Marshal-CVT implementation
==============================

1. Flow
=======

Each level (``marshal_lane``, ``marshal_packer`` and ``marshal_top``) is
built by make from its RTL to a placed database in ASAP7. Yosys synthesizes
the level, and OpenROAD runs the floorplan and placement stages, each in a
session of its own that reads the previous stage's database and the level's
functional SDC. The top is placed on the placed partitions' abstracts. Clock
tree synthesis, routing and the GDS are later stages of the same pattern and
are not written yet.

The following table lists the make targets. Every stage writes its database
under ``build/LEVEL/``, so a run restarts from the stage whose inputs
changed.

=====================  ====================  ================================================
Target                 Result                Work
=====================  ====================  ================================================
``synth-LEVEL``        ``1_synth.v``         Yosys synthesis to ASAP7 cells
``floorplan-LEVEL``    ``2_floorplan.odb``   scan flop swap, outline, macros, pins, taps,
                                             power grid, tie cells
``gplace-LEVEL``       ``3_1_gplace.odb``    port buffers, timing-driven global placement,
                                             spares, scan stitching
(no target)            ``3_2_repair.odb``    slew, capacitance and setup repair
``place-LEVEL``        ``3_3_place.odb``     detailed placement, setup repair, checks and
                                             reports
``abstract-LEVEL``     ``abstract/``         LEF and one Liberty view per corner
``image-LEVEL``        placement picture     a small picture under ``runs/``
``place-all``          all three levels      the partitions, their abstracts, then the top
``ci-place``           lane ``3_1_gplace``   the lane through global placement and its checks
=====================  ====================  ================================================

Every OpenROAD session runs on a pinned number of threads, so a run
repeats exactly: 6 for the lane, 8 for the packer, whose routing takes
longest, and 8 for the top (``LEVEL_THREADS`` in the Makefile;
``THREADS_OVERRIDE`` sets all three for a trial run, whose results then
differ). ``SDC_DIR`` and
``FLOW_DIR`` point a run at another copy of the constraints or of the
scripts, which is how the checks of section 10 were tried on broken copies.
Each stage also writes a metrics line and its worst paths under
``build/LEVEL/reports/``.

2. Synthesis
============

Synthesis follows the ASAP7 practice for designs of 20,000 cells and more.
Adders are mapped to Kogge-Stone prefix trees, the stock full-adder map is
not used, and ABC runs once, after flop mapping, with its delay script and a
target of 943 ps. The libraries are LVT, RVT and SLVT at the slow corner, in
that order, so flops, tie cells and buffers come from LVT and ABC takes SLVT
only where it needs the speed. ``DFFHQx4`` is kept out of the netlist,
because it has no scan twin, so every flop maps to ``DFFHQNx1`` and is
replaced by ``SDFHx1`` in the floorplan stage. Registers are named after the
signal they drive.

The clock gate wrapper is replaced by a netlist that instantiates
``ICGx1_ASAP7_75t_R`` (pins ``CLK``, ``ENA``, ``SE`` and ``GCLK``), with the
wrapper's test enable on ``SE``. The module ``round_increment`` keeps its
hierarchy in the lane, since the respin rewires it. At the top, the
partitions are read for their ports only and stay black boxes.

The following table gives the cell counts of the first synthesis of each
level at a ``SLICE_WIDTH`` of 32, with the plan's estimates. Cell areas
exclude the SRAMs.

==================  =========  ========  ==========  ============  ============
Level               Estimate   Cells     Flops       Clock gates   Cell area
==================  =========  ========  ==========  ============  ============
``marshal_lane``    26,000     54,835    5,618       25            6,721 um2
``marshal_packer``  19,000     28,565    6,124       104           4,020 um2
``marshal_top``     9,000      5,579     1,371       13            786 um2
==================  =========  ========  ==========  ============  ============

The lane comes in at about twice its estimate, so ``SLICE_WIDTH`` stays at
32 and the planned size is corrected, as the plan's sizing rule requires.
The cells of each unit, and the reason for the size of each, are given in
Marshal-CVT cell count.

3. Floorplans
=============

3.1 Sizing
----------

A partition's core is sized from its netlist at the floorplan stage, after
the scan swap. The area is the standard cell area grown by 12% for the clock
tree and repair, plus 2.2% for spares, plus taps and end caps (two a row and
one every 25 um of row, 0.108 um wide), plus the SRAMs, over the target
utilization. The width and height then follow from the aspect ratio and are
rounded up to 2.16 um, the common multiple of the site width (0.054 um), the
row height (0.27 um) and the M4 and M5 pitches (0.048 um). A margin of
2.16 um separates the core from the die edge, where the pins stand.

The die is the outline that the top places, so its aspect is the target.
The die's longer side is kept and the shorter one shrinks to the exact
ratio, together with the core inside it. The margins would otherwise leave
the die 2.9% off 1:2 for the lane and 4.4% off 3:1 for the packer, and the
shrink also brings the placed utilization nearer its target.

The core origin and height are therefore multiples of the M4 pitch, so an
SRAM that is flush with the top edge of the core has its M4 pins on tracks,
just as one flush with the bottom edge. Utilization counts standard cells,
taps, spares and macros over the core area.

3.2 Lane
--------

The lane's core is 1:2 (width to height) at 52% utilization. Two table SRAMs
are stacked against the west edge, mirrored so that their pins face east,
one flush with the bottom and one with the top of the core. The third
stands against the east edge at mid-height with its pins facing west. Rows
within 2 um of an SRAM are cut, so the logic fills the central column
between them. The lane needs 168 um of core height for the stacked SRAMs
plus a gap for rows between them, and its sized core is taller than that.

3.3 Packer
----------

The packer's core is 3:1 at 48% utilization. The two reorder SRAMs stand in
the north-west and north-east corners, flush with the north edge and the
side edges, with their pins facing the centre (the west one mirrored).

3.4 Partition pins
------------------

The pin sides of the partitions follow the top's data flow. The following
table gives them.

==================  ==============================================  ==============================================
Level               North edge                                      South edge
==================  ==============================================  ==============================================
``marshal_lane``    ``tbl_``, ``scan_en`` and ``scan_in`` over the  ``res_``, ``res_hold`` and ``scan_out`` over
                    west half of the central column, next to the    the central column
                    stacked SRAMs; ``core_clk``, ``core_rst_n``
                    and ``in_`` over the east half
``marshal_packer``  ``core_clk``, ``core_rst_n``, ``scan_en``,      ``scan_out``, ``str_data[255:0]``,
                    ``scan_in``, ``res_``, ``res_hold`` and         ``str_valid``, ``str_ready``, ``str_last``,
                    ``head_tag`` between the SRAMs                  ``str_count``, ``str_data[511:256]`` along the
                                                                    whole edge
==================  ==============================================  ==============================================

Pins are spread evenly over their span in bus order, each on an M5 track,
at least 0.096 um apart. The packer's string handshake and count stand in
the middle of its south edge, between the halves of the data, where its
output stage is.

3.5 Top
-------

The top's width is a west strip of 24.84 um, for the scan and AHB-Lite
port buffers and the wires from the west pins, four lanes and three
channels of 12 um. Its height follows from 3:2. The packer stands 4.32 um
above the core edge, leaving room for the string port buffers, and is
centred under the row of lanes. The lanes stand 12 um above the packer, all
in the same orientation and in name order from west to east. The
distributor strip is what is left above the lanes, at least 15.12 um (the
core grows taller than 3:2 if it would be less). The AHB-Lite slave, the
bridge and the register block sit in the south-west corner, between the
west strip and the packer. Partition origins are on the 0.048 um grid, so
their M4 and M5 pins fall on the top's tracks.

The ``col_`` pins are spread along the north edge over the row of lanes,
with the clock and the reset in their middle, the shortest way to the
centre of the clock tree. The column handshake and its per-beat fields
(``col_valid``, ``col_ready``, ``col_type``, ``col_count``, ``col_scale``,
``col_end``, ``col_null``) stand beside the clock, next to the
distributor's tag logic, and the data bits on both sides. At the east
end, ``col_type[1]`` reached the tag registers over 250 um and missed setup
by 156 ps in a trial placement, against the 535 ps that its 380 ps outside
the top leaves inside (constraints, section 4.2). The ``str_`` pins are spread under the packer.
On the west edge the AHB-Lite, ``hclk`` and ``hresetn`` pins face the
south-west corner. The scan outputs stand just above them, level with the
lanes' scan outputs on their south edges, and the scan inputs and
``scan_en`` above the lanes, level with the lanes' scan inputs on their
north edges.

The west strip beside the lanes and the channels between them are plain
routing channels, and no row stands level with the lanes, except the
window of four rows for the clock trunk's repeaters (section 12.2) and the
band repeater windows below. The
rows between the band and the packer stay. They hold the southern clock
root, the packer's clock buffers and the repeaters of the nets between
the lanes and the packer. A lane leaves no
horizontal track across it and only M7 above it, so a cell in a channel
could be reached only around a lane. The first global route of the top,
with rows there, overflowed on the nets of such cells.

Two inclusive regions hold the top's own logic in place. The distributor's
registers are kept to the strip above the lanes, and the registers of the
AHB-Lite slave, the bridge, the register block and the reset logic to the
south-west corner. Only registers keep their module's name once the netlist
is flattened, so the regions name registers, and the gates between them
follow their registers. Other cells may enter both regions.

Nets between the distributor strip and the south of the core cross the
band over a lane on M7. In the fifth pass 64 such nets ran 231 um of M7
with no repeater, and 49 of their loads saw up to 571 ps of slew at SS
against 320 ps, a ``BUFx16f`` driving 3.98 kOhm and 76 fF of extracted
wire. The global route's estimate of the same nets gave no slew miss,
because it counts 43 fF. The west strip and each of the three channels
therefore hold a band repeater window of twelve rows, one row above the
clock trunk window, 2 um clear of the lanes (the west strip's window
starts at the core edge), under a hard blockage between its end caps.

Once detailed placement has made the cells legal (``band_repeaters.tcl``,
``BAND_BUFFER``), every signal net whose driver lies on one side of the
band's middle and some of whose loads lie on the other, more than 80% of
the band's height away, gets one ``BUFx16f_ASAP7_75t_R`` that drives those
far loads. Pins on the lanes' edges count, since a net from the south to a
lane's north pins crosses the band too. Global placement leaves cells over
the lanes, so the crossing nets are known only after legalization. Each
window offers free sites from its middle row outwards, with two free sites
between neighbouring repeaters. The nets go to windows in order of their
detour from the driver and the mean of the far loads through the window's
centre, the cheapest first, while a window has room, and the stage stops
if the windows cannot take every net. A repeater is fixed on its site, and
the window's blockage is rebuilt over every free site. Repeaters are not
marked do-not-touch, because ``repair_design`` stops (RSZ-3006) where it
would buffer a net ahead of such a load, and the later setup repairs skip
buffer removal instead. A tie cell's net carries a constant and gets no
repeater. The clock tree stage runs the step again after the scan chains
are reordered, for the scan hops that then cross the band, and the global
route stage runs it after its repairs. The wire buffers of
``repair_design`` cannot stand over a lane, so a long wire that it splits
still crosses the band from the lane's edge. On the sixth pass, three such
nets reached 404 ps of slew at SS (wire5079 at (28.2, 325.9) um to
wire3508 at (90.9, 94.5) um). A net that crosses the band to a port gets no
repeater and a warning.

3.6 Outlines
------------

The following table gives the outlines of the placed levels.

==================  ==================  ==================  ==========================
Level               Core (um)           Die (um)            Utilization after placement
==================  ==================  ==================  ==========================
``marshal_lane``    109.08 x 222.48     113.40 x 226.80     49.7%
``marshal_packer``  231.12 x 74.16      235.44 x 78.48      47.5%
``marshal_top``     516.24 x 345.60     520.56 x 349.92     68.8% (partitions as macros)
==================  ==================  ==================  ==========================

The plan's first estimates were 89 x 179 um for the lane and 195 x 65 um for
the packer. Both partitions are larger because their netlists are, and the
top grows with them to about 530 x 355 um from 420 x 280 um.

4. Power grid
=============

A partition's grid has M1 and M2 rails on every row, M5 straps of 0.12 um
at a pitch of 5.4 um in the packer and 2.7 um in the lane, and M6 straps
of 0.288 um at a pitch of 5.4 um. The lane's static drop was 0.52% of VDD
at 5.4 um, at a clock leaf buffer beside its east SRAM, and the rails
between the M5 straps carry most of it. The M6
straps are the partition's power pins. The SRAMs' supply rails are on M4,
and the core grid's M5 straps run on over the SRAMs and drop vias onto
them. The top has the same rails and straps over its own rows, and adds M7
straps of 0.544 um at a pitch of 10.8 um across the whole core, partitions
included, where they drop onto the partitions' M6 pins. The M6 to M7 via
arrays are given a cut pitch of 0.34 by 0.08 um, because pdngen's default
arrays put V6 cuts 34 nm apart, below the rule's 45 nm. The M7 straps are
the top's power pins.

Taps are placed every 25 um of row, with an end cap at each row end. Every
SRAM is flush with a core edge, so no row narrower than 14 um stands beside
one.

5. Routing layers
=================

Signals route on M2 to M6 in the partitions and on M2 to M7 at the top. M1
carries no signal wire, so the metal-only respin never has to cut M1. Every
stage sets the layers, so the later routing stages inherit them.

6. Scan
=======

The floorplan stage rebuilds every ``DFFHQNx`` flop as the ``SDFHx`` flop of
the same drive and threshold voltage, with ``D``, ``CLK`` and ``QN`` moved
over, ``SE`` on ``scan_en`` and ``SI`` open. After global placement the
flops are stitched by location. Each chain holds flops of one clock only.
Chains run away from the edge that holds their ``scan_in`` pins. The flops
of a clock are cut into bands along that edge, one band a chain in the
order of the pins, and each band is walked in 10 um bins from the
``scan_in`` edge, alternating direction from bin to bin. A chain runs from the
``scan_in`` port buffer to the ``scan_out`` port buffer, ``QN`` to ``SI``,
so it shifts inverted data. No chain ends on a synchronizer's first stage
(a register named ``*stage1_reg``).

The following table gives the chains of each level. The stitched order of
every chain is written to ``reports/scan_chains.txt`` beside the database,
for the shift simulation.

==================  ==============  ==============  ========================================
Level               Chains          Clock           Ports
==================  ==============  ==============  ========================================
``marshal_lane``    0 to 3          ``core_clk``    ``scan_in[3:0]``, ``scan_out[3:0]``
``marshal_packer``  0 to 3          ``core_clk``    ``scan_in[3:0]``, ``scan_out[3:0]``
``marshal_top``     20              ``core_clk``    ``scan_in[20]``, ``scan_out[20]``
``marshal_top``     21              ``hclk``        ``scan_in[21]``, ``scan_out[21]``
==================  ==============  ==============  ========================================

Chains 0 to 19 of the top pass through to the partitions' ports in the RTL.

At a level with ``SCAN_RESTITCH`` set (the packer and the top) the chains
are reordered after the clock tree (``restitch.tcl``), so that no scan hop
spans two distant clock leaves. Between its fixed points (ports and the
partitions' chains) a chain visits the leaves from the latest clock arrival
to the earliest, and the flops of a leaf by nearest neighbour. The first
flop after a ``scan_in`` port and the last before a ``scan_out`` port are
port registers, so neither may be a register that the launch step clocked
early (section 12.2), and the last may not be a synchronizer's first stage.

7. Spares
=========

Spare clusters stand at the centres of equal tiles of at most 35 um over the
core, so every point of a tile lies within half its diagonal, at most
24.7 um, of a cluster. A tile centre that falls on a macro, or within 3 um
of one, moves to the nearest free point beside it. Where macros crowd the
grid, several moved sites end up beside the same free area, so a site is
dropped when every sampled point of the free rows within 23 um of it is
also within 23 um of a site that stays. The 2 um kept back covers the
points between the samples (every 4 um along every fourth row).

A full cluster holds two ``SDFHx1`` flops and a set of gates (two
``NAND2x1``, two ``NOR2x1``, two ``INVx2``, ``AO21x1``, ``OA21x2``,
``AO22x1``, ``OA22x2``, ``BUFx2`` and ``XOR2x1``), with the set repeated
until the spares reach 2.2% of the level's cell area. Where the 25 um reach
alone asks for more than that, as at the top with its long channels, each
cluster holds one flop and a smaller set (``NAND2x1``, ``NOR2x1``,
``INVx2``, ``AO21x1``, ``OA21x2`` and ``BUFx2``). All spares are LVT. Every
gate input and flop data input is tied low through the cluster's own
``TIELOx1``, and signals route from M2, so no M1 wire joins a spare input.
The spare flops take the clock and ``scan_en`` and are stitched into the
chains with the other flops. Spare gates and tie cells are marked
do-not-touch once their supplies are connected, and the flops stay free for
the clock tree builder.

The stage then samples every fourth row every 2 um and stops if a sample
lies more than 25 um from the nearest cluster. At the top, one further
cluster stands at the centre of the register block's flops, so that a spare
``core_clk`` flop is beside the status register for the respin.

The top has no row level with its lanes except the repeater windows, so
a tile centre at that height first moves, at the same x, to the middle of
the nearest row outside the band. The move off a macro and the drop of
redundant sites then follow as above. A cluster left in the band would be legalized in
parts above and below it, 170 um apart. The repeater windows' rows are
placeable once their blockages make way for fillers (section 12.4), and
they lie about 115 um from the rows beside the band, so each window holds
a cluster of its own. It stands in the window's top row, centred, fixed
on its sites two apart, and the window's blockage is rebuilt around it.
It holds no flop, since no register lies within 40 um of a window
(``SPARE_FLOP_REACH``). The clock
trunk window lies just below the channel's band window and is within
reach of that cluster. The sixth pass's top, without them, had its worst
point 118.2 um from a cluster, at (2.2, 213.9) um in the west strip's
window.

8. Timing in the flow
=====================

Every stage loads the slow corner (SS, 0.63 V, 100 C) and the fast corner
(FF, 0.77 V, 25 C) of all three threshold voltages. The SRAMs have a
typical view only, which is loaded at both corners and derated by 10% in the
SDC. The SDC also sets the 5% derates and the port budgets by
``at_mean_arrival``. The flow reads it with ``SCAN_ENABLE_FREE`` set, so
``scan_en`` has an input delay and a 10 ns bound instead of a constant, and
its fanout gets a buffer tree. Clocks are ideal through placement.

Every port gets a buffer before global placement. Global placement is
timing-driven. After it, ``repair_design`` fixes slew and capacitance with
10% margin, and ``repair_timing`` repairs setup with 10 ps of margin up to
70% utilization. After legalization ``repair_timing`` runs once more on the
legal positions, and the cells it changed are legalized again. Hold is
repaired after the clock tree, once arrivals are known.

CI places the lane without timing, in a build folder of its own. The
checks of section 10 do not depend on it, and the run then took 7.5
minutes at 8 threads on a busy machine (synthesis 224 s, floorplan 112 s,
global placement 115 s), against about 17 minutes with timing-driven
placement.

An abstract is written from the placed partition in one session per corner,
with ``TIMING_MODEL_VIEW`` set, so the SDC leaves out the input drivers and
no arc of the view carries the clock port's driver. Figures that rest on an
SRAM's typical view or on an abstract are estimates.

The clock tree stage is not written yet. It is to follow the plan's budget
of 300 ps of insertion inside a partition, with clock wires estimated on M5
and the SRAM clock pins hung on the register tree.

9. Results
==========

The following table gives each level after detailed placement, at the slow
corner with ideal clocks. The partitions' figures come from the runs on
outlines of exact aspect (run record "Outlines of exact aspect"), the
top's from its run on their abstracts. Cell counts include spares, port buffers and
repair buffers, but not taps. Hold is at the fast corner, before the clock
tree. The top's figures rest on the partitions' abstracts and are
estimates, and every figure that depends on an SRAM rests on its typical
view.

==========================  ================  ================  ================
Figure                      Lane              Packer            Top (own cells)
==========================  ================  ================  ================
Cells                       59,401            32,582            7,704
Cell area                   7,777 um2         4,967 um2         1,115 um2
Utilization                 49.7%             47.5%             68.8%
SLVT share                  11.5%             16.0%             5.1%
Spare area share            2.32%             2.29%             6.40%
Spare clusters, farthest    27, 24.7 um       17, 23.1 um       79, 25.2 um
Setup WNS                   -8.2 ps           -37.0 ps          +10.2 ps
Setup TNS                   -26 ps            -361 ps           0 ps
Hold WNS (ideal clocks)     -7.8 ps           -4.3 ps           -2.4 ps
Global route overflow       0                 0                 0
==========================  ================  ================  ================

Every level meets the placement target of -47 ps. The partitions' placed
utilization is below their routed targets of 52% and 48% by the growth
that the clock tree and hold repair are expected to add. The top's
utilization counts the partitions as macros.

The following table gives the run time and peak memory of each stage, at 8
threads for the lane and the top and 4 for the packer, on a machine shared
with other runs.

======================  ======================  ======================  ======================
Stage                   Lane                    Packer                  Top
======================  ======================  ======================  ======================
Synthesis               245 s, 0.6 GB           94 s, 0.5 GB            12 s, 0.4 GB
Floorplan               115 s, 1.7 GB           67 s, 1.4 GB            209 s, 2.6 GB
Global placement        670 s, 1.4 GB           342 s, 1.1 GB           130 s, 1.0 GB
Repair                  573 s, 1.1 GB           256 s, 1.1 GB           24 s, 0.8 GB
Detailed placement      490 s, 2.0 GB           124 s, 1.6 GB           219 s, 3.0 GB
Abstract, per corner    18 s, 0.8 GB            16 s, 0.6 GB            (none)
======================  ======================  ======================  ======================

The worst paths are these. In the lane they run inside the digit emitter,
from ``u_emitter.lower_valid_reg`` to the ``u_emitter.lower_bcd``
registers, through 27 gates of the binary to decimal conversion. In the
packer they end at output ports (``str_data``, ``head_tag``), where each
output register also drives logic inside the packer and sits beside it
rather than at its pin, so the 125 ps that the port budget leaves do not
cover the wire. At the top the worst runs from ``col_type[1]`` through the
distributor's tag reservation, with 7 ps to spare.

10. Checks
==========

The flow stops on each of the following faults, whatever target runs it.
CI runs ``make ci-place``, the lane through global placement, which passes
every check below.

=================================  ===================  =============================================
Fault                              Stage                Check
=================================  ===================  =============================================
SDC object that matches nothing    every stage          any STA warning while the SDC is read
Unconstrained endpoint             global placement,    ``check_setup`` on unconstrained endpoints,
                                   detailed placement   unclocked registers, loops and generated clocks
Illegal macro placement            floorplan, global    macro not fixed, outside the core, overlapping
                                   and detailed         another, or with a signal pin off its layer's
                                   placement            tracks
Unconnected supply pin             floorplan, global    a supply pin of any instance not on ``VDD`` or
                                   and detailed         ``VSS``, and ``check_power_grid`` on both nets
                                   placement            once cells stand on rows
=================================  ===================  =============================================

Each check was seen to fail once on a broken copy of the lane, kept under
``build/flow/broken/``. The following table gives the fault planted and the
line that stopped the run.

=====================  ===========================================  ============================================
Copy                   Fault                                        Stop line
=====================  ===========================================  ============================================
``sdc_unmatched``      a false path to a pin that does not exist    ``[WARNING STA-0363] pin
                                                                    'u_core.no_such_register/D' not found.``
``sdc_unconstrained``  no output delay on the ``res_`` ports        ``There are 83 unconstrained endpoints.``
``macro_offgrid``      the east SRAM 0.024 um off the M4 pitch      ``u_core.u_table.u_table2.u_macro pin
                                                                    rd_out[0] is off the M4 tracks``
``supply_open``        the ``VSS`` rule limited to ``u_core``       ``53923 unconnected supply pins``
                       cells
=====================  ===========================================  ============================================

The unconstrained endpoints can only be checked after stitching, since the
scan inputs have no driver before it.

11. Limits of these runs
========================

The following were not run or are known to be incomplete.

* Clocks are ideal, so hold, clock skew and insertion delay are not
  judged yet, and the abstracts carry the partitions' ideal-clock arcs.
* The kit's RVT fast-corner library of simple gates is a later release than
  its slow one, and OpenSTA finds no matching arc for the RVT XOR2, XNOR2
  and half adder cells (STA-1111). Fast-corner timing through those cells is
  incomplete in the flow until sign-off reads its own corners.
* Congestion was estimated by a global route of each placed database
  outside the flow. No detailed route, DRC or IR analysis has been run.
* The failure of ``check_placement`` on an illegal placement was not tried
  on a broken copy.


12. Clock tree and routing
==========================

12.1 Stages
-----------

Every level goes on from ``3_3_place`` through the following stages of
the same pattern, one OpenROAD session each. The following table lists them.

=====================  ======================  ================================================
Target                 Result                  Work
=====================  ======================  ================================================
``cts-LEVEL``          ``4_cts.odb``           clock gate copies, clock tree, SRAM clock pins on
                                               register leaves, partition clock balance, SDC
                                               read again, setup and hold repair
``groute-LEVEL``       ``5_1_grt.odb``         global route, repair on routed wires with
                                               incremental routes, antenna check, guides
``route-LEVEL``        ``5_2_route.odb``       detailed route, then filler and decap cells,
                                               timing on extracted wires
(no target)            ``5_3_eco.odb``         repair on the routed database (section 12.3)
(no target)            ``5_4_vt.odb``          threshold voltage swap on the final wires
``final-LEVEL``        ``6_final.gds``         ``6_final.odb``, ``.v``, ``.def``, ``.sdc`` and
                                               ``.spef``, extracted timing, GDS stream-out
``abstract-LEVEL``     abstract LEF, Liberty   one session a corner on the routed partition
(file target)          routed picture          ``runs/LEVEL_route.png``
=====================  ======================  ================================================

Each stage writes a metrics line with setup and hold at both corners, the
worst paths, and a clock report with the insertion delay and skew under
``build/LEVEL/reports/``. Make rebuilds a database whenever a script of an
earlier stage is newer than it. ``make handoff`` writes the hand-off views
of every level and revision (Marshal-CVT integration notes, section 9),
and ``make signoff`` builds everything and runs the sign-off command and
the project's checks on both revisions. The runs and checks are items of
a make graph (``flow/signoff.mk``): each writes its log and a one-word
result (pass, open or fail) under ``build/signoff/``, and starts once its
own databases exist, so that with ``make -j4 signoff`` the partitions'
runs and revision A1's lane go on beside the packer's and the top's
builds. ``flow/signoff.sh`` then tallies the results and counts a missing
one as failed (on an empty folder it reports 25 items failed and exits
1). The longest chain is the packer, the top, the A1 top and its sign-off
run.

12.2 Clock tree
---------------

Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``) and
routed on M4 to M6. The platform's default estimate is the resistance of
the lower layers, about 2.7 times that of M5. The tree is built of
``BUFx12_ASAP7_75t_SL`` alone, with sink clustering, and the clock gates
of the RTL's ``clock_gate`` instances are part of it. The spare flops are
already on the clock and get leaves like any other flop.

The tree builder would give the SRAMs a macro tree of their own. Their
clock pins are therefore disconnected before the tree is built, and each
is then connected to the register leaf net whose driver is nearest to it.
The search walks down from the SRAM's own clock net through buffers and
inverters only, so an SRAM never ends up behind a clock gate.

At the top, every clock gate is an ``ICGx4`` and drives its registers with
no buffer between. A gate that drives more than 16 registers is copied
(``CLOCK_GATE_FANOUT``), and each copy drives one group of at most 16
registers from the group's centre. The groups come from halving the
registers' box along its longer side, so a smaller group also spans less
wire. At 24, one copy in the sixth pass drove 21 ``in_data`` registers of
lane 3, and 18 of their clock pins missed the clock slew limit at TT, the
corner at which sign-off checks it (62.6 ps against 60 ps). The gated nets are not given to the tree builder, so
each gate stands at the leaf level of its group and its clock pin is
reached at nearly the arrival of its registers. A gate of 280 registers
above a tree of its own lost 191 ps of that tree's delay from its enable
check in the top's third pass.

The top's registers stand in the distributor strip above the lanes and in
the south-west corner below them, with no row in the lanes' band. The
core clock is distributed from the floorplan by a trunk that both regions
share. The script finds the band, the channel under the port and the
window's rows by query. The trunk's cells are the following:

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Instance
     - Cell
     - Place
   * - ``core_clk_trunk_port``
     - ``BUFx12``
     - 4 um below the ``core_clk`` pin on the north edge
   * - ``core_clk_trunk_north``, ``core_clk_trunk_south``
     - ``BUFx12``
     - side by side in the middle row of a window of four rows at the
       middle of the band, in the channel under the port
   * - ``core_clk_north_root``
     - ``BUFx16f``
     - 2 um above the band, at the channel
   * - ``core_clk_south_root``
     - ``BUFx16f``
     - 4 um below the band, at the channel, in the rows between the band
       and the packer

The trunk from the port buffer runs 137 um down the channel to the two
repeaters, and each repeater drives its region's root over about 115 um.
No trunk net runs the length of the band, because the tree builder's wire
repair splits such a net wherever it likes. With one repeater for both
roots it split the branch at the northern root, and the southern branch
ran the whole band back down (a southern mean of 640 ps against 397 ps).
The trunk nets are kept from the tree builder (``set_dont_touch``), and
the trunk's cells are legalized once and then fixed. The window's rows
hold the repeaters alone. A hard blockage covers the rest of the window,
so the channel stays a routing channel. The region roots are of a size
outside the tree builder's buffer list, because the builder skips a named
net whose driver is one of its own buffers (CTS-0105). With a listed size,
every earlier top had no tree under its roots, and the northern region was
matched to the southern one by delay stages alone.

The two regions share the port buffer, the trunk wire and the window, about
125 ps at SS, and differ from the repeaters down. With 5% OCV the unshared
part, about 350 ps on each side, costs up to 35 ps of setup between the
regions and between the top and the packer. The lanes share only the port
buffer with the top's registers, so their unshared part is about 440 ps a
side and costs about 45 ps.

At the top, spare flops stand only in clusters within 40 um of a register
(``SPARE_FLOP_REACH``), and the other clusters hold gates alone. The flops
of the clusters beside the packer, far from every register, arrived 210 ps
after the southern mean and set the latest arrival of the tree, to which
step 2 below then raised every other group.

The tree builder works on the two region roots and the AHB-Lite clock by
name (``-clk_nets``). Three steps then balance the tree at the slow
corner:

1. Buffers go ahead of the earlier region root, past its repeater, until
   the mean arrivals of the two regions agree within 12 ps.
2. Every group of registers whose earliest register lies more than 50 ps
   before the latest register of the top, spare flops aside, gets delay
   buffers of about
   19 ps each, in at most three passes. A gated group gets them ahead of
   its clock gate, so that the gate's enable check keeps its time, and a
   free leaf ahead of its registers.
3. The partitions' clock pins, taken off before the tree is built, hang on
   the trunk (the lanes, whose pins face the distributor strip) or on the
   southern repeater's output (the packer), each pin behind a buffer of
   its own beside it and each partition behind one more buffer, beside the
   port buffer or the southern root. Each partition is balanced on its
   own, since the outer lanes' pins lie three times as far from the trunk
   as the inner ones'. Buffers are added ahead of an early partition until
   the mean arrival of its registers and that of the top's registers agree
   within 12 ps. Late lanes alone get a buffer between the port buffer and
   the repeaters, which delays the top's registers and the packer alike. A
   late packer gets one buffer ahead of each region's root, which delays
   the top's registers alone. A partition's registers lie its own
   insertion delay behind the pin, the midpoint of the timing view's
   shortest and longest clock tree path moved by the partition's offset
   of its mean arrival (below).

At the top, a group of a leaf's registers whose centre lies more than
40 um from the leaf's driver is taken onto the net ahead of that driver,
when the driver is a buffer, and fed from there through buffers of its own
at most 100 um apart (``LEAF_REACH``). A group within 100 um of that net
keeps its number of stages, and a farther one gets one stage more, which
the leaf balance of step 2 below takes into account. The trunk and the
region roots drive no register, so no move reaches them. The tree builder
had hung the register block's lane taps, which
stand in the rows between the lanes and the packer, on one repeater 80 to
145 um away, and their clock slew reached 163 ps at TT.

A partition has neither regions nor partitions to balance, and two other
steps follow its tree (``LEAF_BALANCE``, ``SKEW_LAUNCH``):

1. Every group of registers whose earliest register lies more than a
   window (25 ps in the lane, 15 ps in the packer) before a target gets
   delay buffers of about 20 ps each, as in step 2 above. With 25 ps the
   packer's ``str_data`` pin registers were left 34 ps before its mean
   and missed setup from ``str_ready`` by 1.6 ps at sign-off; with 15 ps
   the routed packer meets setup (``runs/ninth_pass.rst``, section 1). The tree builder matches the clock gates' inputs to the register
   tree, but not the trees behind the gates, so the lane's gated registers
   came 50 to 65 ps before its free ones. The lane's target is its latest
   register. The packer's is the mean arrival, because its port registers
   must stay near the mean from which its port budgets count.
2. A register whose outputs miss setup by more than 10 ps, and whose input
   keeps 30 ps after the move, is taken from its leaf onto the net ahead of
   the leaf buffer, in up to two rounds. The leaf's driver must be a
   buffer, so a gated register never leaves its gate's tree. A port
   register keeps its leaf: a register in the fan-out of an input or the
   fan-in of an output, the scan and test ports aside, since the scan
   enable and test mode are held in each mode. In the lane this moves the
   emitter's ``lower_valid_reg``, which launches the BCD update and had
   364 ps to spare at its input. Where the moved clock pin would see more
   than 50 ps of slew at SS on placement wires, the register is hung one
   level further up behind a clock buffer of its own beside it, which
   gives it the same number of stages as the move and a short wire. The
   fifth pass hung ``u_reader.queue_entry0[6]_reg`` of the packer on a
   net of the tree's fourth level, 77.2 ps at SS on placement wires and
   78.6 ps at TT routed, against the limit of 60 ps at TT. The scan chains
   neither start nor end on a moved register (section 6): the fifth
   pass's reorder made the moved ``u_reader.capture[23]_reg`` the last
   flop before ``scan_out[2]``, a port register 60.1 ps before the mean
   against 47.15 ps. Since the eighth pass only the lane takes this step:
   in the packer it clocked the compactor's fill count registers 100 ps
   before its latest sinks, the flat skew over every level missed its
   100 ps, and on the same placed packer the stage without it met setup
   better (-2.4 ps against -9.2 ps, ``runs/eighth_pass.rst``, section 1).

The steps run in this order: the tree, distant leaf groups, the SDC read
again with propagated clocks, the balance of regions, leaves and
partitions or the partition's leaf balance, the early launch registers,
and the repairs. Each partition's slow view session also writes the
shortest, mean and longest clock arrival of its registers
(``abstract/LEVEL_clock.txt``). The top adds the mean's offset from the
midpoint to the midpoint of the view's clock tree paths, since registers
clocked early for setup pull the midpoint below the mean.

Once the tree is built the SDC is read again with ``clock_tree_built`` set,
so clocks are propagated and port delays count from the register nearest
the mean arrival. ``repair_design``, setup repair with 10 ps of margin and
hold repair with a margin of ``HOLD_MARGIN`` (8 ps) then run at both
corners together, and the repair is legalized. Flat timing at the top
reads hold inside a block 4 to 6 ps worse than the block alone, which the
margin covers. Cells are not mirrored after that legalization: on the
same placed packer at the same thread count, ``optimize_mirroring``
mirrored 14,116 cells in one run and 14,117 in another, and each of three
runs gave a different database. Without it, two runs of the packer's tree
stage at 8 threads gave the same database byte for byte. Detailed
placement (``3_3_place``) still mirrors once; its databases of the lane
and the packer were the same byte for byte in the tenth pass and in the
eleventh pass's clean run.

12.3 Routing
------------

Signals route on M2 to M6 in the partitions and M2 to M7 at the top, and
the clock on M4 to M6. The tree builder gives the upper nets of each tree
a non-default rule, and the routers keep to it. The global router keeps
back 50% of M2, 30% of M3 and 25% of M4 to M6 (``ROUTE_ADJUSTMENT``). M2
keeps the most because it carries the pin access over the M1 cell pins.
Every level routes globally with FastRoute. On the second pass's
floorplan FastRoute overflowed the top by 37,041 (``runs/top_route.rst``),
and the top routed with CUGR until the fourth pass, whose floorplan and
abstracts FastRoute routes with no overflow (``GLOBAL_ROUTER``). At the
top the worst 10% of nets by slack are routed first and put on the layers
of least resistance (``-resistance_aware``, ``CRITICAL_NETS``). Without
that, a table data wire of 232 um ran up the west strip on M3 and took
380 ps. After the first global route, ``repair_design`` and setup and hold
repair run on the routed wires, and each repair is legalized and its nets
routed again incrementally. Setup is repaired to a margin of 5 ps, 30 ps
at the top (``GRT_SETUP_MARGIN``): flat timing through the partitions'
netlists reads some paths into a lane 20 to 27 ps worse than the top on
the lanes' views (the table data path from ``tbl_data[24]_reg`` to
``u_lane3``: +19.7 ps in the flow, -7.8 ps flat at SS, in the eleventh
pass's clean run). At the top, the band repeater step then runs
once more for the nets that the repairs made across the band (section
3.5).

Every level repairs its routed database (``ECO``, stage ``5_3_eco``). Its
extracted wires are read for both corners and ``repair_design`` runs. Each
cell on a path within 5 ps of a setup miss at SS (``ECO_SETUP_MARGIN``, 12 ps
in the packer, whose ``str_`` outputs met by 5.0 ps in the flow and missed
by 1.2 ps at sign-off, and 30 ps at the top, for the difference to flat
timing given above)
then takes its SLVT twin (``vt_swap.tcl``), which has the same outline,
pins and metal, in up to four rounds; a swap that brings the hold slack
through the cell's outputs below the hold margin, and below what it was,
is taken back. Hold repair follows, the new and resized cells are
legalized with every other cell locked, and every signal net is routed
again on its kept guides. The stage then ends as the route stage does:
fillers go back, any violation fails it, and the database is written
before extraction. It is part of revision A0's build only (section 13.2).
On the fifth pass's routed lane the swap of 58
cells took setup at SS from -10.2 to +1.9 ps, with hold unchanged. The
top skips ``repair_design`` (``ECO_ELECTRICAL``), and routes the touched
nets resistance-aware. The lane skips it too, since on the sixth pass's
routed lane, with no miss at the limits, it split a net of 32 loads behind
a ``BUFx2`` and cost 22 ps of setup. The top's electrical repair put weak repeaters on the
table data wires across the west strip, where no row stands, and the
routed top fell from -40.9 to -353.8 ps of setup. Setup repair by
``repair_timing`` on the routed top stopped the tool (signal 11), which
the swap, done through ``replace_cell`` alone, does not use. Since the
eighth pass, each buffer that ``repair_design`` adds in the stage with more
than 4 loads takes the ``BUFx12f`` of its threshold voltage: on the eighth
pass's routed packer the repair put 32 loads of the ``str_ready`` fan-out
behind a ``BUFx2`` (176.9 ps of slew), and the stage ended at -59.1 ps of
setup against -28.2 ps before it; with the two new buffers sized it ended
at -13.3 ps (``runs/eighth_pass.rst``, section 2).

The swap runs again in a stage of its own on the final extracted wires
(``5_4_vt``, ``vt_final.tcl``), at every level, since it changes no wire.
The lane's ECO stage met setup by 6.7 ps after its swap, on estimated wires
for its new buffers, and missed by 24.9 ps once they were routed: the
electrical repair had split a net of 32 loads behind a ``BUFx2``.

A level that sets ``VT_HOLD_MARGIN`` also repairs hold in that stage. Each
SLVT cell on a path under the margin at FF takes its LVT twin, and a swap
that brings the setup slack through the cell below the setup margin, and
below what it was, is taken back. The ECO stage's hold buffers are timed
on estimated wires, and every wire is routed again after them, so their
margin does not last: the packer's repair to 14 ps (``ECO_HOLD_MARGIN``)
ended at +2.8 ps at a reorder SRAM data input whose path held five SLVT
cells. The packer sets the margin to 8 ps, and its five swapped cells
took its hold at FF to +5.0 ps, and flat hold at FF to +5.1 ps
(``runs/thirteenth_pass.rst``, section 3).

At the top the ECO stage first clocks later the registers whose input misses
setup by more than 20 ps (``ECO_LATE_CAPTURE``), with delay stages of about
20 ps ahead of the clock pin, as long as 30 ps stay at their outputs and
the register stays within 40 ps after the mean arrival from which the port
budgets count, inside the port skew limit of 47 ps. The sixth pass's routed
top missed setup only from ``col_type[1]`` into three ``reserve_tag``
registers, by up to 96 ps, on an input cone of 527 ps of logic against the
535 ps left inside the top. The distributor now forms the four possible
sums from flops (Marshal-CVT top, section 3.1), a change after the freeze.

The stage then sets each partition's chain of delay stages
again on the extracted wires (``partition_balance.tcl``,
``ECO_PARTITION_BALANCE``). Routed, the top's own tree came out 79 ps
faster than at the tree stage, and the partitions' delay stages did not,
so the fifth pass's inner lanes ended about 60 ps after the top's
registers and the packer 25 ps before them. A partition whose mean
arrival lies more than half a stage after the top's mean loses stages at
the source end of its chain, down to one, and an early one gets stages
ahead of its chain, in the number that the gap and the measured stage
delay give.

The kit's technology LEF has no antenna rules and its libraries have no
diode, so antenna repair has nothing to do. ``check_antennas`` runs after
global and detailed routing and must report nothing.

The detailed router runs up to 64 iterations. Filler and decap cells of
all three threshold voltages go into the rows after it, since they carry
only the rails on M1 and no signal uses M1. With them in the rows before
the router, its first pass on the packer took 31 minutes at 4 threads. If
any violation is left, the stage fails and writes its database as
``5_2_route_failed.odb``, so make never takes it for a finished stage.
Otherwise its database is written before extraction, because extraction
drops the router's patches. Timing is then taken on wires extracted with
the kit's rules, read into both corners.

12.4 Final views
----------------

The final stage gives each port's net the port's name. A port buffer added
in the database leaves the port on a new net and the port's name on the
net behind the buffer, and the netlist would then tie the buffer's output
to the port. A net that bears a cell's name gets the suffix ``_net``,
because ``insert_buffer`` names a delay stage's buffer and net alike and a
netlist reader keeps cells and nets in one namespace. The stage then
writes the database, the netlist (without taps and
fillers), the DEF, the SDC as read and the SPEF. ``flow/common/gds.py``
streams the DEF out with KLayout, with the platform's layer map and the
kit's cell GDS merged in. It gives KLayout the LEF files by their full
paths, because the technology file counts its LEF paths from the DEF's
folder and a DEF read from elsewhere would lose its vias. At the top, each
partition's own GDS fills the outline of its abstract. The SRAMs have an
abstract only, so their cells stay empty in the GDS.

12.5 Results
------------

The following table gives each partition's routed figures, with setup at
the slow corner and hold at the worst corner on extracted wires. Insertion
delay and skew are those of ``core_clk`` to every flop and SRAM clock pin,
each pin's latency taken midway between its early and late arrival. The
run record ``runs/partition_route.rst`` gives every stage.

==========================  ==================  ==================
Figure                      Lane                Packer
==========================  ==================  ==================
Cells                       62,762              40,382
Utilization                 51.3%               51.8%
Setup WNS                   -45.9 ps            -43.4 ps
Setup TNS                   -1,371 ps           -1,574 ps
Hold WNS                    -3.9 ps             +2.4 ps
Insertion at SS, max        272.3 ps            314.7 ps
Skew at SS                  48.7 ps             60.5 ps
Insertion at FF, max        178.3 ps            200.4 ps
Routing violations          0                   0
Detailed route              50 min, 8 threads   114 min, 6 threads
==========================  ==================  ==================

12.6 Limits of these runs
-------------------------

* The packer's insertion delay is 15 ps over the partition's 300 ps, for
  its 104 clock gates. Clock gate copies are used at the top only so far.
* Setup misses by about 45 ps in both partitions, and the repairs after
  routing that would take the last misses are not part of the flow yet
  (``runs/partition_route.rst``, section 7).
* The top's global route overflows on the nets that cross the row of
  lanes, so the top has no detailed route or GDS yet, and its clock tree
  is over the 600 ps insertion limit (``runs/top_route.rst``).
* The flow's extraction and timing are estimates beside sign-off's. Every
  figure that includes an SRAM arc rests on its typical view.

13. Revision A1
===============

13.1 Patch
----------

Revision A1 is made on each changed level's routed A0 database from spare
cells alone. The patch is derived from the A1 sources (``make a1-rtl``) in
one of two ways, and is written as a small netlist in the masters of the
A0 spare gates together with a map from its ports to A0 nets.

* A level that keeps the changed module through synthesis (the lane's
  ``round_increment``) has that module synthesized again. The module's
  ports stand for the nets that its instance reaches in the A0 netlist.
* A flat level (the top) is matched register by register.
  ``flow/eco/match_cones.py`` joins the A0 routed netlist and the A1
  netlist on their registers, ports and partition pins, and Yosys's
  functional reduction (``freduce``) then finds every A1 signal that an A0
  net already carries, in either polarity. A register whose next state
  differs, or that A0 lacks, takes the A1 logic in front of it up to such
  signals. A changed register is also tried as its A0 next state corrected
  by the two difference terms, and the smaller result is kept.

ABC maps the patch onto a genlib written from the Liberty of the spare
masters. Because no spare is an AND2 or an OR2, the genlib also offers a
spare with one input tied to another where that gives a new function
(OR2 from ``AO21x1``, AND2 from ``OA21x2``). ABC stops on Liberty views
that dont_use has cut down to a few cells, which is why a genlib is used.

The top's patch is written in spare cells instead
(``eco/a1_top_spares.v``), since the derived one took 12 gates and the
flop against the budget of 10 gates. Its ports are tied to A0 nets by
function (``eco/a1_top_spares.ports``): the A0 net that the matching
finds equal to an A1 register pin's net, to an AND of register outputs,
or on an A0 pin. It takes 10 gates and the flop, as the following table
shows.

=====================================  =====================================  =====
Part                                   Cells                                  Gates
=====================================  =====================================  =====
STATUS write with bit 4 set            AND2, NAND2, OR2, NOR2                 4
flag next state                        NOR2, AO21, NOR2, INV, NOR2            5
STATUS bit 4 onto the read data        AO21                                   1
=====================================  =====================================  =====

The set term is the OR of the ``D`` nets of ``u_registers.fallback_step``,
which already hold the core reset and the count of this cycle's
fallbacks. The spare flop holds the flag inverted, so that its ``QN`` is
the flag and the reset flop's ``QN`` serves as the reset term. AND2 and
OR2 are ``OA21`` and ``AO21`` spares with two inputs joined, except the
OR of the first two fallback steps, a NOR2 and an INV: every ``AO21``
spare near the step registers runs its tie on through the via of ``A1``
or ``A2``, so that an ``AO21`` with ``A1`` on ``A2``'s net was taken 59 um
from its inputs and the flop missed setup at SS by 79.8 ps
(``runs/ninth_pass.rst``, section 6).

13.2 ECO
--------

``flow/eco/a1.tcl`` places each patch gate on the free spare of its master
nearest to the pins it joins, a flop on a spare ``SDFHx1``, which keeps its
clock leaf, its scan chain and the net of its ``QN``. A gate that drives
the patch's flop is placed midway between its inputs and the flop. A
patch input is tapped at the copy of its A0 net behind non-inverting
buffers whose nearest pin lies more than 20 um closer to the patched
instance than the net's own (FLW-0166): the top's core reset was matched
to its synchronizer's output 310 um away, and is tapped 14.8 um away. An output either
takes over an A0 net from its driver inside the patched instance, whose
A0 cell is then left without loads, or moves an A0 register's ``D`` pin.
The script stops if any cell's master, place, orientation or status
differs from A0, or if the patch takes more spares than the level's budget
(25 gates for the lane, 10 gates and one flop for the top).

Each touched net keeps what it can of its A0 wiring. Its routing elements
are read from the A0 DEF, and every element that no kept pin lands on is
taken out wherever the kept pins stay joined without it. Two elements
count as joined where an end of one's centre line lies on the other's,
as the extraction joins them, and not merely where their shapes touch. This strips the
branches to the pins that the net lost and leaves the rest as it was. A
net that keeps fewer than two joined pins loses all its wiring. Where a
pin leaves a net whose V1 via reached past the pin, that via is kept with
the elements up to its first segment, on the pin's new net, or on a net of
its own (``*_a1_open``) where the pin is left unconnected. Where one A0
segment joined the kept vias of two pins that go to different nets, it
goes, and each via stays alone on its pin's net (FLW-0164). A via left so
without an M2 segment gets an M2 patch of 23 nm, as the router draws its
own, since the via's M2 enclosure alone (28 by 18 nm) is under the
minimum area of M2 (37 by 18 nm, technology LEF). The patch lies towards
the segment that went, on its now free track, unless the segment's other
end is the kept via of another pin: two patches towards each other then
end 26 nm apart on a 72 nm segment, inside the end-of-line keep-out of M2
(31 nm), so each lies away from the other (FLW-0167). The tenth pass's
A1 top drew them towards each other and failed sign-off's routing check
on 3 such markers (runs/tenth_pass.rst, section 2). The patches are
listed by net in ``6_eco_patches.txt``. The plan of
each net (kept elements and pins still to join) goes to
``6_eco_plan.txt``.

A spare's input that takes a signal loses its tie. Where the A0 tie
wiring runs on through that input's V1 via to other spare pins, the via
can neither stay (it would join the tie to the signal) nor go (its M1
enclosure reaches past the pin, so M1 would change), and the tie's wiring
left beside the pin crowds the new route. The script then lists the
spare in ``6_eco_avoid.txt`` and stops, and make runs it again without
the listed spares, up to six runs. On the eighth pass's top, the first
run took three such spares (``spare_27_1``, ``spare_31_3``,
``spare_40_3``) and the fourth run none, with the ninth spare 63 um from
its pins against 55 um before (runs/ninth_pass.rst, section 3).

``flow/eco/eco_route.tcl`` then routes the pins still to join in a scratch
session. A net with kept wiring is joined to it at its kept pin nearest
the new pins. Every other net is held: its pins are left unconnected and
its shapes within 5 um of the routed nets become special wires, as does
the kept wiring. The full router on the lane, with every other wire in
place, took 22 GB and had not finished after 35 minutes. Held, the lane's
four nets route in 70 to 90 s at 2.7 GB. On the top, whose spares lie up
to 57 um from the pins they join, a round took 16 minutes at 4.3 GB.
The scripts run at 2 threads on the lane and 4 on the top, pinned in
``flow/eco/eco.mk``, since the router's result depends on the count.

A new V1 via must lie inside its pin on M1 (section 13.3). The router's
via-in-pin setting still left two vias 4 and 11 nm past their pins, so
each new via is checked after the route, and one found outside its pin is
blocked on V1 for another round. The router checks spacing against the
held special wires but not the corner rule of M2 and M3, which left three
corner spacing errors in the first A1. ``flow/eco/a1_final.tcl``
therefore rebuilds the touched nets' wires (kept elements and new
routes) and runs the router's rule check over the window with every net
as it is. A marker that touches a new route, a short between two nets
anywhere in the window, or a marker between two nets that the router
leaves after 24 iterations, is blocked on its layer and the
window is routed again, for up to ten rounds. A router marker on a site
that an earlier round blocked is not blocked again, since the block does
not exist in the finished wiring and the rule check judges that site:
on the eighth pass's top, blocking such markers drew new ones beside the
blocks, 3, 4, 15 and 37 violations in four rounds. A marker between a
new route and a held signal net, or a touched net that keeps its A0
wiring with nothing to join (a spare's tie), puts that net on a list
(``6_eco_reroute.txt``), and the
next round routes it again with the touched nets as an ordinary net, so
that the router sees the corner rule between the two. Such a net loses
its wiring from V1 up except the elements whose M1 enclosure reaches past
one of its pins, which it keeps as M1 stays as in A0, and the router joins
every one of its pins again. A net that the list holds already, a clock
or supply net and a net with a port are blocked as before. On the seventh
pass's top, blocking alone moved the marker between
``u_registers.read_select[4]`` and a held net by a few nm in each of four
rounds. The router also reports spacing
between a net's new route and the wiring that the same net keeps, since
the kept wiring stands on a net of its own in the scratch session. Such
violations are not blocked either, and the rule check of the joined
wiring judges them. A marker that touches a patch of
``6_eco_patches.txt`` and no new route stops the stage with an error,
since no round of the window route moves a patch; the check was seen to
stop so on the tenth pass's A1 top, on the marker between
``u_registers/a1_kept`` and ``u_registers/a1_stepped`` (runs/eleventh_pass.rst).
The script then writes
the final views as the A0 flow does. The fillers stay in their A0 places.

13.3 Comparison through M1
--------------------------

``flow/eco/m1_compare.py`` (``make check-m1-LEVEL``) XORs every layer of the
two revisions' GDS up to and including M1, each datatype on its own, and
compares their labels. ``make test-m1-compare`` makes a small layout from
the kit's cells and must see an equal copy and a copy with a moved M2 wire
pass, and a copy with one M1 shape moved and a missing file fail. Given a
routed GDS, it also moves one M1 shape of it.

A V1 via draws its bottom enclosure on M1, 18 by 22 nm, which lies inside
a cell pin only where the via is at least 11 nm from the pin's end and on
its vertical part. The A0 router places many vias at pin ends and on the
horizontal arms of output pins. M1 therefore stays as in A0 only where
every such A0 via is kept and every new one lies inside its pin, which
is what section 13.2 does.

The results on the lane are in ``runs/a1_lane_eco.rst``.
