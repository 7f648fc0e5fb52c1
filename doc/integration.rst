.. ------------------------------------------------------------------
.. integration.rst
.. Notes for chip integration of hpb_top
.. ------------------------------------------------------------------

=================================
Larvikite-HPB integration notes
=================================

``hpb_top`` is delivered as a hard macro. In release 1.5 the top is
implemented again from its RTL, and the partition is that of release 1.3
(section 10). The figures below come from runs S20 to S23 and W15 on the
working build of commit 432f432, that is, from the RTL, flow and
configurations of that commit. The sign-off runs of ``hpb_part`` and
``hpb_part_125`` (S22 and S23, with the release bars) and of ``hpb_top``
and ``hpb_top_125`` (S20 and S21) all give SIGNOFF PASS, and run W15 ran
the own checks, the hand-off and the view comparison on that build. The
partition's timing, area, IR drop, clock and antenna figures equal those
of release 1.3 (run SO8). Its power at the workload is 15.370 mW against
15.372 mW, because the workload reaches it through the release 1.5 top.
Each table names the part of those runs that measured it. Figures that
depend on the grade are given at 118 MHz, the grade of every release,
and section 9 gives both grades side by side.

1. Block
========

The block is 2,097.36 x 3,073.50 um in R0, taller than wide, and its outline
is fixed from RTL freeze on (specification, section 9.3). The event lanes,
``clk_core`` and the core-side controls enter on the south edge, and the
readout stream and ``clk_rd`` use the north edge. The ports and their
protocol are defined in the Larvikite-HPB interface definition, sections 2
to 6.

1.1 Pins
--------

The signal pins are given in the table below, from the block's LEF
abstract. Every signal pin is a Metal2 shape on the die edge, and x is the
range of pin centres from the west edge.

====================  =====  =========  ======  ===============
Pins                  Count  Direction  Edge    x (um)
====================  =====  =========  ======  ===============
``ev0_valid``,        66     in / out   south   943.7 to 1037.3
``ev0_ready``,
``ev0_data[63:0]``
``ev1_valid``,        66     in / out   south   1058.9 to 1152.5
``ev1_ready``,
``ev1_data[63:0]``
``clk_core``          1      in         south   1048.8
``rst_core_n``        1      in         south   1047.4
``scan_en``,          2      in         south   845.8, 851.5
``test_mode``
``ro_valid``,         67     in / out   north   999.8 to 1097.8
``ro_ready``,
``ro_last``,
``ro_data[63:0]``
``clk_rd``            1      in         north   1048.8
``rst_rd_n``          1      in         north   1096.3
``scan_in[11:0]``,    24     in / out   both    829.9 to 1267.7
``scan_out[11:0]``
====================  =====  =========  ======  ===============

1.2 Supplies
------------

``VDD`` and ``VSS`` are horizontal TopMetal2 straps across the whole block,
and the block's signals use Metal1 to Metal5 only. The chip grid must
connect to every strap, and must keep 5 um from any TopMetal2 line of the
block that is wider than 5 um where they run side by side for more than
50 um. Each level may use 1.5% of the supply in static drop, so the block
uses at most 3% from its TopMetal2 pins to any cell. The measured drops are
given in the table below (sign-off ``ir``, static, at typical activity,
summed by ``make ir-sum``).

=========  ================  ================  ==========
Rail       Partition         Top               Sum
=========  ================  ================  ==========
``VDD``    0.186%            0.061%            0.247%
``VSS``    0.194%            0.057%            0.250%
=========  ================  ================  ==========

At 125 MHz the sign-off runs of both levels give 0.197% and 0.065% on
``VDD`` (0.262% summed) and 0.205% and 0.060% on ``VSS`` (0.265%).

2. Clocks
=========

The clocks and resets that the chip supplies are given in the table below.

================  ==========  =========================================================
Pin               Edge        Requirement
================  ==========  =========================================================
``clk_core``      south       118 MHz (8.47 ns) or, in the 125 MHz grade,
                              125 MHz (8.00 ns); 40 ns in scan shift
``clk_rd``        north       100 MHz (10.0 ns) from the DMA side, asynchronous to
                              ``clk_core``, 40 ns in scan shift
``rst_core_n``    south       active low, asynchronous, at least 40 ns with both
                              clocks running
