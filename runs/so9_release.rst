.. ------------------------------------------------------------------
.. so9_release.rst
.. Release 1.4: the unmeasured TOF ECO, run SO9
.. ------------------------------------------------------------------

Release 1.4: the unmeasured TOF ECO, run SO9
============================================

Release 1.4 takes a TOF difference of -4096 as 0 in both orientations by
an ECO on the routed release 1.3 top. The design and its reasons are in
the specification, section 15, and the review rows DR-23 to DR-27; the ECO
runs on the working build are in ``runs/y3_tof_absent_eco.rst``. Run SO9 is
``make signoff`` from a clean checkout of commit d907109, the release 1.4
commit, which rebuilds release 1.3 and the ECO in one run.

Run SO9
-------

The repository was cloned into a new folder at commit d907109, ``build/``
linked to an empty folder under /var/cache, and ``make signoff
SIGNOFF_CORES=7 SIGNOFF_RUN=SO9`` run in one piece with an empty HOME and
only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set. It took
180 min 0 s (10,800 s) and ended with ``make signoff: every step passed``.
The partition and the release top are built and signed off first. Then the
release 1.3 checks and the ECO steps run side by side, each sign-off run on
7 cores, so the run is 12 minutes longer than SO8 although it holds the
ECO's 88 minutes of steps. The wall time of each part is given in the table
below, from the lines that ``make signoff`` prints.

=============================================  ==========  ==========
Part                                           SO8 (s)     SO9 (s)
=============================================  ==========  ==========
Partition, to GDS                              2,534       2,628
Sign-off, ``hpb_part`` and ``hpb_part_125``    491         556
Partition views, top to GDS, top views         2,303       2,313
Release 1.3 checks, side by side with the ECO  4,776       4,730
ECO, synthesis to GDS and views                not run     402
Sign-off, ``hpb_top_eco`` and ``_125``         not run     1,567
ECO picture, own checks, power, load shares    not run     969
ECO hand-off and view comparison               not run     2,365
Total                                          10,104      10,800
=============================================  ==========  ==========

The release 1.3 checks (sign-off of both top grades, every own check, the
hand-off, the view comparison and the excerpts) ran from 22:51:52 to
00:10:42, and the ECO steps from 22:51:52 to 00:20:15, so the rows of SO9
add up to more than its total.

The six sign-off runs, with ``--release``, ended as follows::

    SIGNOFF PASS hpb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hpb_part_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hpb_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hpb_top_125: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hpb_top_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS hpb_top_eco_125: 32 passed; not applicable: rebuilt, faults

Every figure agreed with ``runs/signoff.csv`` of the commit (the ``record``
check). The sign-off figures of all six configurations, but for the RTL
simulation's run time, are those of the working build (runs S16 to S19 and
Y3), and so are the final netlists and DEF files of both levels and of the
ECO top. The synthesised patched top differs from the working build's only
in the source paths of its attributes. The release 1.3 hand-off files
differ from the working build's only in the lines that name the commit and
run (the GDS files were not compared byte for byte).

Before and after
----------------

Every target of release 1.4 is given in the table below, release 1.3 from
run SO8 and release 1.4 from run SO9. Power is at ``test=workload``,
typical, and timing at slow (setup) and fast (hold), with OCV, at every
mode.

=============================================  =====================  =====================
Figure                                         Release 1.3 (SO8)      Release 1.4 (SO9)
=============================================  =====================  =====================
Sign-off with ``--release``                    4 configurations       6: the four of 1.3
                                                                      rebuilt, ``hpb_top_eco``,
                                                                      ``hpb_top_eco_125``
