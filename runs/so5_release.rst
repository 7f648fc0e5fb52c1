.. ------------------------------------------------------------------
.. so5_release.rst
.. Release 1.2: clock power recovery, run SO5
.. ------------------------------------------------------------------

Release 1.2: clock power recovery, run SO5
==========================================

Release 1.1 spent 59.4 mW of the block's 149.45 mW in its clock networks,
in trees built of ``sg13g2_buf_16`` and in queue entry registers clocked
in every cycle (``runs/power_r11.rst``). Release 1.2 gates the entry
registers that the workload rarely loads, rebuilds both levels' trees from
a plan, repairs antennas with a margin after every route, and writes the
hand-off views again from the new layout. Run SO5 is ``make signoff``
from a clean checkout of the release commit.

Run SO5
-------

The repository was cloned into a new folder at commit 43c5866, ``build/``
linked to an empty folder under /var/cache, and ``make signoff
SIGNOFF_CORES=8 SIGNOFF_RUN=SO5`` run in one piece with an empty HOME and
only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set. It took
153 min 30 s and ended with ``make signoff: failed: power-breakdown``.
The machine also ran the working build's own checks and a CI run for part
of that time. The wall time of each step is given in the table below, from
the lines that ``make signoff`` prints.

=================================  ==========  ==========
Step                               SO4 (s)     SO5 (s)
=================================  ==========  ==========
Partition, to GDS                  3,560       3,372
Sign-off, ``hpb_part``             259         267
Partition views                    38          19
Top, stages to GDS                 1,719       2,138
Top views                          52          34
Sign-off, ``hpb_top``              703         712
Own checks, power and load shares  266         558
Hand-off                           357         1,755
View comparison                    191         354
=================================  ==========  ==========

Release 1.1's row for the partition includes its antenna repair and the
repaired partition's sign-off, which release 1.2 no longer has. The
hand-off now sweeps every input over 15 transitions, which takes most of
its time.

Both sign-off runs, with ``--release``, ended as follows::

    SIGNOFF PASS hpb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hpb_top: 31 passed; not applicable: frozen, rebuilt, faults

Every figure agreed with ``runs/signoff.csv`` (the ``record`` check),
which runs S12 and S13 had written on the working build. The final
netlists and DEF files of both levels are byte for byte those of the
working build, and so are the power tables, the view comparison and the
excerpts under ``runs/excerpts/``.

Three steps failed. ``clock-spread`` (0.517 ns against under 0.5 ns)
and ``antenna-margin`` (11 partition and 15 top nets above 90% of a
required ratio) are open in ``signoff/pending``, which ``make signoff``
reports only where no other step fails. ``power-breakdown`` stopped on a
partition clock net with a driver and no load, which has no parasitics.
The script was fixed to list such a net (commit e320e1f), the checkout
was brought to commit 4a4b491, and ``make power-breakdown`` then passed
in it on the same sign-off runs. Nothing else was run again.

Causes and fixes
----------------

Clock trees. The builder places its H-tree branch points where the
geometry puts them, and in the partition that is over the banks in the
middle of the die. The legalizer then moved 38 tree buffers more than
20 um, the trunk's up to 265 um, which doubled the register spread from
0.38 to 0.74 ns at the tree stage. Each tree cell that lands on a macro is
now moved to the macro's side nearest its nets before legalizing. Every
tree buffer is then sized to the smallest of ``buf_4``, ``buf_8`` and
``buf_16`` whose slew at its loads stays within 0.25 ns at slow (0.15 ns
on partition trunk nets, 0.06 ns at the top), and the branches are
balanced to the median register arrival. The builder's dummy loads, 102
cells and 0.54 mW a partition in release 1.1, are left out. At the top,
a trunk bound of 0.12 ns put the top's registers up to 5.04 ns after the
pin, because the builder balances them to the partitions' internal
latency, which rose from 1.22 to 2.31 ns with the smaller buffers; at
0.06 ns they lie between 3.99 and 4.49 ns.

Gating. The top's 16 queue entries and each partition's 4 intake FIFO and
4 drain buffer entries each got a clock gate, enabled in exactly the
writing cycle, so their registers lose their hold multiplexers. The top's
gates are balanced to the other registers by buffers ahead of the gate,
which also give the gate's enable more time. On the routed top, at slow
with the extracted parasitics of the flow, the 800 queue entry registers
arrive 3.99 to 4.49 ns after the pin (mean 4.34 ns) and the other 3,346
``clk_core`` registers 4.10 to 4.46 ns (mean 4.27 ns). In the flow's own mode the
test inputs are free for hold repair, and their setup paths into the
gates' test enables read -1.08 ns, a gate ahead of the registers' clock;
both are constants in every sign-off mode, so the flow SDC no longer
repairs their setup.

Capacitance. The repair rounds read extracted parasitics, on which
``repair_design`` repairs nothing (EST-0027), and left two data nets at
315 and 332 fF against 300 fF in sign-off. A last partition stage makes
drive 2 of every drive-1 cell that drives more than 270 fF at slow (four
cells).

