.. ------------------------------------------------------------------
.. so8_release.rst
.. Release 1.3: the 125 MHz grade, run SO8
.. ------------------------------------------------------------------

Release 1.3: the 125 MHz grade, run SO8
=======================================

Release 1.3 signs one layout off at two grades of ``clk_core``: 118 MHz
(8.47 ns), the grade of every earlier release, and 125 MHz (8.00 ns). The
layout keeps the outlines, pins and macro placement of release 1.2 and is
built against 8.00 ns. The design and its reasons are in the
specification, section 14, and the review rows DR-19 to DR-22; the closure
runs on the working build are in ``runs/w14_grade_125.rst``. Run SO8 is
``make signoff`` from a clean checkout of commit 834c9be, the release 1.3
commit.

Run SO8
-------

The repository was cloned into a new folder at commit 834c9be, ``build/``
linked to an empty folder under /var/cache, and ``make signoff
SIGNOFF_CORES=12 SIGNOFF_RUN=SO8`` run in one piece with an empty HOME and
only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set. It took
168 min 24 s (10,104 s) and ended with ``make signoff: every step passed``. The wall time of each step is given in
the table below, from the lines that ``make signoff`` prints; the own
checks other than flat timing and clock pin slew are summed in one row.
SO7 ran on a more loaded machine, so the flow steps of SO8 are shorter
although they did the same work.

===================================  ==========  ==========
Step                                 SO7 (s)     SO8 (s)
===================================  ==========  ==========
Partition, to GDS                    3,477       2,534
Sign-off, ``hpb_part``               254         239
Sign-off, ``hpb_part_125``           not run     252
Partition views                      18          18
Top, stages to GDS                   2,392       2,249
Top views                            30          36
Sign-off, ``hpb_top``                718         866
Sign-off, ``hpb_top_125``            not run     820
Flat timing at 8.47 ns               168         162
Flat timing at 8.00 ns               not run     161
Clock pin slew                       162         190
Other own checks, reports, power,    231         310
load shares and excerpts
Hand-off                             1,788       1,917
View comparison                      351         350
Total                                9,589       10,104
===================================  ==========  ==========

The four sign-off runs, with ``--release``, ended as follows::

    SIGNOFF PASS hpb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hpb_part_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hpb_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hpb_top_125: 31 passed; not applicable: frozen, rebuilt, faults

Every figure agreed with ``runs/signoff.csv`` of the commit (the
``record`` check), which runs S16 to S19 had written on the working build
from the same design. The final netlists and DEF files of both
levels are byte for byte those of the working build, and so are the
sign-off figures of all four configurations (but for the RTL simulation's
run time), the power tables, the bank clock, insertion and spread reports,
the SRAM path and drive reports, the view comparison at both conditions,
the hand-off views but for the commit and run named in their headers, and
the excerpts under ``runs/excerpts/``. The figures below are therefore
those of runs S16 to S19 and W14 as well.

Before and after
----------------

Every target of release 1.2 and of release 1.3 is given in the table
below, release 1.2 from run SO7 and release 1.3 from run SO8. Power is at
``test=workload``, typical, and timing at slow (setup) and fast (hold),
with OCV, at every mode.

=============================================  =====================  =====================
Figure                                         Release 1.2 (SO7)      Release 1.3 (SO8)
=============================================  =====================  =====================
``hpb_part``, ``hpb_top`` with ``--release``   SIGNOFF PASS           SIGNOFF PASS
``hpb_part_125``, ``hpb_top_125``              not run                SIGNOFF PASS,
with ``--release``                                                    ``period_ns`` 8.00
Setup at 8.47 ns, partition / top / flat       +0.017 / +0.091 /      +0.467 / +0.951 /
                                               +0.017 ns              +0.710 ns
Setup at 8.00 ns, partition / top / flat       not run                +0.240 / +0.481 /
                                                                      +0.240 ns
Hold, partition / top / flat, both grades      +0.075 / +0.053 /      +0.033 / +0.050 /
                                               +0.055 ns              +0.033 ns
Bank SRAM clock lead over capture, slow        0.108 ns or more       0.549 ns or more
                                                                      (derived: 0.72 ns)
