.. ------------------------------------------------------------------
.. z1_release15.rst
.. Release 1.5: the top built again, runs R20 to W15
.. ------------------------------------------------------------------

Release 1.5: the top built again, runs R20 to W15
==================================================

Release 1.5 builds the top again from its RTL, with two changes
(specification, section 15). The merger started the next record while
the last beats of the record before were still in its output register or
the beat slice, so a readout reset dropped and counted both, and it
cleared the dropped-record count when a trailer started, so a dropped
trailer lost the count (review DR-28). The unmeasured TOF rule of release
1.4 moves from the ECO into the RTL. The partition's RTL and scripts are
those of release 1.3. An own check of the clock-tree cell rule is added
(DR-29).

The choice of a new top run over a second ECO follows from the change.
The merger fix replaces the two-bit count of open records by two flags
and changes the next-state and enable logic of the count, state and
output registers, which synthesis has merged across the merger's state
machine, so an ECO would have to rewire logic that no longer exists as
nets, on a database that already holds the TOF ECO's cells. A new run keeps the outline, pins, pin order, floorplan, grid
and clock plan, which come from the same scripts, and is proved against
its own RTL by the equivalence check.

Tests before the layout
-----------------------

``tb/readout_reset_tb.sv`` was written against the rule of the interface
definition, section 6, and run on the merger before and after the fix.
Before the fix every run fails (``make test-readout-reset``)::

    MISMATCH at ... ps: stream resumed at the frame 0 tile of view 15, expected the frame 0 tile of view 11
    MISMATCH at ... ps: frame 0 trailer counts 2 dropped records, expected 1
    MISMATCH at ... ps: frame 2 trailer counts 1 dropped records, expected 4
    MISMATCH at ... ps: frame 16 trailer counts 1 dropped records, expected 255

After the fix all eight runs (four tests at 8.47 and 8.00 ns) pass. The
frame readout was measured on the RTL with balanced traffic at full rate
and ``ro_ready`` high, by a bench outside the repository: 320 to 321
``clk_core`` cycles from a tile's header to its status beat on ``ro_*``,
and 5,204 cycles from a frame end to the trailer's last beat at both
grades (5,176 before the fix, since each record now waits about two
cycles for the one before it to enter the FIFO). Frames of 4,400 cycles
stall the lanes for 797 cycles each.

The first clean-checkout CI run (C21, commit f7608e9) failed at
``bench-part``: the partition's sign-off runs the top bench with the
partition as its instance, and still read the locked bench and directed
case. ``designs/hpb_part.json`` now reads the corrected copy and the
``directed_tof_absent`` case as ``design.json`` does (C22 passed).

Layout
------

The partition was rebuilt on a new machine from an empty build folder
(R20), and its sign-off at both grades with ``--release`` (S22, S23)
passed the record check on the release 1.3 rows of ``runs/signoff.csv``.
Every recorded figure is equal but power (15.370 mW against 15.372 mW at
118 MHz), since the partition's workload run goes through the top's RTL. The top was
built from synthesis on R20's views (T17). The flow's own summaries at
8.00 ns::

    5_1_groute.log   worst slack max -0.546 (before repair), 0.258 (after)
    5_3_eco.log      worst slack max 0.417, worst slack min 0.050
    6_final.log      worst slack max 0.399, worst slack min 0.047
    6_final.log      cells 27438  area 476463 um2  hold buffers 461 (7528 um2, 1.58 %)

Sign-off and checks
-------------------

``signoff run --record`` at ``hpb_top`` (S20) and ``hpb_top_125`` (S21)
gave SIGNOFF PASS with 30 checks each and wrote the new rows of
``runs/signoff.csv``; the synthesised top has 23,076 cells against
22,169 in release 1.3, outside the record's 2%, so the release 1.3 rows
could not stand. ``--release`` and ``--record`` cannot be given together,
and a first attempt with both stopped with ``SIGNOFF ERROR``. The other
``make signoff`` steps were run one by one on the same build (W15), the
checks beside the hand-off as ``make signoff`` runs them, and every step
passed::

    insertion_delay clk_core: 10907 sinks, min 2.416 ns, max 3.964 ns, limit 5.10 ns, 0 over
    clock_cells hpb_top: PASS, clk_core 872 cells, 4167 sinks; clk_rd 27 cells, 96 sinks; 0 breaches
    antenna_margin hpb_top: PASS, 27778 nets checked, 0 above 90% of a required ratio, worst 179.86 of 200.00 on _13016_ (Metal3)
    hold_share hpb_top: 1.58 % of cell area, limit under 10 %: PASS
    drive_report hpb_top: clk_core 8.00 ns, setup paths within 0.80 ns: 272
    paths with a drive-1 cell: 272
    hpb_top: 93505 standard cells (27438 logic), 0 outside the approved list
    compare_views: PASS

The figures of the top against release 1.4 (run SO9, the ECO top) are
given in the table below.

==========================================  ===============  ===============
Figure                                      Release 1.4      Release 1.5
==========================================  ===============  ===============
Setup, top, slow, 8.47 ns                   +0.918 ns        +0.869 ns
Setup, top, slow, 8.00 ns                   +0.448 ns        +0.399 ns
Hold, top, fast                             +0.051 ns        +0.049 ns
Flat setup / hold, 8.47 ns                  +0.710 / +0.033  +0.710 / +0.033
Flat setup / hold, 8.00 ns                  +0.240 / +0.033  +0.240 / +0.033
Block power, 118 MHz                        109.73 mW        109.58 mW
Top clock network, 118 MHz                  11.02 mW         11.02 mW
``clk_core`` insertion, flat                2.440-4.045 ns   2.416-3.964 ns
Hold cells, top                             1.60%            1.58%
IR sum, VDD / VSS                           0.252 / 0.258%   0.247 / 0.250%
Antenna margin, top, worst of 200           179.42           179.86
Top paths within 0.8 ns at 8.00 ns          183              272
  with a drive-1 cell
Clock-tree cells outside the rule           not checked      0
==========================================  ===============  ===============

The top's setup at 8.47 ns is 0.05 ns below release 1.4 and its paths
within 0.8 ns of 8.00 ns rose from 183 to 272, all with a drive-1 cell
and within the 1.0 ns transition limit. The worst path at both grades
runs from the dispatch read pointer ``u_dispatch.read_pointer[0]`` to the
clock gate of a queue entry (``runs/excerpts/hpb_top_setup.txt``). The
near-critical paths were not traced further, since every target holds
with its margin.
