.. ---------------------------------------------------------------------------
.. outline_aspect.rst : partitions placed on outlines of exact aspect
.. ---------------------------------------------------------------------------

====================================
Run record: outlines of exact aspect
====================================

The floorplan check failed the lane's and the packer's aspect, which it
judges on the die, the outline that the top places:

::

    FAIL aspect                 die 116.64 x 226.80 um, W:H 0.514, core 0.505 (target 0.500 within 2%)

The flow had sized the core to the ratio and added a margin of 2.16 um on
every side, which leaves the die 2.9% off 1:2 for the lane and 4.4% off 3:1
for the packer. The outline now keeps the die's longer side and shrinks the
shorter one, and the core inside it, to the exact ratio. The shrink also
raises the placed utilization toward its targets.

Both partitions were placed again, with 8 threads for the lane and 4 for
the packer, side by side with other runs, in a build folder of their own.
The following table gives the figures before and after.

===================  =========================  =========================
Figure               Lane before, after         Packer before, after
===================  =========================  =========================
Die (um)             116.64 x 226.80,           235.44 x 82.08,
                     113.40 x 226.80            235.44 x 78.48
Core (um)            112.32 x 222.48,           231.12 x 77.76,
                     109.08 x 222.48            231.12 x 74.16
Die W:H              0.514, 0.500               2.868, 3.000
Cells placed         60,356, 59,401             32,382, 32,582
Utilization placed   48.6%, 49.7%               45.1%, 47.5%
SLVT share           12.9%, 11.5%               16.2%, 16.0%
Spares, reach        2.38%, 2.32%; 24.7 um      2.29%, 2.29%; 23.1 um
Setup WNS at SS      -34.5 ps, -8.2 ps          -42.3 ps, -37.0 ps
Setup TNS at SS      -1,184 ps, -26 ps          -375 ps, -361 ps
Hold (ideal clocks)  -7.5 ps, -7.8 ps           -4.4 ps, -4.3 ps
===================  =========================  =========================

The lane's worst path is still in the digit emitter, and the packer's still
ends at output ports. These runs used the spare placement from before the
edge rows were sampled (run record of the top). The clock tree and global
route records were made on the earlier outlines.