Data-net transition, every corner              up to 1.64 ns          within 1.0 ns
                                               (partition, slow)      (the SDC's limit)
Block power at 118 MHz                         111.62 mW              109.65 mW
                                                                      (goal 128)
Partition / top clock network at 118 MHz       4.30 / 11.16 mW        3.65 / 11.01 mW
                                                                      (goals 6.0 / 12.0)
Block power at 125 MHz                         not run                116.01 mW
Partition / top clock network at 125 MHz       not run                3.86 / 11.63 mW
``clk_core`` insertion, flat, slow             2.980 to 4.378 ns      2.435 to 4.027 ns
                                                                      (limit 5.1)
Register clock spread, partition, slow         0.391 ns               0.433 ns (under 0.5)
Register clock pin slew, typical               0.106 ns               0.107 ns
Hold and delay cells, partition / top          1.94% / 1.76%          1.66% / 1.60%
IR drop summed, VDD / VSS                      0.259% / 0.277%        0.252% / 0.258%
Antenna ratio, worst of 200, partition / top   177.94 / 178.12        178.90 / 174.58
TopMetal2 spacing, DRC, LVS, antenna rules     pass                   pass
Scan shift on the final netlists               12 chains pass         12 chains pass
Four-state reset, entry gate checks            pass                   pass
Bank clear, RTL and final partition netlist    not run                pass
Cells outside the approved list                0                      0
Throughput on the locked bench                 1.9393 events/cycle    1.9393 events/cycle
Coverage, partition lines / branches           100% / 97.89%          100% / 97.98%
Coverage, top lines / branches                 99.40% / 95.66%        99.41% / 95.83%
Mutants, partition all / control               93.3% / 85%            93.3% / 85%
Mutants, top all / control                     93.3% / 75%            90.0% / 70%
Cells over all levels                          75,766                 75,256
Cell area, partition / top                     271,287 / 474,291 um2  271,206 / 478,864 um2
Hand-off views, most optimistic port           1.0 ps                 1.0 ps
=============================================  =====================  =====================

The mutant and coverage bars are 85% and 70% for the top and were met in
both releases. The top's two new survivors are discussed under "Open".

Bank clock lead
---------------

The lead of each bank's SRAM clock over its earliest read-data capture
register is given in the table below in ns (``make bank-clock``). The
specification, section 14.3, derives 0.72 ns at slow from the first tree
at 8.00 ns: the read path's shortfall with OCV, plus 0.1 ns.

======================  ======  =======  ======
Bank                    Slow    Typical  Fast
======================  ======  =======  ======
Pair 0, bank 0          0.863   0.590    0.417
Pair 0, bank 1          0.875   0.595    0.417
Pair 1, bank 0          0.549   0.404    0.271
Pair 1, bank 1          0.698   0.469    0.322
======================  ======  =======  ======

Pair 0 reaches the derived lead. Pair 1's gate lies at the far end of the
register trunk, and the flow found no earlier net that gains it 0.1 ns, so
its banks lead by 0.549 and 0.698 ns. Pair 1, bank 0's read path is the
partition's worst at 8.00 ns, +0.240 ns, more than the 0.1 ns margin of
the derivation.

SRAM input paths
----------------

``make sram-inputs`` gives the worst setup slack at slow and hold slack at
fast of every bank pin group at 8.00 ns (``hpb_part_125``), in the table
below, setup / hold in ns. At 8.47 ns every setup slack is 0.47 ns larger
and the hold slacks are the same.

======================  ===============  ===============  ===============  ===============
Path                    Pair 0, bank 0   Pair 0, bank 1   Pair 1, bank 0   Pair 1, bank 1
======================  ===============  ===============  ===============  ===============
Read address, port B    1.765 / 0.717    2.122 / 0.604    4.263 / 0.520    3.838 / 0.657
Read enables, port B    0.972 / 0.914    1.340 / 0.811    3.521 / 0.543    3.321 / 0.612
Write address, port A   4.166 / 0.416    4.380 / 0.425    4.888 / 0.348    4.685 / 0.416
Write enables, port A   3.803 / 0.805    4.128 / 0.722    4.956 / 0.468    4.577 / 0.554
Write data, port A      2.922 / 0.346    2.915 / 0.350    1.678 / 0.308    1.654 / 0.353
Read data to capture    1.098 / 1.758    1.056 / 1.760    0.240 / 1.896    0.869 / 1.890
======================  ===============  ===============  ===============  ===============

The drain and clear controls reach the banks through these pins. None is
short after the lead, so no source was duplicated.

Worst paths
-----------

The worst setup path of each level and grade is given in the table below,
from the excerpts in ``runs/excerpts/``.

============  ========  ==========================================================  =========
Level         Grade     Path, slow corner, func                                     Slack
============  ========  ==========================================================  =========
Partition     118 MHz   ``dr_ready`` to ``u_drain/output_data[21]``                 +0.467 ns
Partition     125 MHz   bank pair 1, bank 0 read data to ``capture_reg[18]``        +0.240 ns
Top           118 MHz   skid ``header_pointer`` to ``in_ready``                     +0.951 ns
Top           125 MHz   skid ``header_pointer`` to ``in_ready``                     +0.481 ns
Flat          118 MHz   ``u_part2`` bank pair 1, bank 0 read data to capture        +0.710 ns
Flat          125 MHz   ``u_part2`` bank pair 1, bank 0 read data to capture        +0.240 ns
============  ========  ==========================================================  =========

At 8.47 ns the partition's worst path is its ``dr_ready`` input, whose
budget is 60% of the period outside, into the drain's output register;
the read path then has 0.71 ns. At 8.00 ns the read path binds. The worst
hold path of every level is the same at both grades: ``u_view_table``
``g_view[3]`` to ``g_view[1]`` at fast, +0.033 ns, in the partition and
flat, and the dispatch slot store to a queue entry in shift at the top,
+0.050 ns.

Power by group
--------------

The power groups of each level at 118 MHz are given in the table below
in mW, from ``make power-breakdown``. The top's own groups leave out its
four partitions, and the block adds them.

======================  =========  =========  =========  =========  =========  =========
Group                   Partition  Partition  Top, own   Top, own   Block      Block
                        1.2        1.3        1.2        1.3        1.2        1.3
======================  =========  =========  =========  =========  =========  =========
Clock network           4.296      3.646      11.156     11.010     28.341     25.594
Sequential              7.682      7.633      20.468     20.508     51.194     51.039
Combinational           3.557      3.708      6.465      6.792      20.693     21.623
SRAMs                   0.386      0.386      9.853      9.854      11.395     11.397
Total                   15.921     15.372     47.941     48.164     111.624    109.654
======================  =========  =========  =========  =========  =========  =========

The partition's clock network falls by 0.65 mW: its tree holds 302
``sg13g2_buf_4``, 66 ``sg13g2_buf_8`` and 15 ``sg13g2_buf_16`` against
280, 54 and 48 in release 1.2, since the tree rebuilt for 8.00 ns needs
fewer of the largest buffers. The top's tree holds 537, 144 and 118.
At 125 MHz the sign-off runs give 16.27 mW for a partition (clock
3.86 mW) and 116.01 mW for the block (top clock 11.63 mW), 5.8% more than
at 118 MHz, close to the ratio of the frequencies (5.9%).

Drive strength on near-critical paths
-------------------------------------

``make drive-report`` lists the cells on every setup path within a tenth
of the period of failing at 8.00 ns. In the partition 88 paths are within 0.8 ns and 72 of them hold a drive-1 cell (1,037 of the 1,409 cells on those paths, a cell counted once for each path through it, are of drive 1, 190 of drive 2, 175 of drive 4 and 7 of drive 8); at the top all 162 such paths do (3,207 of 3,912 cells of drive 1). Every such cell meets the
1.0 ns transition limit at every corner (sign-off ``electrical``).

Open
----

- Pair 1's bank clock lead (0.549 and 0.698 ns at slow) is short of the
  derived 0.72 ns; its read path keeps +0.240 ns at 8.00 ns. The miss is
  listed as ``own:bank-lead-125`` in ``signoff/pending`` (added after this
  run, which it does not change: no check or step reads that key; with
  the row in place, ``signoff run signoff/hpb_part.toml --release`` on
  the SO8 build again gave SIGNOFF PASS, 30 checks).
- Drive-1 cells remain on paths within 0.8 ns of failing at 8.00 ns
  (section above).
- Two mutants survive the top's draw that release 1.2 killed or did not
  have: the clear term of the pair gate enable stuck at 1 and ``d2_valid``
  stuck at 1 in ``drain_done``. The mutant bars pass (90% overall, 70%
  control, bars 85% and 70%). The own bench ``make survivors`` kills both
  on copies of the RTL, the first only through a checker bound inside the
  histogram, so it cannot stand as a sign-off bench, and the draw's
  figures stay as measured.
- The readout FIFO and the dispatch slot store stay ungated; the top's
  clock goal at 118 MHz is met without them.

Not checked
-----------

The scan shift simulation checks every chain on the final netlists, but
no ATPG was run. Power is the sign-off's activity-based figure at one
workload and the typical corner; leakage at slow, glitch power and the
clock gates' enable activity at other workloads were not measured. The
hand-off views are corrected and compared under the hand-off SDC at
8.47 ns; their arcs do not depend on the period, but the comparison was
not repeated at 8.00 ns.
