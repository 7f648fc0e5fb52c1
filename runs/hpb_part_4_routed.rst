.. ------------------------------------------------------------------
.. hpb_part_4_routed.rst
.. Runs V1, R13 to R16 and S1 to S3: the partition routed and signed off
.. ------------------------------------------------------------------

Runs V1, R13 to R16 and S1 to S3: the partition routed and signed off
=====================================================================

Views with the tree's latency (V1)
----------------------------------

The top's flat timing (run T7) read up to 1.82 ns of clock latency inside
the partition, where its views gave 0.62 to 1.00 ns. The views' session
estimated the wires before it propagated the clocks, and the estimate
leaves the nets of an ideal clock without wires, so every tree net was
timed as a bare pin. With the clocks propagated first, the slow view of
the same database gives a clock-tree path of 1.991 ns, and the registers'
arrivals at slow run from 1.068 to 2.090 ns (mean 1.322 ns). Each view is
still written in a session with its own corner alone.

Antennas at global route, and detailed route (R13)
--------------------------------------------------

Global route now repairs antennas: of 71 nets over the ratio, the router
lifted 54 to a higher layer and gave the rest a diode, with a 10% margin,
so that detailed routing started with 0 known violations. Detailed routing
reached 0 violations in 23 minutes on 4 threads. The check after it found
30 antenna nets, where the routed wires ran lower than the guides; three
rounds of diodes and rerouting brought them to 3, 1 and 0. The whole stage
took 46 minutes, against more than an hour for the first route alone in
run R12.

First sign-off timing (S1)
--------------------------

``signoff run --only timing`` on that layout, after a first repair stage
on nominal parasitics, failed:

- setup at slow by 0.326 ns on 4 endpoints, from ``drain_pair`` to the
  enable of the pair-0 clock gate, through single-drive gates with slews
  of 1.0 to 1.5 ns;
- slew on 49 pins and capacitance on 23 pins at slow;
- 82 ports joined straight to logic, with no buffer.

Sign-off times the slow corner at 1.12 times the extracted capacitance
and the fast corner at 0.88 times it, while the flow had read one nominal
SPEF into its session, which leaves the second corner without
parasitics. Its fast-corner figures were therefore neither sign-off's nor
its own slow figures.

Per-corner parasitics and port buffers (R14, R15)
-------------------------------------------------

The flow now writes one SPEF for each corner, scaled by 1.12, 1.0 and
0.88 (``adjust_rc``), and reads each into its own corner. On the trial top
(run T10) the flow's final setup figure,
-0.184 ns, was the figure that ``signoff run --only timing`` gave on the
same database.

A repair stage that added the port buffers on the routed partition (R14)
changed 526 cells and tore up 756 routed nets. Its incremental global
route overflowed the placement column and led three output-buffer nets
over bank 1, where 13 shorts against the supply straps stayed for 64
passes; the run was stopped. The port buffers are now placed with the
rest of the logic at placement, and the repair stage moves only new and
resized cells.

Two repair rounds (R15) and the full run (S2)
---------------------------------------------

With the port buffers placed (93 of them), the route reached 0 violations
and needed one antenna round. Extracted at 1.12 times the capacitance, the
routed layout missed setup by 1.343 ns at the pair-0 clock-gate enable.
The first repair round (85 cells changed, 192 nets rerouted) met its own
figures, but its reroute and three antenna rounds left -0.087 ns of setup
on 3 endpoints and -0.030 ns of hold on 2 once extracted again. A second
round (14 cells, 27 nets) gave +0.047 ns and +0.059 ns.

The full sign-off run on that layout passed every check but electrical:
four read-data pins of bank 2 drove 74 to 77 fF at slow against their
64 fF limit. ``repair_design`` had buffered each long wire on its Steiner
route, which crosses the bank, and legalization had put the buffer at the
column, a bank's height from the pin.

Read-data buffers beside the pins (R16) and sign-off (S3)
---------------------------------------------------------

Stage 5_5_sram gives each bank output with a load more than 60 um away a
buffer beside its pin, just outside the halo: 36 buffers that
``repair_design`` had left were moved and 35 were inserted where a
capture register or gate stood far from its pin. Only those were
legalized and their 142 nets rerouted (0 violations after one antenna
round). Final, extracted: setup +0.042 ns, hold +0.061 ns.

``signoff run signoff/hpb_part.toml`` on this layout (commit 9751c7b):

========================  =============================================
Check                     Result
========================  =============================================
Verdict                   SIGNOFF PASS, 28 checks passed
Setup, func, slow         +0.0419 ns, drain_pair to the pair-0 gate enable
Hold, func, fast          +0.0611 ns, scan_in[0] to an intake SCD pin
DRC, LVS                  0 violations; every pin on its net
IR drop                   0.19% VDD, 0.21% VSS (limit 1.5% at this level)
Power, test=workload      22.33 mW at typical, 9.44 mW of it clock
Coverage                  lines 100%, branches 97.98%
Mutants                   93.3% caught, 85% of the control set
Cells placed, area        19,806; 286,069 um2 of standard cells
========================  =============================================

The excerpts under ``runs/excerpts/`` give the worst setup and hold paths
of this run and the clock tree summary of the final stage.