Register clock spread. The partition's spread is 0.29 ns at the tree
stage and 0.517 ns on the routed layout, against the target of under
0.5 ns. Routing and the repair rounds leave the view table's gated
registers about 0.3 ns before the median. A stage that delayed the early
branches on the routed partition, followed by a repair round, left two
new clock nets open and 15 drivers over their capacitance limit, and was
withdrawn. The figure stays open in ``signoff/pending``.

Antenna margin. The flow repairs with a 10% ratio margin after every
route, but ``repair_antennas`` placed no diode on 11 partition nets and
15 top nets that sit between 90% and 99.4% of a required cumulative-area
ratio. The option was introduced for the partial ratios, which fits what
was seen, but this was not traced in the tool. A diode stage driven by
the margin check was not built. Every antenna rule passes. The own check now covers every net, and
the figure stays open in ``signoff/pending``.

Views. ``write_timing_model`` gives each input one setup and hold value,
right at one transition only. At twice the measured input transition the
release 1.1 views were up to 45 ps optimistic at the partition inputs and
202 ps at ``scan_in[1]``. Each input's setup and hold is now a table over
15 input transitions, corrected at each point.

Before and after
----------------

Every target of release 1.1 and of release 1.2 is given in the table
below, release 1.1 from run SO4 and release 1.2 from run SO5. Power is at
``test=workload``, typical, and timing at slow (setup) and fast (hold).

=========================================  ======================  ======================
Figure                                     Release 1.1             Release 1.2
=========================================  ======================  ======================
Block power (``hpb_top`` ``power_mw``)     149.45 mW               111.63 mW
``hpb_part`` ``clock_power_mw``            9.42 mW                 4.31 mW
``hpb_top`` ``clock_power_mw``             21.77 mW                11.11 mW
Partition register clock spread            0.825 ns                0.517 ns (open)
Partition setup, hold                      +0.083, +0.061 ns       +0.050, +0.065 ns
Top setup, hold                            +0.224, +0.056 ns       +0.077, +0.052 ns
Flat setup, hold                           +0.083, +0.060 ns       +0.050, +0.052 ns
``clk_core`` insertion, flat               1.839 to 3.150 ns       3.111 to 4.494 ns
Bank clock lead over capture               0.033 ns or more        0.145 ns or more
Register clock pin slew, typical           0.074 ns                0.108 ns
Hold buffers, partition and top            1.00%, 1.01%            1.94%, 1.69%
IR drop summed, VDD and VSS                0.293%, 0.304%          0.249%, 0.274%
Throughput, events per cycle               1.9393                  1.9393
Coverage, partition lines and branches     100%, 97.98%            100%, 97.90%
Coverage, top lines and branches           99.40%, 95.74%          99.40%, 95.67%
Mutants, partition all and control         93.3%, 85%              93.3%, 85%
Mutants, top all and control               93.3%, 75%              93.3%, 75%
Cells after synthesis, partition and top   15,383, 24,064          14,604, 22,140
Cell area, partition and top               286,124, 501,487 um2    271,253, 473,818 um2
Nets above 90% of an antenna ratio         17 and 4 (not checked   11 and 15 (open)
                                           then on every net)
Approved cells, DRC, LVS, antenna rules,   pass                    pass
TopMetal2 spacing, scan, four-state reset
Hand-off views, most optimistic port       0.05 ps (hand-off       1.0 ps (hand-off and
                                           condition only)         doubled conditions)
=========================================  ======================  ======================

The power groups of each level are given in the table below in mW. The
top's own groups leave out its four partitions, and the block adds them.

======================  =========  =========  =========  =========  =========  =========
Group                   Partition  Partition  Top, own   Top, own   Block      Block
                        1.1        1.2        1.1        1.2        1.1        1.2
======================  =========  =========  =========  =========  =========  =========
Clock network           9.417      4.314      21.767     11.114     59.435     28.369
Sequential              8.819      7.682      22.107     20.466     57.384     51.193
Combinational           3.683      3.557      6.501      6.442      21.232     20.669
SRAMs                   0.386      0.386      9.854      9.853      11.397     11.396
Total                   22.305     15.938     60.229     47.875     149.448    111.626
======================  =========  =========  =========  =========  =========  =========

The clock group's cells and loads are given in the table below, from
``make power-breakdown``.

======================================  ==============  ==============  ==============  ==============
Component                               Partition 1.1   Partition 1.2   Top 1.1         Top 1.2
======================================  ==============  ==============  ==============  ==============
Tree buffers                            374 buf_16      279 buf_4,      789 buf_16      508 buf_4,
                                                        54 buf_8,                       155 buf_8,
                                                        49 buf_16                       124 buf_16
Dummy loads                             102             0               0               0
Delay buffers                           2               5               13              103
Clock gates                             7               15              1               17
Tree buffers' own power                 5.659 mW        2.014 mW        13.425 mW       4.767 mW
Clock net switching, pins               1.924 mW        0.967 mW        4.613 mW        2.728 mW
Clock net switching, wires              1.241 mW        1.274 mW        3.505 mW        2.996 mW
======================================  ==============  ==============  ==============  ==============


Not checked
-----------

The scan shift simulation checks every chain on the final netlists, but
no ATPG was run. Power is the sign-off's activity-based figure at one
workload and the typical corner; leakage at slow, glitch power and the
clock gates' enable activity at other workloads were not measured.
