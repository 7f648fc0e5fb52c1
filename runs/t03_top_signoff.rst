.. ------------------------------------------------------------------
.. t03_top_signoff.rst
.. Runs T8 to T14 and S4 to S5: the top on the final partition views
.. ------------------------------------------------------------------

Runs T8 to T14 and S4 to S5: the top on the final partition views
=================================================================

Trial on corrected views (T8 to T10)
------------------------------------

With the partition's views carrying the tree's latency (run V1), the
top's tree builder balanced the partition pins against the views'
clock-tree path: the pins at 1.23 to 1.31 ns and the top's own sinks at
2.96 to 3.34 ns at slow. Routed and extracted, short scan hops into the
geometry missed hold by 0.173 ns, which the flow had not seen at global
route; that led to the repair stage on the routed database. The same
trial showed that one nominal SPEF read into a two-corner session leaves
the fast corner without parasitics: with one SPEF a corner, scaled as
sign-off scales them, the flow's final setup figure equalled the one of
``signoff run --only timing`` on the same database (-0.18374 ns).

The top on the signed-off partition (T11 to T14)
------------------------------------------------

The views of the signed-off partition (run S3) give a clock-tree path of
1.789 ns at slow. The tree put the partition pins at 1.39 to 1.49 ns and
the top's 4,150 sinks at 2.94 to 3.39 ns. Global route closed with 296
hold buffers, and detailed routing reached 0 violations after two
antenna rounds. Three repair rounds on the routed top followed, because
each round's reroute moved the worst setup path: +0.310 ns before the
first, -0.199 ns after it, -0.055 ns after the second (through a
single-drive buffer at 0.223 pF), +0.308 ns after the third.

The first full run on that layout (S4) failed only capacitance at one
coordinate-table output, 66.29 fF against 64 fF, whose buffer
``repair_design`` had left 259 um away. Stage 5_6_sram, as in the
partition, put a buffer beside each table output with a distant load
(97 buffers, 194 nets rerouted): final, extracted, setup +0.318 ns and
hold +0.045 ns (T14).

Sign-off (S5) and the own checks
--------------------------------

``signoff run signoff/hpb_top.toml`` on this layout (commit 200625a):

========================  ===============================================
Check                     Result
========================  ===============================================
Verdict                   SIGNOFF PASS, 30 checks passed
Setup, slow               +0.3257 ns
Hold, fast                +0.0447 ns
DRC, LVS                  0 violations; every pin on its net
levels                    the partition's run S3 passes on the same GDS
IR drop                   0.086% VDD, 0.072% VSS
Power, test=workload      149.88 mW at typical, 99.16 mW of it in SRAMs
Coverage                  lines 99.40%, branches 95.74%
Mutants                   93.3% caught, 75% of the control set
Cells                     80,276 over all levels, 28,042 placed in the top
========================  ===============================================

The project's checks on the two signed-off layouts:

==================================  ===========================================
Check                               Result
==================================  ===========================================
Flat timing, setup                  +0.043 ns slow, +3.343 ns fast: PASS
Flat timing, hold                   -0.166 ns slow (78 endpoints), -0.099 ns
                                    fast (82): FAIL, every one from an event
                                    lane input port, none from a register
clk_core insertion delay, flat      3.334 ns max over 10,882 sinks: PASS
IR drop, both levels summed         VDD 0.272%, VSS 0.279%: PASS
Hold buffers                        1.00% of cell area at each level: PASS
Approved cells                      0 outside the list at each level: PASS
TopMetal2 spacing                   clean at each level: PASS
Scan shift, final netlists          every chain of both levels: PASS
Four-state reset simulation         0 unknown samples: PASS
==================================  ===========================================

Flat, the lane inputs' budgets count from the mean clock arrival over
every register in the session, 2.48 ns with the partitions' registers,
against 3.03 ns over the top's own, so their hold fails there while the
top's own run passes it. The excerpts under ``runs/excerpts/`` give the
worst paths of S5 and the top's clock summary.
