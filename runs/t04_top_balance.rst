.. ------------------------------------------------------------------
.. t04_top_balance.rst
.. Runs V2, T15 and S7: the top balanced to the port registers
.. ------------------------------------------------------------------

Runs V2, T15 and S7: the top balanced to the partition's port registers
=======================================================================

Cause
-----

Flat timing of runs S3 and S5 missed hold at the event-lane inputs by
0.166 ns at slow (78 endpoints) and 0.099 ns at fast (82), with no failing
path from a register. The top's tree builder balances its own registers to
a hardened block's ``max_clock_tree_path``, and ``write_timing_model``
gives that as the longest path to any sink in the partition (1.779 ns at
slow). The partition registers that the top exchanges data with sit about
0.5 ns earlier, so flat at slow the top's 4,146 registers came at a mean of
3.179 ns and the partitions' 6,736 at 2.467 ns. The lane budgets count from
the mean arrival over every register in the session, which flat is 0.4 ns
earlier than the top's own, and the lane hold paths into ``u_intake.u_skid``
lost that much.

Fix
---

The partition's views (V2, from the S6 layout) now carry the mean arrival
at the registers on its data ports as the maximum clock tree path and the
earliest as the minimum. Over the 86 port registers, at slow the arrivals
run from 1.076 to 1.275 ns with a mean of 1.218 ns, against 1.251 ns over
all 1,684 sinks. The top was rebuilt from synthesis on these views (T15)
with no change to its scripts.

=====================================  ===================  ===================
Figure (slow)                          S3 and S5            S6 and S7
=====================================  ===================  ===================
View clock tree path, max              1.779 ns             1.218 ns
Delay buffers from the tree builder    25                   13
Top sinks, final layout (flow)         2.94 to 3.39 ns      2.32 to 2.83 ns
Flat mean, top registers               3.179 ns             2.577 ns
Flat mean, partition registers         2.467 ns             2.532 ns
Flat, partition 0 port registers       2.41 to 2.49 ns      2.49 to 2.58 ns
Flat, top registers facing part 0      3.12 to 3.26 ns      2.53 to 2.66 ns
=====================================  ===================  ===================

Result
------

``signoff run signoff/hpb_top.toml`` (S7, commit 39df0a1, on the S6
partition): SIGNOFF PASS, 31 checks, with the outline goal
(``die_area_um2`` 6,446,236 um2) and ``levels`` among them.

====================================  ============  ============
Figure                                S5            S7
====================================  ============  ============
Setup, slow                           +0.326 ns     +0.224 ns
Hold, fast                            +0.045 ns     +0.056 ns
Mean ``clk_core`` arrival, slow       3.03 ns       2.455 ns
Power, workload, typical              149.88 mW     149.45 mW
IR drop, VDD                          0.086%        0.107%
====================================  ============  ============

Own checks on S6 and S7:

=====================================  =====================================
Check                                  Result
=====================================  =====================================
Flat timing, slow, func                setup +0.084 ns, hold +0.201 ns
Flat timing, slow, shift               setup +3.305 ns, hold +0.202 ns
Flat timing, fast, func                setup +3.267 ns, hold +0.060 ns
Flat timing, fast, shift               setup +6.522 ns, hold +0.060 ns
Insertion delay, flat, slow            1.839 to 3.150 ns over 10,882 sinks
Hold share                             1.00% partition, 1.01% top
IR sum                                 VDD 0.293%, VSS 0.304%
Bank clocks                            lead 0.033 ns or more at every corner
=====================================  =====================================

The flat setup slack at slow is now the partition's own worst path
(+0.084 ns). The latest sinks are still the partition's placement-unit
registers (3.150 ns), which the partition's tree spreads over 0.8 ns
(see the record of runs R17 and S6). The kit's stricter antenna deck on
the S7 top GDS reports eight gates on four nets inside the partition at
cumulative ratios of 200.1 to 217.7 against 200, and none on the top's
own nets.
