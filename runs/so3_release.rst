.. ------------------------------------------------------------------
.. so3_release.rst
.. Runs SO2 and SO3: make signoff from a clean checkout
.. ------------------------------------------------------------------

Runs SO2 and SO3: make signoff from a clean checkout
====================================================

Both runs cloned the repository into a new folder, linked ``build/`` to an
empty folder under /var/cache, and ran ``make signoff SIGNOFF_CORES=N`` in
one piece with an empty HOME and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``
and ``PYTHON_EXE`` set. The flow stages pin their thread counts (4 for the
partition, 3 for the top).

=====  =======  ========  =======================  ===============================
Run    Commit   Cores     Wall time                Steps
=====  =======  ========  =======================  ===============================
SO2    39df0a1  7         150 min 51 s             stages, sign-off, own checks
SO3    646ddf8  6         131 min 9 s              the same with the release bars,
                                                   then hand-off and view comparison
=====  =======  ========  =======================  ===============================

SO2 ended with ``make signoff: every step passed``. SO3 is the run of
release 1.0.

Stage times
-----------

The wall time of each step and flow stage is given in the table
below, from the lines that ``make signoff`` and ``flow/stage.sh`` print.
SO3 ran beside SO2, two sign-off runs and a CI run for most of its time,
and SO2 beside SO3 and the working build's runs, so the times are those of
a shared machine.

=================================  ==========  ==========
Step or stage                      SO2 (s)     SO3 (s)
=================================  ==========  ==========
Partition, synthesis to placement  62          73
Partition, clock tree and repair   39          42
Partition, global route            131         141
Partition, detailed route          2,382       1,939
Partition, three repair rounds     1,388       1,187
Partition, bank output buffers     367         301
Partition, bank clocks             800         585
Partition, final and GDS           30          27
Partition sign-off                 438         358
Partition views                    31          20
Top, synthesis to placement        114         89
Top, clock tree and repair         75          57
Top, global route                  159         110
Top, detailed route                809         713
Top, three repair rounds           538         537
Top, table output buffers          432         404
Top, final and GDS                 50          44
Top views                          49          37
Top sign-off                       801         571
Own checks                         350         345
Hand-off and view comparison       (not run)   285
=================================  ==========  ==========

Sign-off
--------

Both levels give SIGNOFF PASS in both runs, the partition with 30 checks
and the top with 31, ``levels`` among them. In SO3 both ran with
``--release``, with nothing in ``signoff/pending``. The layouts of the two
runs are the same: the final netlists and DEF files of both levels have
equal SHA-256 sums in SO2, SO3 and the working build of runs S6 and S7.

The figures of SO2 against ``runs/signoff.csv`` as it stood at 39df0a1
(runs S3 and S5) are given in the table below, where they differ by more
than 0.1%. Every other recorded figure is unchanged (bench rate, synthesis
cells, areas, endpoints, exceptions).

=========  ======================  ============  ============  ==========
Level      Figure                  S3 / S5       SO2           Change
=========  ======================  ============  ============  ==========
hpb_part   ``setup_slack_ns``      0.041918      0.083967      +100%
hpb_part   ``hold_slack_ns``       0.061149      0.060687      -0.8%
hpb_top    ``setup_slack_ns``      0.325729      0.224293      -31%
hpb_top    ``hold_slack_ns``       0.044744      0.056091      +25%
hpb_top    ``cell_area_um2``       502,206       501,487       -0.14%
hpb_top    ``power_mw``            149.881       149.449       -0.29%
hpb_top    ``wire_length_um``      1,751,720     1,741,066     -0.61%
=========  ======================  ============  ============  ==========

``runs/signoff.csv`` was then written again by ``signoff run --record`` at
both levels on the SO2 build (runs S8 and S9).

Own checks
----------

Every own check passed in both runs, with the same figures.

=====================================  =====================================
Check                                  Result
=====================================  =====================================
Flat timing, slow, func                setup +0.084 ns, hold +0.201 ns
Flat timing, slow, shift               setup +3.305 ns, hold +0.202 ns
Flat timing, fast, func                setup +3.267 ns, hold +0.060 ns
Flat timing, fast, shift               setup +6.522 ns, hold +0.060 ns
Insertion delay, flat, slow            1.839 to 3.150 ns, 0 over 5.1 ns
Hold share                             1.00% partition, 1.01% top
Partition floorplan                    every target met, 50.5% utilization
Bank clocks                            lead 0.033 ns or more at every corner
IR sum                                 VDD 0.293%, VSS 0.304%
TopMetal2 spacing                      no pair under 5 um at either level
Scan shift, final netlists             12 chains, 0 errors
Four-state reset simulation            0 unknown samples
Approved cells                         0 outside the list at both levels
=====================================  =====================================

Hand-off (SO3)
--------------

``make handoff`` (147 s) and ``make compare-views`` (138 s) ended SO3.
The hand-off checks passed: the top's GDS holds the partitions and SRAMs
and its copy of the partition matches the partition's own GDS, the
logical netlists match sign-off's, the generated SDC of each level agrees
with the project's SDC within 5 ps on every port group, corner and mode
(``sdc_check hpb_part: PASS``, ``sdc_check hpb_top: PASS``), and 0 of the
273,127 standard-cell instances over all levels lie outside the approved
list. The manifest of ``build/handoff/hpb_top/`` is given in the table
below (commit 646ddf8, run SO3, SHA-256 shortened to 12 digits).
``build/handoff/hpb_part/`` holds the same kinds of file.

========================  ===========  ============
File                      Bytes        SHA-256
========================  ===========  ============
hpb_top.gds               58,691,130   ed4f71c98ea6
hpb_top.lef               63,048       6e4cea03e624
hpb_top_slow.lib          169,915      8ac2161735c7
hpb_top_typ.lib           169,913      a47e8b380dc4
hpb_top_fast.lib          169,915      eed6bc7d1374
hpb_top.v                 3,517,367    9cb8b1147758
hpb_top_physical.v        5,768,631    01353d5a163e
hpb_top_pg.v              8,141,633    cfefacd484e7
hpb_top_slow.spef         30,773,530   2013ddb7a805
hpb_top_typ.spef          30,773,527   f8ef5b92c6f0
hpb_top_fast.spef         30,773,530   ed1d2380fa7d
hpb_top_func.sdc          7,626        d2f308f0d10e
hpb_top_shift.sdc         7,631        610993db9ca3
hpb_top_cells.txt         5,629        1366cdd4fc9e
all_levels_cells.txt      7,531        7b22a25b0944
========================  ===========  ============

The comparison of the Liberty views with flat timing is in the
integration notes (section 3.1). The LEF and Liberty views equal those of
the working build of runs S6 and S7 byte for byte (same SHA-256). The GDS
files have other sums, while the DEF files they are streamed from are
equal.
