.. ------------------------------------------------------------------
.. hpb_part_5_bank_clock.rst
.. Runs R17 and S6: bank clocks ahead of capture
.. ------------------------------------------------------------------

Runs R17 and S6: bank clocks ahead of their capture registers
=============================================================

Cause
-----

The specification (section 2.4) requires that no bank's SRAM clock arrive
later than the clock of its read-data capture registers. The signed-off
partition (run S3) broke the rule at both banks of pair 0, at every
corner, as the new own check (``make bank-clock``) reads it on that run's
netlist and parasitics:

============================  =========  =========  =========
Lead of the SRAM clock (ns)   slow       typical    fast
============================  =========  =========  =========
pair 0, bank 0                -0.055     -0.080     -0.070
pair 0, bank 1                -0.046     -0.071     -0.059
pair 1, bank 0                 0.150      0.059      0.032
pair 1, bank 1                 0.224      0.147      0.115
============================  =========  =========  =========

At the tree stage each pair's clock gate is moved to the register tree's
net that clocks its banks 0.1 ns ahead of the capture registers. For pair
0 no such net was found (``gate u_histogram/g_pair[0].u_gate.u_cell: no
tree net early enough``), and the gate stayed on the macro tree at
0.918 ns, behind a 0.417 ns gate delay and two buffer levels.

Fix
---

A stage on the routed partition (``5_6_clock``, ``make clock-part``)
reads the extracted layout, and for each gate whose banks lead their
capture registers by less than 0.1 ns feeds the gate from the latest
ungated tree net that is early enough, through a new ``sg13g2_buf_16``
beside that net's driver. Three attempts on the same database:

=================================================  ============  ==============
Attempt                                            Pair 0 lead   Setup at slow
=================================================  ============  ==============
Gate tied to the register tree's root net          +0.19 ns      -0.086 ns
Through a buffer beside the driver of the net      +0.27 ns      -0.167 ns
The same, then setup repair with buffering         +0.27 ns      +0.059 ns
=================================================  ============  ==============

Tied straight to the root net, the gate's 185 um wire loaded the root of
every register, which moved them all 0.15 ns later and pair 1's banks
with them. Through the buffer, only the gate moves, but its enable check
then had 0.317 ns less time: the path from ``drain_pair`` ends in a
``nand3_1`` driving 0.118 pF into the gate's ``GATE`` pin (1.76 ns). A
repair round bound to the cells' footprints (the flow's ECO rounds)
recovered 0.07 ns of it, so the stage now repairs setup with buffering
allowed before it routes the changed nets. A further ECO round
(``5_7_eco``) found nothing to change.

Result (S6)
-----------

``signoff run signoff/hpb_part.toml`` on commit 39df0a1: SIGNOFF PASS, 30
checks, with the outline goal (``die_area_um2`` 1,245,404 um2) among them.

===================  ============  ============
Figure               S3 (9751c7b)  S6 (39df0a1)
===================  ============  ============
Setup, slow          +0.042 ns     +0.084 ns
Hold, fast           +0.061 ns     +0.061 ns
Power, workload      22.33 mW      22.31 mW
===================  ============  ============

The own check on S6:

============================  =========  =========  =========
Lead of the SRAM clock (ns)   slow       typical    fast
============================  =========  =========  =========
pair 0, bank 0                 0.265      0.152      0.102
pair 0, bank 1                 0.273      0.162      0.113
pair 1, bank 0                 0.150      0.059      0.033
pair 1, bank 1                 0.224      0.147      0.115
============================  =========  =========  =========

Pair 1 bank 0 is the closest, at 33 ps at fast. ``make test-bank-clock``
derates that bank's clock buffer to five times its late delay, and the
check then fails that bank at slow (-0.272 ns).

Clock spread inside the partition
---------------------------------

The partition's register arrivals at slow still spread over 0.8 ns (S6
netlist and parasitics, with the SDC's driving cell on the clock port):
the view table's registers from 1.43 ns, the intake's 1.59 to 1.63 ns,
and the placement unit's ``u_path_t`` operand registers up to 2.26 ns.
The tree was not rebuilt in this round. The top now balances to the
registers on the partition's data ports, which lie within 0.2 ns of each
other (1.076 to 1.275 ns from the partition pin in the slow view), so the
spread inside does not reach the top's paths. Narrowing it would mean a
new tree and a new route of the whole partition.