``rst_rd_n``      north       active low, asynchronous, at least 40 ns with both
                              clocks running
================  ==========  =========================================================

2.1 Latency inside the block
----------------------------

The mean clock arrival over the block's registers is given in the table
below for each corner, counted from the clock pin with an ``sg13g2_buf_4``
driving it (sign-off ``timing``, the figure ``clock_arrival``). The port
budgets of section 3 count from this arrival. The registers on the lane
and readout ports lie within 0.1 ns of it. The Liberty views carry, as the
clock tree path of each clock pin, the mean arrival at the port registers
(maximum) and the earliest one (minimum), taken without a driving cell.

==============  ========  ========  ========  ===========================
Clock           slow      typical   fast      Liberty, slow (max / min)
==============  ========  ========  ========  ===========================
``clk_core``    3.642 ns  2.255 ns  1.499 ns  3.547 / 3.167 ns
``clk_rd``      0.672 ns  0.419 ns  0.276 ns  0.550 / 0.486 ns
==============  ========  ========  ========  ===========================

``clk_core`` reaches every flop and SRAM clock pin of the block between
2.416 and 3.964 ns after the pin at the slow corner, within the 5.1 ns cap,
through both levels (own check ``make insertion-delay``, flat). The
arrivals do not depend on the grade. They are about 0.3 ns earlier than
in release 1.2 (3.965 ns mean at slow), whose trees were built for
8.47 ns, and about 1.2 ns later than in release 1.1 (2.455 ns), whose
trees were built almost wholly from the largest buffer.

2.2 Balancing the neighbours
----------------------------

The chip must clock the neighbours' registers that exchange data with the
block at the block's port-register arrival, that is, at the arrival of
``clk_core`` at the block pin plus the figure of section 2.1 (3.642 ns at
slow), and likewise for ``clk_rd``. A tree builder that reads the Liberty's
clock tree path does this. Where the chip balances its neighbours' own sinks
to the full 5.1 ns insertion figure, the block's ``clk_core`` pin must be
driven about 1.46 ns at slow after the neighbours' clock pins. A chip tree
that clocks the block pin together with the neighbours' pins leaves the
block's registers about 1.5 ns early, and the port budgets do not then hold.

3. Port timing
==============

The chip must present the inputs and take the outputs within the budgets
of the table below, each counted from the block's mean register arrival of
section 2.1 at the corner being timed. Every minimum is 0. In scan shift
every port has 25% of the shift period. No output depends combinationally
on an input.

=====================  =========  ============  =============
Ports                  Clock      Input delay   Output delay
=====================  =========  ============  =============
``ev0_*``, ``ev1_*``   clk_core   3.4 ns        3.4 ns
``ro_*``               clk_rd     4.5 ns        4.5 ns
``scan_*``             own chain  25%           25%
=====================  =========  ============  =============

The hand-off SDC of each mode states these budgets with the arrivals of
section 2.1 as numbers, chosen by the variable ``hpb_corner``. It agrees
with the project's SDC in ``flow/constraints/`` to within 5 ps on the
worst slack of every port group at every corner and mode, which the
hand-off target checks.

3.1 Liberty views against flat timing
-------------------------------------

Each level's Liberty views are given per mode (``LEVEL_func_CORNER.lib``
and ``LEVEL_shift_CORNER.lib``) and must be read with the hand-off SDC of
the same mode, which names them. Each view is written by
``write_timing_model`` in a session of its own corner and mode, with that
mode's case analysis and clock periods, from the sign-off netlist and
parasitics. The top's views are written from the flat netlists of both
levels, so that its scan chains run through the partitions.

``write_timing_model`` leaves the SDC's derates out of its setup and hold
values, and it must run without the driving cell of the clock pin, so the
internal clock paths start from an ideal edge. The raw views are
therefore optimistic by the amounts in the table below, each the raw
view's worst slack at a port less the block's, the largest over the
ports of the group, in ps, under the hand-off SDC, from ``make
compare-views`` on the release 1.5 hand-off (``view_comparison_raw.txt``,
run W15, written with the 118 MHz period). Functional and shift mode give
the same figures for these groups, to within 0.1 ps. Before correction,
the release 1.2 views were optimistic by up to 320.1 ps (lane setup at
slow) and the release 1.1 views by up to 236.6 ps (lane hold at slow).