Equivalence, ECO netlist against patched RTL   not run                proved (``equiv``)
Setup, top, 8.47 ns                            +0.951 ns              +0.918 ns
Setup, flat, 8.47 ns                           +0.710 ns              +0.710 ns
Setup, top / flat, 8.00 ns                     +0.481 / +0.240 ns     +0.448 / +0.240 ns
Hold, top / flat, both grades                  +0.050 / +0.033 ns     +0.051 / +0.033 ns
Data-net transition, every corner              within 1.0 ns          within 1.0 ns
Power, block, 118 MHz                          109.65 mW              109.73 mW
Clock network, partition / top, 118 MHz        3.65 / 11.01 mW        3.65 / 11.02 mW
Power, block, 125 MHz                          116.01 mW              116.09 mW
``frozen``: cells added / removed              not run                45 / 0 (goals 60 / 0)
``frozen``: cells resized / moved              not run                0 / 0 (goals 0 / 0)
``frozen``: nets rerouted                      not run                165 (goal 200)
clk_core insertion, flat, slow                 2.435 to 4.027 ns      2.440 to 4.045 ns
Hold cells, top                                1.60%                  1.60%
IR sum, VDD / VSS                              0.252% / 0.258%        0.252% / 0.258%
TopMetal2 spacing, top                         clean                  clean
Antenna, worst top net of 200                  174.58                 179.42
Scan shift, 12 chains, final netlists          pass                   pass
Four-state reset                               0 unknown samples      0 unknown control
                                               (RTL)                  samples (ECO netlists)
Entry gate checks                              48 entries, 0 errors   48 entries, 0 errors
Instances outside the approved list            0                      0
Throughput, events per cycle                   1.9393                 1.9393 (patched bench)
Coverage, top, lines / branches                99.41% / 95.83%        99.41% / 95.83%
Mutants, top, overall / control                90.0% / 70%            93.3% / 70%
Top paths within 0.8 ns at 8.00 ns             162, all with drive 1  183, all with drive 1
Hand-off and view comparison                   pass                   pass, the top's from
                                                                      the ECO database
=============================================  =====================  =====================

The worst setup path of the top is the same at both grades before and
after the ECO, from the ``clk_core`` reset synchroniser to
``u_merger.frame_number[2]``, 24 ps later in release 1.4. The
insertion moved by up to 18 ps, while ``frozen`` found the clock tree's
cells, places and sinks unchanged, so the change lies in the wiring round
the clock nets. The worst antenna ratio at the top, 179.42 of 200 on
``net9756``, is 10.3% below the rule.

The mutant draw of the ECO configurations is the same as that of
``hpb_top``, on the patched copy. Its survivors are release 1.3's, none in
the patched logic, less the ``d2_valid`` mutant of ``drain_done``, which the
directed run of the copy now catches.

Hand-off
--------

``make handoff-eco`` wrote the release 1.4 hand-off into
``build/handoff_eco/`` from the ECO's final database, the top's sign-off
netlist and parasitics of ``hpb_top_eco`` and the unchanged partition::

    hpb_top: 26476 logical instances in build/handoff_eco_tmp/hpb_top/hpb_top.v, 26476 in build/signoff/hpb_top_eco.full/layout/final.v without physical-only cells
    hpb_top: 91337 standard cells (26468 logic), 0 outside the approved list
    all levels: 271969 standard cells (101592 logic), 0 outside the approved list

``make compare-views-eco`` compared its Liberty views with flat timing at
the hand-off and doubled conditions and ended ``compare_views: PASS``.

Open and not checked
--------------------

- The four-state reset of the ECO runs the release bench on the final
  netlists (``eco/tof_absent/xprop_netlist.sh``). There ``scan_out``, the
  last flop of each chain, has no reset and is unknown for the first 1,501
  samples, so the bench's own verdict reads ``XPROP FAIL``. The script
  judges the control outputs apart from ``scan_out`` (0 unknown samples)
  and fails without a readout reset (``make test-xprop-eco``, 19,992
  unknown control samples on the working build, not part of run SO9).
  The RTL ties ``scan_out`` to 0 in functional mode, so the release 1.3
  check on the RTL does not see this.
- The load shares of the ECO are computed with the monitor built from the
  frozen RTL. The ECO adds and removes no register, so the groups are the
  same, and the figure is 1.9393 events per cycle in both.
- More top paths lie within 0.8 ns at 8.00 ns than in release 1.3, since
  the top's slack fell by 33 ps; every one holds a drive-1 cell, within the
  1.0 ns transition limit.
- Every open item of release 1.3 stands.
