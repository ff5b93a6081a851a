.. ---------------------------------------------------------------------------
.. fourteenth_pass.rst : fourteenth pass, the whole flow at one commit
.. ---------------------------------------------------------------------------

==========================================================================
Run record: fourteenth pass, the whole flow at one commit
==========================================================================

The fourteenth pass runs ``make -j4 signoff`` once, from an empty build
folder in a clean clone under ``/var/cache``, with no stop or restart. It
shows whether every stage repeats the thirteenth pass's databases
(``runs/thirteenth_pass.rst``), which were made in two parts, and it
compares the A1 top with its recorded figures, which the thirteenth pass
only wrote.

1. How the run was made
=======================

The clone was made at commit ``0e4a8ff`` and ``make -j4 signoff`` started
at 17:46 UTC on the same machine as the thirteenth pass. At about 18:40,
before any sign-off run had started, the clone was brought to commit
``2a9d710``. The commits in between change documents, run records,
``runs/signoff.csv`` (the A1 top's figures of the thirteenth pass), the
rate benches under ``tests/unit/rate`` and a ``rate-runs`` target of the
Makefile. None of them is an input of a stage or of a check of the make
(``git diff --stat 0e4a8ff 2a9d710`` over ``rtl``, ``flow``,
``constraints``, ``designs``, ``signoff``, ``eco``, ``tb``, ``model`` and
``tests`` lists only the rate files and the Makefile). No other file of
the clone was changed during the run.

2. The stages repeat
====================

Every database of the run is byte for byte the thirteenth pass's. The
MD5 sums of the following files are equal in the two builds: the lane's
``3_3_place``, ``4_cts``, ``5_2_route``, ``5_3_eco``, ``5_4_vt`` and
``6_final`` databases and final netlist; the packer's ``4_cts``,
``5_2_route``, ``5_3_eco``, ``5_4_vt`` and ``6_final`` databases and final
netlist; the top's ``3_3_place``, ``4_cts``, ``5_2_route`` and ``6_final``
databases and final netlist; and the A1 lane's and A1 top's final
databases, netlists and patch lists. The GDS files differ only in the
dates of their library and structure headers: with those dates set to
zero, the five GDS files (lane, packer, top, A1 lane, A1 top) have equal
digests in the two builds. The packer's ``5_1_grt.odb`` differs; its
detailed route, which reads the guides, is equal.

Stage times: the packer's ``4_cts`` at 17:56, detailed route at 18:43, ECO
stage at 19:25 and final database at 19:29; the lane's ``4_cts`` at
18:08, detailed route at 18:57 and final database at 19:42; the top from
19:47 to 20:28; the A1 lane at 19:51 and the A1 top at 21:03. The make
ended at 21:53, 4 h 8 min after it started.

3. Results
==========

The make's tally (``flow/signoff.sh``) gave 24 items passed and 1
failed:

::

    signoff_marshal_lane         PASS
    signoff_marshal_packer       PASS
    signoff_marshal_top          PASS
    signoff_marshal_lane_a1      PASS
    signoff_marshal_top_a1       PASS
        SIGNOFF PASS marshal_top_a1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    floorplan_marshal_packer     FAIL
    failed: floorplan_marshal_packer
    24 passed, 0 open, 1 failed

The failed item is the packer's listed utilization, 50.7% routed against
48% within a point, as in the thirteenth pass (``signoff/pending``).

Every sign-off run ended in SIGNOFF PASS, with its record check
comparing the run's figures with ``runs/signoff.csv`` and passing:

==================  ======  =============  ============  ===========  ========
Level               Checks  Setup at SS    Hold at FF    Power        DRC run
==================  ======  =============  ============  ===========  ========
``marshal_lane``    28      +5.3 ps        +5.9 ps       33.3 mW      1,159 s
``marshal_packer``  28      +3.8 ps        +3.3 ps       17.4 mW      1,050 s
``marshal_top``     29      +32.5 ps       +7.4 ps       155.1 mW     2,881 s
A1 lane             29      +5.3 ps        +5.9 ps       33.3 mW      1,187 s
A1 top              30      +32.5 ps       +7.4 ps       155.1 mW     2,956 s
==================  ======  =============  ============  ===========  ========

The A1 top's run is the first to compare it with recorded figures on
the current flow: the thirteenth pass's run wrote them and compared
nothing. Its 30 checks are the top's 29 and the frozen check against
the A0 top.

Flat timing through every level (``make check-flat-*``), all four pass
with the thirteenth pass's figures: setup +7.4 ps and hold +20.5 ps at SS
in the functional mode, hold +5.1 ps and setup +174.0 ps at FF, core
clock skew 82.4 ps at SS and 59.5 ps at FF. The M1 comparison of the
lane, the packer and the top (M1 COMPARE PASS, 20 layers at the top) and
its own failure test, the targets, scan shift, four-state and A1 gate
budget checks and the hand-off views of both revisions (54 views in the
manifest) pass.

The excerpts ``runs/signoff_LEVEL.txt`` are of this run. The pictures
under ``runs/`` are of the thirteenth pass's databases, which are equal
to this run's.
