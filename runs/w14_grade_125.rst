.. ------------------------------------------------------------------
.. w14_grade_125.rst
.. Release 1.3 working build at 8.00 ns, runs R19 to W14
.. ------------------------------------------------------------------

Release 1.3 working build at 8.00 ns
====================================

Release 1.2 (commit 7239122, run SO7) closed 8.47 ns with +0.017 ns in the
partition and +0.091 ns at the top. Timed at 8.00 ns, its layouts missed
by 0.453 ns at the bank pair 0 gate enable from ``drain_pair``, by
0.447 ns on the bank read path (pair 1, bank 0), by 0.379 ns on the top's
intake skid read pointer, and broke a 1.0 ns data-net transition on 564
partition and 790 top pins (run X8). Release 1.3 rebuilds both levels
against 8.00 ns from the design of commit e76160b and signs the one layout
off at both grades. The runs are in ``runs/runs.csv``: partition flow R18
and R19, top flow T16, sign-off S16 to S19 (``signoff run --record``, not
``--release``), and run W14, the other steps of ``make signoff`` one by one
on the same build.

Causes and fixes
----------------

- The gate enable of each bank pair is registered a cycle ahead, beside
  the gate, as the union of the next cycle's possible accesses
  (specification, section 14.4). Its worst path now has several
  nanoseconds to spare.
- The bank read path is closed by a lead of the SRAM clock over the
  capture registers, derived as 0.72 ns from the first tree at 8.00 ns
  (runs X9 and X10, specification, section 14.3). Pair 0 reaches 0.86 ns
  at slow. Pair 1 stays at 0.55 and 0.70 ns, and its read path keeps
  +0.240 ns at 8.00 ns in sign-off.
- The top's skid loads its free entry whenever it is ready, its split and
  frame-end decodes are made ahead of it, and copies of the skid and
  dispatch read pointers drive the wide selects (specification, section
  14.5). Its worst path at 8.00 ns is now the skid's header pointer to
  ``in_ready``, +0.481 ns.
- Both SDCs set a 1.0 ns transition on every net, and setup is repaired
  0.25 ns past zero on the tree and on the routed layout.

Before and after
----------------

The table below gives each target of release 1.3 against release 1.2.

=============================================  =====================  =====================  ==========
Figure                                         Release 1.2 (SO7)      Working build          Runs
=============================================  =====================  =====================  ==========
Setup at 8.47 ns, partition / top / flat       +0.017 / +0.091 /      +0.467 / +0.951 /      S16, S18,
                                               +0.017 ns              +0.710 ns              W14
Setup at 8.00 ns, partition / top / flat       not run                +0.240 / +0.481 /      S17, S19,
                                                                      +0.240 ns              W14
Hold, partition / top / flat, fast             +0.075 / +0.053 /      +0.033 / +0.050 /      S16 to S19,
                                               +0.055 ns              +0.033 ns              W14
Bank clock lead, slow, least of 4 banks        0.108 ns               0.549 ns               W14
Data-net transition over 1.0 ns                564 and 790 pins (X8)  none, every corner     S16 to S19
Block power at 118 MHz                         111.62 mW              109.65 mW              S18
Partition / top clock network at 118 MHz       4.30 / 11.16 mW        3.65 / 11.01 mW        S16, S18
Block power at 125 MHz                         not run                116.01 mW              S19
Partition / top clock network at 125 MHz       not run                3.86 / 11.63 mW        S17, S19
Insertion, flat, slow                          2.980 to 4.378 ns      2.435 to 4.027 ns      W14
Register clock spread, partition               0.391 ns               0.433 ns               W14
Hold and delay cells, partition / top          1.94% / 1.76%          1.66% / 1.60%          W14
IR sum, VDD / VSS                              0.259% / 0.277%        0.252% / 0.258%        W14
Antenna ratio, worst of 200, partition / top   177.94 / 178.12        178.90 / 174.58        W14
Cells over all levels                          75,766                 75,256                 S18
=============================================  =====================  =====================  ==========

Worst paths
-----------

The worst path of each level and grade is given in the table below, from
the excerpts in ``runs/excerpts/``.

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

The worst hold path is ``u_view_table`` ``g_view[3]`` to ``g_view[1]``
at fast, +0.033 ns, in the partition and flat, and the dispatch slot store
to a queue entry in shift at the top, +0.050 ns.

SRAM paths
----------

``make sram-inputs`` gives the worst setup slack at slow and hold slack at
fast of every bank pin group at 8.00 ns (run S17), in the table below. At
8.47 ns every setup slack is 0.47 ns larger and the hold slacks are the
same.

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

Every figure is in ns, setup / hold. The drain and clear controls reach
the banks through these pins. None is short of the lead, so no source was
duplicated.

Not done or open
----------------

- Sign-off ran with ``--record`` in the working build, not with
  ``--release`` from a clean checkout. The release run of ``make signoff``
  followed as run SO8 (``runs/so8_release.rst``) and gave the same
  figures.
- Pair 1's lead (0.549 ns) is short of the derived 0.72 ns.
- ``make drive-report`` lists drive-1 cells on 72 of the partition's 88
  and all 162 of the top's setup paths within 0.8 ns at 8.00 ns.
- Two new survivors of the top's mutant draw (the pair gate's clear term
  stuck at 1, ``d2_valid`` stuck at 1 in ``drain_done``) are killed only by
  the own bench ``make test-survivors``, which cannot stand as a sign-off
  bench.