=========  ==============================  =====  ======  =======  ======
Level      Port group                      Check  Slow    Typical  Fast
=========  ==============================  =====  ======  =======  ======
hpb_top    lane (``ev0_*``, ``ev1_*``)     setup  211.3   142.6    103.6
hpb_top    lane                            hold   299.6   169.2    100.3
hpb_top    readout (``ro_*``)              setup  163.5   101.8    68.9
hpb_top    readout                         hold   94.9    54.1     28.5
hpb_part   queue (``q_*``)                 setup  89.6    69.6     58.8
hpb_part   queue                           hold   216.0   113.7    63.1
hpb_part   drain (``dr_*``)                setup  128.1   99.2     75.0
hpb_part   drain                           hold   191.2   100.7    56.5
=========  ==============================  =====  ======  =======  ======

Every port is therefore corrected by a measured amount, the block's
slack at that port less the raw view's. An output's clock-to-output
table is moved by the amount measured at the hand-off load and keeps the
slope over load that ``write_timing_model`` gives it. The raw setup and
hold of an input are scalars, which hold at one input transition only,
so each becomes a table over the input's transition. Its points are the
transitions of the standard-cell tables and the midpoints between them,
15 points from 0.0186 to 2.5074 ns, and each is corrected by the amount
measured there with ``set_input_transition``. A view stands for an input
by its pin capacitance, so a driving cell's delay into a long port wire
reads longer in the view than in the block (up to about 0.11 ns at the
top's ``scan_in[2]`` at slow with ``sg13g2_buf_4``). Where the hand-off
driving cell then needs a larger value than the table gives, the whole
table is raised by the difference, so a view is optimistic neither with
that driving cell nor at a set input transition. It is then pessimistic
by that difference at the other, up to 114 ps at the top's
``scan_in[2]`` (setup, slow) and 5 ps at the partition. The corrections,
tables and raises are listed in ``LEVEL_liberty_corrections.txt``. The
release 1.1 views predate the tables and carried scalar input values
corrected at the hand-off SDC alone.

``make compare-views`` times each view as one cell and compares it with
the level timed flat, at slow, typical and fast in both modes and at two
conditions, and fails where a view is more than 5 ps optimistic at any
port. The hand-off condition is the hand-off SDC as delivered (derates
0.95 and 1.05, ``sg13g2_buf_4`` on every input, 10 fF on every output),
at which the corrections are measured. The doubled condition puts 20 fF
on every output and gives every data input a ``set_input_transition`` of
twice the transition that ``sg13g2_buf_4`` gives it in the flat block,
for each edge (that transition is 0.03 to 0.55 ns at slow on the release
1.5 views), while the clock inputs keep the driving cell. No correction
is measured at the doubled condition. There the timer reads each output
table between its first two load points (1 and 23.4 fF at the top, 1 and
93.6 fF in the partition), and each input table between two points of
the sweep, in both cases by linear interpolation, as it reads the
standard cells' own tables. The 5 ps limit of the hand-off condition is
therefore kept at the doubled one.

The table below gives the largest optimism at any port, view less flat
slack in ps, at the worst corner and mode. The release 1.1 views pass at
the hand-off condition and fail at the doubled one, at their inputs'
setup, because their scalar values ignore the slower transition. The
release 1.2 views (run SO7), the release 1.3 views (run SO8) and the
release 1.5 views (run W15) pass at both. The reset inputs' hold is not
timed, because the SDC cuts it.

=========  =========  ===========================  ========================  ========================
Level      Condition  Release 1.1 views            Release 1.2 views         Release 1.5 views
=========  =========  ===========================  ========================  ========================
hpb_part   hand-off   0.0                          0.0                       0.0
hpb_part   doubled    45.0 (``q_data[14]`` setup)  1.0 (drain output setup)  1.0 (drain output setup)
hpb_top    hand-off   0.0                          0.0                       0.0
hpb_top    doubled    202.0 (``scan_in[1]``        1.0 (scan input setup)    2.1 (scan input setup)
                      setup), 23.3 at the lanes
=========  =========  ===========================  ========================  ========================

Earlier comparisons showed the top's shift view 1.9 ns optimistic at the
scan outputs. Of that, 1.715 ns came from the flat reference, which read
each partition's parasitics twice under the hand-off SDC and so counted
every partition wire twice. The flat reference now checks each
partition's wire capacitance against its SPEF.

4. Reset and start-up
=====================

The block synchronizes each reset into both of its clock domains itself,
so the chip may drive either reset from any domain. ``test_mode`` bypasses
the reset synchronizers, and ``scan_en`` opens every clock gate. After
power-up, and after every ``rst_core_n``, the host follows the sequence
below.

1. Assert both resets together for at least 40 ns with both clocks running,
   then release them. ``rst_core_n`` may also be pulsed alone.
2. Wait until ``ev0_ready`` is high. The partitions first clear their
   histogram banks, which takes at most 530 ``clk_core`` cycles.
3. Load all 256 coordinate entries. The coordinate table has no reset
   value, and the block does not clear it.
4. Write every setting that differs from its reset value: the view table,
   the TOF scale and the slab window.
5. Send the first frame start.

A ``rst_core_n`` loses the open frame and any frame still pending. When it
comes alone and a record is open on ``ro_*``, the DMA receives up to two
further beats that were written before the reset and then an abort beat
that ends the record. A ``rst_rd_n`` alone keeps the settings, the
coordinate table and the binning, but loses the records already complete in
the readout FIFO without a count. The record still being written into the
FIFO is dropped and counted in the next trailer, or read out whole if none
of its beats had entered the FIFO (interface definition, section 6).
Readout resumes at the next record's header. The DMA must discard every
record that ends early or whose status beat has its aborted bit set.

5. Scan
=======

The block has 12 scan chains with muxed scan flops. In shift both
``scan_en`` and ``test_mode`` are held high at 25 MHz, and in functional
operation both are held low. The chains of the final netlist are given in
the table below (own check ``make scan-shift-final``, which shifts a
pattern through every chain in a simulation of the final netlists).

=========  ============  ===========  ==============
Chains     Clock         Level        Length (flops)
=========  ============  ===========  ==============
0 to 7     ``clk_core``  partitions   839 each
8          ``clk_core``  top          1,387
9, 10      ``clk_core``  top          1,386 each
11         ``clk_rd``    top          96
=========  ============  ===========  ==============

Chains 0 and 1 belong to ``u_part0``, 2 and 3 to ``u_part1``, 4 and 5 to
``u_part2`` and 6 and 7 to ``u_part3``.

6. Power
========

At the sustained workload of the testbench (1.94 events per cycle) and
the typical corner, the block takes 109.58 mW at 118 MHz (sign-off
``power`` of ``hpb_top``, which counts each partition at its own run's
figure) and 115.93 mW at 125 MHz (``hpb_top_125``, section 9). The groups
at 118 MHz are given in the table below in mW, by ``make
power-breakdown``. Leakage is under 0.01 mW at typical.

====================  ==============  ===========  =========================
Group                 Each partition  Top's own    Block (four partitions
                                                   and the top)
