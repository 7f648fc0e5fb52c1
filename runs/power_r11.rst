.. ------------------------------------------------------------------
.. power_r11.rst
.. Release 1.1 power by group, from run SO4
.. ------------------------------------------------------------------

Release 1.1 power by group
==========================

The binner's top, ``hpb_top``, holds four placed copies of the hardened
partition ``hpb_part`` and four 256x32 coordinate-table SRAMs, and each
partition holds four two-port 512x32 bank SRAMs, on IHP SG13G2 at
118 MHz. Power is the sign-off figure at ``test=workload`` (1.94 events
per cycle), mode ``func``, corner ``typ_1p20V_25C``, with the activity of
the final netlist in the workload simulation.

Every figure here comes from the release 1.1 sign-off runs of run SO4 at
commit a2471c9 (``hpb_part_eco``, the partition as released, and
``hpb_top``), saved read-only. ``scripts/power_breakdown.py`` with
``scripts/clock_caps.tcl`` made the power tables (``make power-breakdown``
from ``scripts/power.mk``, with ``PART_SIGNOFF`` and ``TOP_SIGNOFF`` set to
the saved runs), and ``tests/power/load_shares.sh`` made the register load
shares (``make load-shares-r11``, with ``R11_PART`` and ``R11_TOP`` naming the saved runs).

Power by group
--------------

The groups of each level's sign-off report are given in the table below in
mW. The block column adds four partitions to the top's own logic, and its
total equals the top's ``power_mw``.

===================  =========  =======  =======
Group                Partition  Top      Block
===================  =========  =======  =======
Clock                9.417      21.767   59.435
Sequential           8.819      22.107   57.384
Combinational        3.683      6.501    21.232
Macro, SRAMs         0.386      9.854    11.397
Macro, partitions               89.219
Total                22.305     149.448  149.448
===================  =========  =======  =======

The top's macro group of 99.07 mW is not SRAM power. The report counts
each of the four ``hpb_part`` instances as a macro at its own run's
22.305 mW, so the group holds 89.22 mW of partitions and 9.85 mW of the
four table SRAMs, which is the sum of their rows in ``instances.tsv``
(2.463 mW each). The figure "SRAMs 99.07 mW" in the README's table of
results and in the integration notes, section 6, should read partitions
and SRAMs. All 20 SRAMs of the block take 11.40 mW, and the clock networks
take 59.4 mW, which is 39.8% of the block.

Clock group
-----------

The clock network of each level was traced in its final database from the
clock ports through buffers, inverters and the clock pins of clock gates.
Each cell's internal and leakage power is counted under its kind. The
switching power of each cell's output net is split between the pins that
it drives and the wire, in proportion to their capacitance, the pins from
the typical Liberty and the wire from the SPEF. The split is given in the
table below, in mW, with the cell count or the load in pF.

==============================  ===========  =========  ===========  =========
Component                       Partition    Partition  Top          Top
                                             (mW)                    (mW)
==============================  ===========  =========  ===========  =========
Tree buffers, sg13g2_buf_16     374 cells    5.659      789 cells    13.425
Dummy loads (``clkload*``)      102 cells    0.544      none
Delay buffers (``delaybuf_*``)  2 cells      0.034      13 cells     0.222
Clock gates, sg13g2_slgcp_1     7 cells      0.014      1 cell       0.002
Clock nets, pins                12.546 pF    1.924      27.398 pF    4.613
Clock nets, wires               8.006 pF     1.241      20.788 pF    3.505
Sum                             485 cells    9.417      803 cells    21.767
``clock_power_mw``                           9.417                   21.767
==============================  ===========  =========  ===========  =========

The sums agree with the reports' clock groups to under 0.01%, and the
traced cells are exactly the 485 and 803 that the sign-off counts in its
clock groups. The tree buffers' internal power is 60% of the clock group
in the partition and 62% at the top, near 15.1 uW and 17.0 uW for each
``sg13g2_buf_16``. The inputs of the tree buffers load the clock
nets more than the register clock pins do: 6.449 pF on 372 buffer inputs
against 4.991 pF on 1,676 register pins in the partition, and 13.643 pF
against 12.621 pF on 4,238 pins at the top. The tree buffers include one
cell of another name at each level, ``u_histogram/bank_clock_06918`` from
the partition's bank clock stage and ``wire13596`` from the top's repair.

Tree cells by cell
------------------

