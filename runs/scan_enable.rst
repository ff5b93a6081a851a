.. ---------------------------------------------------------------------------
.. scan_enable.rst : the scan enable fanout left unbuffered
.. ---------------------------------------------------------------------------

==============================================
Run record: scan enable fanout left unbuffered
==============================================

The first placement of the packer ended at -955 ps, on a path from
``core_rst_n`` through one NOR2 to the enables of the reorder SRAMs. The
NOR2 itself had almost no load but an output slew of 8 ns.

::

    2    1.7 7368.9   17.2  845.2 v _46410_/Y (NOR2x1_ASAP7_75t_SL)
    1    1.5  368.6 1050.8 1896.0 v _46411_/Y (AND2x2_ASAP7_75t_SL)

The NOR2's other input is ``scan_en``, which the scan swap connects to the
``SE`` pin of every flop, 6,231 in the packer. The report of slew limits
showed the whole net at 32 ns.

::

    scan_en                               320.00 31295.35 -30975.35 (VIOLATED)

The functional SDC holds ``scan_en`` at 0 by case analysis. ``buffer_ports``
skips an input under case analysis, and ``repair_design`` does not buffer a
net that a port drives, so the net stayed as it was and its slew reached
every gate that ``scan_en`` feeds. Case analysis removes the timing arcs of
the constant input but not its slew.

The functional SDC offers ``SCAN_ENABLE_FREE`` for the flow. With it set,
``scan_en`` has an input delay and a bound of 10 ns instead of a constant,
so ``buffer_ports`` gives it a buffer and ``repair_design`` builds its tree.
The Makefile sets it for every stage. The following table gives the packer
before and after.

===========================  ================  ================
Packer, stage                Case analysis     ``SCAN_ENABLE_FREE``
===========================  ================  ================
Global placement, WNS        -839 ps           -430 ps
After repair, WNS            -1,100 ps         -156 ps
Detailed placement, WNS      -955 ps           -157 ps
Detailed placement, TNS      -54.6 ns          -62.8 ns
===========================  ================  ================

The remaining -157 ps is on ``core_rst_n``, which reaches the SRAM enables
and the assembly buffers without a pin register.