====================  ==============  ===========  =========================
Clock network         3.646           11.018       25.60
Sequential            7.632           20.507       51.03
Combinational         3.706           6.728        21.55
SRAMs                 0.385           9.847        11.39
Total                 15.370          48.100       109.58
====================  ==============  ===========  =========================

In release 1.1 the block took 149.45 mW, of which 59.4 mW was clock
network. Release 1.2 gates the clock of the top's queue entries and of
each partition's intake FIFO and drain buffer entries, which are loaded
in about 11% and 1% of the workload's cycles, and builds both trees from
buffers sized to their loads. In release 1.2 the block took 111.62 mW,
with 28.34 mW of clock network; release 1.3 opens each bank pair's clock
gate from a registered enable and rebuilds the trees against 8.00 ns,
with fewer of the largest buffers in the partition (15 ``sg13g2_buf_16``
against 48). The clock gates' enables follow the event
rate, so a workload with more events per cycle takes more power in the
gated registers.

7. Antennas
===========

Both LEF abstracts give each signal pin the gate area (``ANTENNAGATEAREA``)
and diffusion area (``ANTENNADIFFAREA``) of the cells its net reaches
inside the block, summed from the kit's cell LEF. The chip's antenna check
of nets into the block can therefore count the block's gates. Every input
of the partition carries an ``sg13g2_antennanp`` diode beside its pin.