The buffers and inverters of the two clock networks are counted by cell in
the table below. The partition's dummy loads are the only inverters and the
only cells under drive 16.

=============  =========  ===========  =========  =====  =====
Cell           Partition  Partition    Partition  Top    Top
               tree       dummy loads  delay      tree   delay
=============  =========  ===========  =========  =====  =====
sg13g2_buf_8   0          12           0          0      0
sg13g2_buf_16  374        23           2          789    13
sg13g2_inv_1   0          23           0          0      0
sg13g2_inv_2   0          16           0          0      0
sg13g2_inv_4   0          26           0          0      0
sg13g2_inv_8   0          2            0          0      0
All            374        102          2          789    13
=============  =========  ===========  =========  =====  =====

Register load shares
--------------------

Each register's load condition was taken from the release 1.1 RTL by Yosys
(``proc``, ``flatten``, ``memory_collect``, ``opt_dff``): its enable, the
write enable and address of a memory word, and the enable of any clock
gate before it. A monitor generated from these conditions
(``tests/power/load_monitor_r11.sv``, written by
``tests/power/load_monitor.py``) is bound into the top and counts the
clk_core cycles in which each condition is true, while the unchanged
testbench runs ``+test=workload`` on the RTL. The run ended with ``BENCH
PASS`` and 1.9393 events per cycle, and counted 68,446 clk_core cycles
from time zero, the same window as the sign-off's activity. The monitor
also counts every cycle in which a register changed after a cycle with
its condition low. There were none, and ``make test-load-shares`` shows
that a queue condition held low is caught (7,479 such cycles).

Every group of 32 bits or more is given in the table below. The loaded
share is the mean over the group's bits, and the next column the share of
cycles in which any of its bits is loaded. A register without an enable
is loaded in every cycle. The partition's shares are those of ``u_part0``,
whose activity the partition's sign-off uses, and the other three copies
are within 0.2 points of it, except ``u_drain.output_data`` (83.07% in
one copy). The power is the sum of the group's register rows in each
level's ``instances.tsv``. ``u_readout_fifo.ro_data`` is counted in clk_rd
cycles (57,974), and 12 of the 648 bits of ``u_dispatch.slot_store`` have
no register in the netlist.

