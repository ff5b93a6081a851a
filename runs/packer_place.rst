.. ---------------------------------------------------------------------------
.. packer_place.rst : packer placement on the current RTL
.. ---------------------------------------------------------------------------

=================================
Run record: packer placement
=================================

The packer was placed several times on successive RTL. The last run used the
flow as committed, 4 threads, and the latest RTL. Its core is
231.12 x 77.76 um (die 235.44 x 82.08 um) at 3:1.

The following table gives the stages of the last run.

===================  ========  ============  ===========  ==========  ==========  ==========  ===========
Stage                Cells     Cell area     Utilization  SLVT        WNS (ps)    TNS (ps)    Time (s)
===================  ========  ============  ===========  ==========  ==========  ==========  ===========
Synthesis            29,837    4,626 um2     (none)       20.8%       (none)      (none)      94
Floorplan            29,837    4,626 um2     43.3%        20.8%       -6,156      (ideal)     67
Global placement     31,808    4,897 um2     44.8%        13.5%       -146        -9,612      342
Repair               32,354    4,946 um2     45.1%        16.2%       -42.4       -368        256
Detailed placement   32,382    4,948 um2     45.1%        16.2%       -42.3       -375        124
===================  ========  ============  ===========  ==========  ==========  ==========  ===========

The floorplan figure is before any buffering, with the unbuffered
``scan_en`` net. Spares are 2.29% of the cell area in 17 clusters of 63
cells, and no point of the rows is farther than 22.3 um from one. The four
chains hold 1,566 to 1,567 flops each. A global route of the placed packer
as a congestion estimate showed no overflow, with 25.0% of the M2 to M6
resources used.

The worst paths all end at output ports. Each output register drives its
pin through an inverter, since ``SDFH`` has ``QN`` only, and a further
load inside the packer, and the placer keeps it beside that load rather
than at the pin, so 125 ps left by the 790 ps outside budget do not cover
the wire.

::

    Startpoint: str_data[498]_reg
    Endpoint: str_data[498] (output port clocked by core_clk)
         2    1.6   33.2   69.7   69.7 ^ str_data[498]_reg/QN (SDFHx1_ASAP7_75t_L)
         1    1.3   19.0   12.6   82.3 v _27319_/Y (INVx1_ASAP7_75t_SL)
         1   18.5   22.9   25.2  107.6 v place5932/Y (BUFx6f_ASAP7_75t_SL)
         1    5.8   17.7   58.7  166.3 v output913/Y (BUFx6f_ASAP7_75t_SL)
                              -42.3   slack (VIOLATED)

``head_tag[0]`` follows at -31.4 ps for the same reason. Register to
register paths meet timing, the worst at the compactor's output window.

Before this run the string handshake and count pins stood at the west end
of the south edge, and ``str_count[4]`` failed by 72 ps over a 25 fF wire.
The handshake and count now stand in the middle of the edge. An earlier run
failed by 157 ps on ``core_rst_n``, which then reached the SRAM enables
without a pin register, and the current RTL registers it.