The antenna checks run on the delivered layout are listed in the table
below. All four pass at both levels.

=====================================  ==========================  ==================================
Check                                  Layout                      Run
=====================================  ==========================  ==================================
The flow's ``check_antennas``          every routed database       each routing stage, after repair
                                                                   with a 10% ratio margin
Sign-off ``antenna`` (the same rule    final database, each level  sign-off, S20 to S23
in the technology LEF)
The kit's KLayout antenna deck         final GDS, each level, the  sign-off ``drc`` check, item
(``antenna.drc`` of the installed      partition merged into the   ``own/antenna``, S20 to S23
kit, as installed)                     top's
Antenna margin, every net, 10% below   final database, each level  ``make antenna-margin``, W15
each required ratio                    (partition pins through
                                       the LEF at the top)
=====================================  ==========================  ==================================

The flow's repair with a 10% ratio margin placed no diode on nets that sat
between 90% and 99.4% of the cumulative-area ratio of 200, the rule that
holds while no diffusion joins the net below the layer (11 partition and
15 top nets in run SO5). A last stage at each level (``5_9_margin`` in the
partition, ``5_7_margin`` at the top, ``flow/scripts/antenna_diodes.tcl``)
reads ``check_antennas -verbose`` over the whole block and puts an
``sg13g2_antennanp`` beside every gate pin within 10% of a required ratio,
whose 2.02 um2 of diffusion puts the pin under the diffusion rule, and
routes those nets again, in rounds until no such pin is left. On the
release 1.5 layouts the partition stage placed 10 diodes, as in release
1.3, and the top's 12, each in one round, and the margin check then finds
no net above 90% of a required ratio: the worst are 178.90 against 200 in
the partition and 179.86 against 200 at the top (release 1.3: 8 diodes
and 174.58 at the top; release 1.2: 12 and 6 diodes, 177.94 and 178.12).
Every net that touches a partition pin at the top is among those checked.
Release 1.1 repaired four named partition nets by a metal-only stage on
its database; that stage was retired with the new layouts of release 1.2.

8. Views
========

The views delivered for each level are listed in the table below. ``make
signoff`` builds them into ``build/handoff/hpb_top/`` and
``build/handoff/hpb_part/``, each with a ``MANIFEST.csv`` that gives every
file's size, SHA-256, commit and run. The partition views are needed only
to re-time or re-verify the block flat.

==========================  ======================================================
View                        How it is made
==========================  ======================================================
GDS                         The final layout of each level, fill included. The
                            top's holds the partitions and SRAMs merged, and
                            its copy of the partition matches the partition's
                            own GDS.
LEF abstract                ``write_abstract_lef`` on the final database, with
                            antenna areas added to the pins (section 7).
Liberty, func and shift,    ``write_timing_model`` in a session of one corner
slow, typ, fast             and mode, from the sign-off netlist and
                            parasitics, corrected port by port to the block's
                            own timing, with each input's setup and hold as
                            a table over its transition (section 3.1). The
                            clock tree path gives the port-register arrival
                            (section 2.1).
Liberty corrections         Every corrected arc with its raw and measured
                            slack (section 3.1).
Netlists                    From the final database: logical (without fill and
                            antenna cells), physical (every cell), and physical
                            with supply pins for LVS. The logical netlist
                            matches sign-off's instance for instance.
SPEF, slow, typ, fast       Sign-off's extraction, with the capacitance taken
                            1.12 times at slow and 0.88 times at fast.
SDC, func and shift         Generated from ``flow/constraints/`` with the clock
                            reference as numbers (section 3). The
                            ``clk_core`` period is read from the Tcl
                            variable ``CORE_PERIOD`` (section 9).
Approved-cell report        Every master with its count at each level and over
                            all levels, the rule that derives the approved list
                            from the installed kit's Liberty, and the count
                            outside it (0).
==========================  ======================================================

CORNER is ``slow`` (1.08 V, 125 C), ``typ`` (1.2 V, 25 C) or ``fast``
(1.32 V, -40 C). The SRAMs' fast views are at -55 C, the kit's nearest.