=========  ===============================================  ====  ===========  ==========  ===========  ==========
Level      Register group                                   Bits  Loaded by    Loaded (%)  Any bit (%)  Power (mW)
=========  ===============================================  ====  ===========  ==========  ===========  ==========
Partition  ``u_intake.fifo_entry``                          200   enable       10.93       43.71        0.901
Partition  ``u_drain.buffer_entry``                         128   enable       1.12        4.49         0.653
Partition  ``u_histogram.g_pair[*].g_bank[*].capture_reg``  128   every cycle  100.00      100.00       0.653
Partition  ``u_histogram.g_drop[*].count``                  64    enable       0.00        0.00         0.328
Partition  ``u_intake.input_data``                          50    every cycle  100.00      100.00       0.304
Partition  ``u_placement.u_path_u.u_ysin.product``          32    every cycle  100.00      100.00       0.200
Partition  ``u_placement.u_path_u.u_xcos.product``          32    every cycle  100.00      100.00       0.200
Partition  ``u_placement.u_path_t.u_xsin.product``          32    every cycle  100.00      100.00       0.199
Partition  ``u_placement.u_path_t.u_ycos.product``          32    every cycle  100.00      100.00       0.197
Partition  ``u_histogram.e3_data``                          32    every cycle  100.00      100.00       0.174
Partition  ``u_histogram.forward2_data``                    32    every cycle  100.00      100.00       0.171
Partition  ``u_histogram.forward3_data``                    32    every cycle  100.00      100.00       0.169
Partition  ``u_drain.output_data``                          32    enable       99.96       99.96        0.164
Partition  ``u_drain.skid_data``                            32    enable       4.49        4.49         0.164
Partition  ``u_view_table.g_view[*].sin_entry``             64    clock gate   0.02        0.03         0.085
Partition  ``u_view_table.g_view[*].cos_entry``             64    clock gate   0.02        0.03         0.083
Top        ``u_readout_fifo.entries``                       1040  enable       0.57        9.14         5.242
Top        ``u_dispatch.slot_store``                        648   enable       14.61       87.68        2.889
Top        ``u_queue2.entries``                             200   enable       11.06       39.39        0.882
Top        ``u_queue3.entries``                             200   enable       10.97       38.94        0.877
Top        ``u_queue0.entries``                             200   enable       10.93       39.03        0.875
Top        ``u_queue1.entries``                             200   enable       10.88       38.81        0.874
Top        ``u_intake.u_skid.entry1``                       130   enable       43.93       43.93        0.730
Top        ``u_intake.u_skid.entry0``                       130   enable       43.93       43.93        0.728
Top        ``u_geometry.entry_a``                           50    every cycle  100.00      100.00       0.520
Top        ``u_intake.slot_word0``                          62    every cycle  100.00      100.00       0.472
Top        ``u_geometry.entry_b``                           48    every cycle  100.00      100.00       0.383
Top        ``u_intake.slot_word1``                          47    every cycle  100.00      100.00       0.363
Top        ``u_beat_slice.entry0``                          65    enable       4.57        4.57         0.331
Top        ``u_beat_slice.entry1``                          65    enable       4.57        4.57         0.328
Top        ``u_merger.beat_data``                           64    enable       9.14        9.14         0.325
Top        ``u_geometry.s3_point2``                         32    every cycle  100.00      100.00       0.312
Top        ``u_readout_fifo.ro_data``                       64    enable       10.79       10.79        0.275
Top        ``u_geometry.s3_point1``                         32    every cycle  100.00      100.00       0.258
Top        ``u_geometry.s3_point3``                         32    every cycle  100.00      100.00       0.254
Top        ``u_geometry.s3_point0``                         32    every cycle  100.00      100.00       0.245
Top        ``u_geometry.s3_config_value``                   32    every cycle  100.00      100.00       0.210
Top        ``u_geometry.s2_config_value``                   32    every cycle  100.00      100.00       0.206
Top        ``u_counts.discard``                             32    every cycle  100.00      100.00       0.166
Top        ``u_merger.part_drops2``                         32    enable       0.00        0.00         0.164
Top        ``u_counts.frame_discard``                       32    enable       0.00        0.00         0.164
Top        ``u_counts.outside``                             32    every cycle  100.00      100.00       0.164
Top        ``u_counts.frame_marker``                        32    enable       0.00        0.00         0.164
Top        ``u_counts.marker``                              32    every cycle  100.00      100.00       0.164
Top        ``u_merger.part_drops0``                         32    enable       0.00        0.00         0.163
Top        ``u_merger.part_drops3``                         32    enable       0.00        0.00         0.163
Top        ``u_counts.window``                              32    every cycle  100.00      100.00       0.163
Top        ``u_counts.frame_outside``                       32    enable       0.00        0.00         0.163
Top        ``u_merger.part_drops1``                         32    enable       0.00        0.00         0.163
Top        ``u_counts.frame_window``                        32    enable       0.00        0.00         0.163
Top        ``u_merger.low_word``                            32    enable       8.98        8.98         0.163
Top        ``u_counts.binned``                              32    every cycle  100.00      100.00       0.159
Top        ``u_counts.frame_binned``                        32    enable       0.00        0.00         0.156
=========  ===============================================  ====  ===========  ==========  ===========  ==========

The groups that are loaded in fewer than half of the cycles hold 16.0 mW
of the top's register power and 2.2 mW of the partition's. The largest are
the readout FIFO entries (5.24 mW, loaded in 0.57% of cycles) and the
dispatch slot store (2.89 mW, 14.61%), which the current RTL does not
gate, then the four queues (0.87 to 0.88 mW each, near 11%) and the
partition's intake FIFO entries and drain buffer, which it does. The frame
snapshot counters, the merger's drop counts and the partition's drop counts
are loaded in 1 to 3 cycles of the run.

``make load-shares`` runs the same measurement on the checkout's own RTL,
whose queue, intake FIFO and drain buffer entries each sit behind a clock
gate. On commit 05b9258 the gated entries showed the same shares as the
release 1.1 enables (10.88% to 11.06% for the queues), since the workload
is unchanged. Their power waits for a release 1.2 sign-off run.

Not run or left open
--------------------

- Power is the sign-off's typical figure only, from an activity without
  cell delays, so glitch power is left out.
- A group's power counts its registers alone, with their clock pins, not
  the tree cells that drive them. No saving from gating is claimed here.
- The load shares count from time zero, so the reset and the 512-cycle
  bank clear are in the window, as in the sign-off's activity.
- Register groups under 32 bits were not measured.
