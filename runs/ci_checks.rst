.. ---------------------------------------------------------------------------
.. ci_checks.rst : the flow's four stop checks on broken copies
.. ---------------------------------------------------------------------------

==========================================
Run record: stop checks on broken copies
==========================================

Each check that ``make ci-place`` relies on was run once on a deliberately
broken copy of the lane, kept under ``build/flow/broken/``, with the lane's
own netlist. Every run stopped with a non-zero exit at the stage that holds
the check. The unbroken lane passes all four in its own run.

The following table lists the faults and the lines that stopped each run.

=====================  ======================================  ============================================
Copy                   Fault planted                           Stop line
=====================  ======================================  ============================================
``sdc_unmatched``      a false path to a pin that does not     ``2 SDC warnings in ...marshal_lane.func.sdc,
                       exist                                   the first: [WARNING STA-0363] pin
                                                               'u_core.no_such_register/D' not found.``
``sdc_unconstrained``  the output delays of the ``res_``       ``check_setup reports unconstrained or
                       ports removed                           unclocked logic: Warning: There are 83
                                                               unconstrained endpoints.``
``macro_offgrid``      the east SRAM placed 0.024 um off the   ``Illegal macro placement:
                       M4 pitch                                u_core.u_table.u_table2.u_macro pin
                                                               rd_out[0] is off the M4 tracks``
``supply_open``        the ``VSS`` connection rule limited to  ``53923 unconnected supply pins, the first:
                       ``u_core`` cells                        _054285_/VSS ...``
=====================  ======================================  ============================================

The SDC, macro and supply faults stop the floorplan stage within two
minutes. The unconstrained endpoints are found after global placement,
since the scan inputs of the flops have no driver until the chains are
stitched, and that run took 12.5 minutes at 4 threads.

The check on unmatched SDC objects counts every STA warning printed while
the SDC is read, so it also stops on a dropped argument (STA-0471, no valid
objects for ``-from``), which a name that matches nothing usually causes.