9. Speed grades
===============

Release 1.3 added a 125 MHz grade of ``clk_core`` (8.00 ns) on one layout
with the same outline, pins and macro placement, and kept 118 MHz
(specification, section 14). The new top of release 1.5 is likewise one
layout for both grades. The figures below come from the sign-off runs at
``hpb_part`` and ``hpb_top`` (S22 and S20, 8.47 ns) and ``hpb_part_125``
and ``hpb_top_125`` (S23 and S21, 8.00 ns), and from the flat timing of
run W15 at both periods.

=========================================  ====================  ====================
Figure                                     118 MHz (8.47 ns)     125 MHz (8.00 ns)
=========================================  ====================  ====================
Worst setup, partition, slow               +0.467 ns             +0.240 ns
Worst setup, top, slow                     +0.869 ns             +0.399 ns
Worst setup, flat, slow                    +0.710 ns             +0.240 ns
Worst hold, partition / top / flat, fast   +0.033 / +0.049 /     +0.033 / +0.049 /
                                           +0.033 ns             +0.033 ns
Block power, test=workload, typical        109.58 mW             115.93 mW
Top clock network                          11.02 mW              11.63 mW
Partition, each (clock network)            15.37 mW (3.65 mW)    16.27 mW (3.86 mW)
=========================================  ====================  ====================

The clock arrivals do not depend on the grade. ``clk_core`` reaches every
sink between 2.416 and 3.964 ns after the pin at slow (``make
insertion-delay``), and its mean arrival over the block's registers is
3.642, 2.255 and 1.499 ns at the slow, typical and fast corners
(``clk_rd``: 0.672, 0.419 and 0.276 ns). Each bank's SRAM clock leads its
earliest read-data capture register by 0.549 to 0.875 ns at slow and
0.271 ns or more at fast (``make bank-clock``), which the read path at
8.00 ns needs (specification, section 14.3).

The lane and readout budgets outside the block are the same at both
grades (3.4 ns and 4.5 ns). The hand-off SDC takes the grade in the Tcl
variable ``CORE_PERIOD``, which must be set to 8.47 or 8.00 before it is
read, and derives the crossing and reset bounds and the scan port delays
from it.

10. Release 1.5
===============

Release 1.5 implements the top again from its RTL (specification,
section 15), by the flow and scripts of release 1.3 and on the same
outline, pins, pin order, floorplan, power grid and clock plan. A TOF
difference of -4096 is placed as 0 in both orientations (interface
definition, section 4.1), which release 1.4 did by an ECO, and the
readout after a reset follows the interface definition, section 6. The
partition, its layout and its views are those of release 1.3.

The top is a new layout, so every top view of the hand-off is new: the
netlists, GDS, SPEF at each corner, LEF abstract and Liberty views, and
the approved-cell report, in ``build/handoff/hpb_top/``. A chip that took
release 1.3 or 1.4 must take all of the top's views together, since the
netlists, parasitics and timing views of the earlier tops do not match
the new GDS. The partition's views are unchanged. The figures of release
1.4 that release 1.5 changes are given in the table below, release 1.4
from run SO9.

=========================================  ====================  ====================
Figure                                     Release 1.4 (SO9)     Release 1.5
=========================================  ====================  ====================
Worst setup, top, slow, 8.47 ns            +0.918 ns             +0.869 ns
Worst setup, top, slow, 8.00 ns            +0.448 ns             +0.399 ns
Worst hold, top, fast                      +0.051 ns             +0.049 ns
Block power at 118 MHz                     109.73 mW             109.58 mW
Block power at 125 MHz                     116.09 mW             115.93 mW
``clk_core`` insertion, flat, slow         2.440 to 4.045 ns     2.416 to 3.964 ns
Worst antenna ratio at the top, of 200     179.42                179.86
=========================================  ====================  ====================

The top's clock network takes 11.02 mW at 118 MHz in both releases.

11. Not analysed
================

No dynamic IR drop, electromigration or crosstalk analysis was run. Flat
timing across both levels covers the slow and fast corners only, while
each level's own sign-off and the comparison of section 3.1 also cover
typical. Power was computed at typical only, from an activity without
cell delays. The power-pin netlist was not checked against the chip's own
decks.
