.. ------------------------------------------------------------------
.. so10_release.rst
.. Release 1.5: make signoff from a clean checkout, run SO10
.. ------------------------------------------------------------------

Release 1.5: make signoff from a clean checkout, run SO10
=========================================================

Release 1.5 builds the top again from its RTL with the merger's readout
reset fix and the unmeasured TOF rule, on the partition of release 1.3
(specification, section 15; the working build's runs are in
``runs/z1_release15.rst``). Run SO10 is ``make signoff`` from a clean
checkout of commit 432f432, the release 1.5 commit.

Run SO10
--------

The repository was cloned into a new folder at commit 432f432, ``build/``
linked to an empty folder under /var/cache, and ``make signoff
SIGNOFF_CORES=7 SIGNOFF_RUN=SO10`` run in one piece with an empty HOME and
only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, beside
the working build's own checks and hand-off (W15) and a CI run (C23).
It took 189 min 34 s (11,374 s) and ended with ``make signoff: every step
passed``. The wall time of each part is given in the table below, from the
lines that ``make signoff`` prints.

=======================================================  ==========
Part                                                     SO10 (s)
=======================================================  ==========
Partition to GDS, its views                              4,034
Partition sign-off, beside the top to GDS and its views  3,322
Top sign-off at both grades, side by side                1,149
Checks, beside the hand-off and view comparison          2,869
Total                                                    11,374
=======================================================  ==========

The four sign-off runs, with ``--release``, ended as follows::

    SIGNOFF PASS hpb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hpb_part_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hpb_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hpb_top_125: 31 passed; not applicable: frozen, rebuilt, faults

Every figure agreed with ``runs/signoff.csv`` of the commit (the ``record``
check, 16 of 16 items at the top). The final netlists and DEF files of
both levels are byte for byte those of the working build (runs R20 and
T17); the synthesised top differs only in the source paths of its
attributes. The sign-off figures of the four configurations are those
of the working build (S20 to S23), but for the RTL simulation's run time
and the top's branch coverage, which the release bars count by the
design's own bench alone: 95.86% against 96.13% with the extra benches.
The excerpts that ``make excerpts`` wrote are byte for byte those of the
working build (W15), every own check and the readout reset bench on the
final netlists passed, ``make handoff`` found 0 cells outside the approved
list and 0 clock-tree breaches at every level, and ``make compare-views``
ended ``compare_views: PASS``.

