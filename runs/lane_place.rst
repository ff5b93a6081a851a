.. ---------------------------------------------------------------------------
.. lane_place.rst : lane placement on the current RTL
.. ---------------------------------------------------------------------------

=============================
Run record: lane placement
=============================

The lane was placed several times on successive RTL. The last run used the
flow as committed, 8 threads, and the latest RTL at a ``SLICE_WIDTH`` of
32. Its core is 112.32 x 222.48 um (die 116.64 x 226.80 um) at 1:2.

The following table gives the stages of the last run.

===================  ========  ============  ===========  ==========  ==========  ===========  ===========
Stage                Cells     Cell area     Utilization  SLVT        WNS (ps)    TNS (ps)     Time (s)
===================  ========  ============  ===========  ==========  ==========  ===========  ===========
Synthesis            54,585    7,254 um2     (none)       11.3%       (none)      (none)       245
Floorplan            54,585    7,254 um2     46.2%        11.3%       -5,223      (ideal)      115
Global placement     60,010    7,817 um2     48.5%        4.9%        -192        -39,562      670
Repair               60,237    7,846 um2     48.6%        9.7%        -55.8       -8,098       573
Detailed placement   60,356    7,860 um2     48.6%        12.9%       -34.5       -1,184       490
===================  ========  ============  ===========  ==========  ==========  ===========  ===========

The floorplan figure is before any buffering, with the unbuffered
``scan_en`` net. Spares are 2.38% of the cell area in 28 clusters of 63
cells, and no point of the rows is farther than 23.3 um from one. The four
chains hold 1,566 to 1,567 flops each. A global route of the placed lane
as a congestion estimate showed no overflow, with 20.9% of the M2 to M6
resources used (42.6% on M3).

Detailed placement first ended at -59.3 ps (TNS -9,154 ps). A second setup
repair on the legal positions, now part of the stage, brought it to
-34.5 ps. The worst paths all run inside the digit emitter, from
``u_emitter.lower_valid_reg`` to the ``u_emitter.lower_bcd`` registers,
through 27 gates of the binary to decimal conversion.

::

    Startpoint: u_emitter.lower_valid_reg
    Endpoint: u_emitter.lower_bcd[34]_reg
         3    2.7   42.6   76.7   76.7 v u_emitter.lower_valid_reg/QN (SDFHx1_ASAP7_75t_L)
         ...
         1    0.7   19.7   36.2  932.9 v _059399_/Y (OA211x2_ASAP7_75t_SL)
                              -34.5   slack (VIOLATED)

The previous RTL placed at -11.1 ps on the same path with one setup repair.
Hold at the fast corner reads -7.5 ps before the clock tree, on table write
data into the SRAM, which the hold repair after the tree is to fix.

An earlier run spent 12 minutes in global placement while the
``scan_en`` net was unbuffered (run record "Scan enable fanout left
unbuffered").
