.. ---------------------------------------------------------------------------
.. top_clock.rst : top clock tree by region, groups and partitions
.. ---------------------------------------------------------------------------

=========================================
Run record: top clock tree by region
=========================================

The routed top of the first pass (``top_route.rst``) missed setup by 178 ps
and hold by 173 ps, with its registers 345 ps apart. The trials below ran
the top's clock tree stage at 1 thread on the partitions' views after
their clock tree stage (``ABSTRACT_STAGE=4_cts``), on one placed top, with
scratch copies of the stage scripts. The figures are on placement
parasitics with the clock estimated on M5, at the slow corner unless
marked.

1. Cause
========

A trace of every register's clock path showed 12 to 20 buffers between
the port and a register, against about 7 that the top's size calls for.
The tree builder roots its H-tree at the centre of the sinks, which lies
over the lanes, where no row stands. Legalization moved each branch point
to the strip above the lanes or to the channel below them, so the path to
a south-west register crossed the lanes' band five times.

::

    BUFx12_ASAP7_75t_SL@270,347 -> @268,325 -> @264,95 -> @266,327 -> @261,95
      -> @268,325 -> @269,97 -> @280,4 -> @195,4 -> @85,17 -> @29,52 (sink)

The tree builder also treats the clock gates as macro sinks and balances
them apart from the free registers, so a gated register sits a gate and
two buffers (about 120 ps) later than a free one beside it.

2. Fixes
========

Each fix was kept once it helped, and the next one went on top of it.

* The core clock gets a root buffer above the band, next to the port, and
  one below it, at the foot of the channel under the port. The tree
  builder works on the two region roots, the AHB-Lite clock and every
  gated net by name. The option ``-obstruction_aware`` alone changed
  nothing (CTS-0128, obsolete).
* Buffers go ahead of the earlier region root until the region means
  agree.
* Each group of registers more than 50 ps before the latest register gets
  delay buffers of about 19 ps. The first trial put them below the clock
  gates, which left each gate's enable check 350 ps early (-211 ps at
  ``u_distributor.u_beat_gate.u_icg_copy7/ENA``); they now go ahead of a
  gate.
* The packer's clock pin hung on the port net, whose wire across the band
  (152 ps at FF) has no row for a buffer and scales with no corner. The
  packer's registers then arrived 136 ps after the top's at FF, with the
  means equal at SS, and ``str_ready`` missed hold inside the packer by
  83 ps. The packer now hangs on the southern root's input, past the same
  wire as the southern tree.

The following table gives each step on the same placed top.

==================================  ==================  =========  ===========  =========
Tree                                Top registers,      Spread     Setup WNS    Hold WNS
                                    min / mean / max               after        after
                                                                   repair       repair
==================================  ==================  =========  ===========  =========
One root (first pass)               468 / 647 / 788     320 ps     -165.6 ps    -124.1 ps
Region roots, means balanced        272 / 500 / 659     387 ps     -79.6 ps     -90.4 ps
Groups raised below their gates     600 / 616 / 673     74 ps      -201.6 ps    -113.1 ps
Groups raised ahead of their gates  602 / 618 / 673     71 ps      -91.0 ps     -96.4 ps
Packer past the band's wire         601 / 619 / 682     81 ps      -89.8 ps     -28.0 ps
==================================  ==================  =========  ===========  =========

The worst setup path left runs from ``u_distributor.head_tag_reg`` to
``idle_reg`` in the south-west corner. The placer put the head tag
registers in the channel below the lanes, next to the packer that drives
them, so the path crosses the band twice (200 and 211 ps of wire).

3. Regions
==========

The top's floorplan marks the distributor strip and the south-west corner
as regions. Without a group the placers hold no cell to them, which is
how the head tag registers came to lie below the lanes. With a group each,
global placement kept every other cell out of both regions as well, the
top grew from 7,237 to 12,514 cells, and setup fell to -3,660 ps, so that
run was stopped and the regions stay marks only.

4. Not done
===========

* The insertion limit of 600 ps: the latest register is the south-west
  corner's gated group behind the wire across the band, and every other
  group is raised to within 50 ps of it.
* A row or two in the channel under the port for the clock's repeaters,
  which would shorten the wire across the band.
