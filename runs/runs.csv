run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
P1,hpb_part,placement,aa4777d (first sizing),,,,,,,"outline sized at 52% of synthesis and scan area; placed utilization came out at 60.3%"
P2,hpb_part,placement,aa4777d,-0.013,-0.101,-0.345,,,200392,"17% placement growth in the outline; 51.2% placed; setup misses only on scan_en; hold at fast before any hold repair"
P3,hpb_part,placement,44701ea,-0.019,-0.149,-0.354,,,191907,"local reset register; 51.8% placed; setup misses only on scan_en to SCE pins"
T1,hpb_top,synthesis,1508197,,,,,,4055300,"QUEUE_DEPTH 8: 29,491 own cells, 5,038 flops (area includes the partitions' and SRAMs' macro area)"
T2,hpb_top,placement,75420ec,0.007,0.000,,,,454328,"QUEUE_DEPTH 4: 26,093 own cells placed; partition views from its placement (no clock tree)"
B1,hpb_top,bench,3fdb401,,,,,,,"all 12 runs failed on the five-beat trailer; fixed by the six-beat trailer with a status beat"
B2,hpb_top,bench,1508197,,,,,,,"12 runs pass; events_per_cycle 1.9954 at QUEUE_DEPTH 8"
B3,hpb_top,bench,11c434f,,,,,,,"QUEUE_DEPTH 4: 12 runs pass; events_per_cycle 1.9393"
M1,hpb_top,mutants,831c059,,,,,,,"mutants pass both bars; coverage passes"
M2,hpb_part,mutants,831c059,,,,,,,"24 of 30 caught (bar 26); control bar passes; coverage passes"
M3,hpb_part,mutants,(bench of this commit),,,,,,,"26 of 30 caught (bar 26), control 17 of 20; survivors are never-reset pipeline valids reloaded within the minimum reset, the drop counter's saturation and a frame-end wait that the top never lets happen"
M4,hpb_top,mutants,(bench of this commit),,,,,,,"29 of 30 caught, control 16 of 20"
R1,hpb_part,clock tree,(after 44701ea),,,,,,,"buffer every 100 um: 12 buf_16 in series, latest sink 2.463 ns late at slow against the 2.4 ns budget"
R2,hpb_part,clock tree,(after 44701ea),0.023,0.000,0.051,,,269193,"buffer every 200 um: latest sink 2.148 ns; after setup and hold repair, 297 hold buffers (1.80% of cell area)"
R3,hpb_part,global route,(after 44701ea),,,,6687,,,"287 nets with pins in both bands; about 100 routed over banks 1 and 2, where Metal1 to Metal4 are blocked"
R4,hpb_part,global route,(trial placement),,,,13215,,,"band B fenced for the bin-update pipeline, pair 1 and the drain buffer: 134 crossing nets but band A holds 75% of the cells; not kept"
R5,hpb_part,global route,152eb09,,,,3970,,,"column repeaters legalized freely: some pushed out of the column, their wires back over the banks"
R6,hpb_part,global route,152eb09,-1.392,-261.624,-0.047,1013,,,"repeaters held in the column, adjustments 0.05/0.15/0.0/0.05; 29 nets still over a bank; split multiplier paths miss setup"
P4,hpb_part,global route (scratch),44701ea,-1.902,-25.259,,,,,"no placement guidance, ideal clocks, layer adjustment 0.3; 254 nets span both bands; placement unit split between bands"
R7,hpb_part,detailed route,152eb09,,,,1013,32796,,"stopped in the second pass: 34,015 violations after the first, 32,796 halfway through the second; no routed database"
T3,hpb_top,clock tree and repair,0bc631b (back-end stages),0.136,0.000,0.039,,,494439,"partition views from 4_2_repair (latency 0.617 to 1.002 ns); partition pins 1.44 to 1.47 ns, top sinks 2.38 to 2.81 ns late at slow; tables hung on the register tree 0.1 ns ahead of capture"
T4,hpb_top,detailed route,0bc631b (back-end stages),0.055,0.000,0.058,0,4,494673,"global route clean; 4 Metal2 shorts of ro_data pins on the grid's via stacks at the north edge from iteration 6 to 60; stopped"
T5,hpb_top,final,0bc631b (back-end stages),,,-0.455,0,0,494673,"edge stacks under pins removed; routed clean, 11 antenna diodes; table SRAM inputs miss hold on extracted wires (134 endpoints)"
T6,hpb_top,final,0bc631b (back-end stages),-0.155,-0.290,0.051,0,0,497438,"delay cells on 170 table inputs; sign-off figures (logic, timing, layout): setup misses at slow on 3 intake endpoints, with 1.12 times the extracted capacitance"
T7,hpb_top,final,0bc631b (back-end stages),0.081,0.000,0.049,0,0,497519,"setup margin 0.25 ns at global route; sign-off logic, timing and layout pass (setup +0.081 slow, hold +0.049 fast); power and ir not run for want of the partition GDS; flat insertion 3.565 ns max, flat hold -0.179 ns at partition inputs"
M5,hpb_part,mutants,6baed0e,,,,,,,"placement unit split into u and t paths: 28 of 30 caught (2 proved equivalent), control 17 of 20"
M6,hpb_top,mutants,6baed0e,,,,,,,"placement unit split into u and t paths: 28 of 30 caught, control 15 of 20"
P5,hpb_part,placement,6baed0e,0.028,0.000,-0.164,,,,"hierarchical synthesis, 202,369 um2; one region a unit at 52 to 67% padded; every unit in one band or the column; outline 823.68 x 1,512 um"
R8,hpb_part,global route,6baed0e,-0.099,-0.421,-0.037,0,12599,290164,"694 column repeaters on every band-to-band and band-to-column net; detailed routing stopped after its second pass at 9,459"
R9,hpb_part,global route,6baed0e,-0.118,-0.489,-0.233,0,9150,283199,"166 repeaters, only on the 83 nets with every pin west of the column; 4,707 Metal2 shorts after the first pass; stopped"
R10,hpb_part,global route,6baed0e,-0.300,-4.906,-0.173,958,,,"Metal2 adjustment 0.5 over the whole partition: the column overflows; not kept"
R11,hpb_part,global route,6baed0e,-0.010,-0.060,0.068,0,,282573,"0.5 on Metal2 and 0.35 on Metal3 over the bands only; latest clock sink 2.188 ns"
R12,hpb_part,detailed route,6baed0e,,,,0,0,,"route of R11: 7,009 violations after the first pass, 66 after the sixth, 0 after the tenth (59 min); 58 antenna nets, 128 diodes, reroute 1,809 after its first pass and 66 after its fourth when stopped; no routed database saved"
C1,both,placement (CI),5c5a63f,0.028 / 0.075,0.000,,,,,"clean-checkout CI run, 10 min 20 s: partition and top placed on the unit-region partition; top 26,340 own cells, 2,097.4 x 3,073.5 um, aspect 1.465; every CI step passed"
V1,hpb_part,views,c1e27b3,,,,,,,"views written with the clocks propagated before the wire estimate: slow view clock-tree path 1.991 ns (max) against 0.819 ns from the earlier script, whose estimate left the ideal clock nets without wires; registers' arrival 1.068 to 2.090 ns at slow, 0.557 to 1.383 ns at fast"
R13,hpb_part,detailed route,c1e27b3,,,,0,0,,"antennas repaired at global route (71 nets: 54 jumpers, diodes on the rest, 0 left); detailed route 0 violations in 23 min, then 3 antenna rounds on 30, 3 and 1 nets, 0 left; 46 min on 4 threads"
T8,hpb_top,final (trial),c1e27b3,1.414,0.000,-0.173,0,0,498104,"trial on partition views from its global route (view latency 1.992 ns): the tree put the top's sinks at 2.955 to 3.337 ns and the partition pins at 1.228 to 1.310 ns; 277 hold buffers; routed clean; extracted hold misses on short scan hops into u_geometry (TNS -2.720 ns)"
T9,hpb_top,routed repair (trial),603f2b8,0.299,0.000,0.051,0,0,,"first 5_3_eco on T8: 26 hold buffers, 290 nets rerouted, 0 violations and 0 antennas; nominal extraction read into both corners"
S1,hpb_part,sign-off timing,603f2b8,-0.326,,,,,,"signoff --only timing on the first routed partition (R13 and a repair stage with nominal parasitics): setup -0.326 ns at slow on 4 endpoints (drain_pair to the pair-0 clock gate enable, weak gates at 1.12 times the extracted capacitance); hold passes; 49 slew and 23 capacitance pins over at slow; 82 ports without a buffer"
R14,hpb_part,routed repair,603f2b8 (uncommitted eco),-0.148,,0.063,,13,,"repair stage with 1.12 and 0.88 times the extracted capacitance per corner and the port buffers added there: 526 cells changed, 756 nets rerouted; the incremental global route overflowed the column and led three output-buffer nets over bank 1, where 13 shorts with the supply straps stayed for 64 passes; stopped"
T10,hpb_top,routed repair (trial),8681c64,-0.184,-0.184,0.054,0,0,,"5_3_eco on T8 with per-corner parasitics and locked placement: -0.093 ns setup and +0.026 ns hold before, 24 hold buffers and 8 repair buffers, 32 cells changed, 61 nets rerouted, 0 violations; signoff --only timing on its final database: setup -0.18374 ns (u_merger.part[1] to u_part2/dr_ready, the flow's own figure), 1 SRAM output at 64.74 fF against 64"
C2,both,placement (CI),ef83bf7,-0.024 / 0.081,,,,,,"clean-checkout CI run, empty HOME, 8 min 56 s: every step passed; partition with port buffers 18,667 cells placed at 50.5% (floorplan check), placed WNS -0.024 ns on scan_en paths that only the flow's free test mode times; top placed WNS +0.081 ns; all 12 chains shift"
R15,hpb_part,routed repair,392dc86,0.047,0.000,0.059,0,0,284298,"port buffers at placement (93), route 0 violations with 1 antenna round; first repair round from -1.343 ns setup at 1.12 times the capacitance: 85 cells changed, 192 nets rerouted, then -0.087 / -0.030 ns extracted; second round: 14 cells, 27 nets, +0.047 / +0.059 ns"
S2,hpb_part,sign-off (full),392dc86,,,,,,,"full run on R15: routing, antenna, DRC, LVS, power, IR, slack, clocks, crossings, equivalence, gate simulation, coverage and mutants pass; fails only capacitance at 4 bank read-data pins (77.17 fF at slow against 64), and the two pending rows that no longer fail"
R16,hpb_part,bank output buffers,9751c7b,0.042,0.000,0.061,0,0,284806,"5_5_sram: 36 read-data buffers moved beside their pins and 35 inserted, 142 nets rerouted, 0 violations after 1 antenna round; final extracted +0.042 / +0.061 ns, no electrical violation in the flow's report"
S3,hpb_part,sign-off (full),9751c7b,0.042,,0.061,0,0,286069,"SIGNOFF PASS, 28 checks passed: setup +0.0419 ns (slow, drain_pair to the pair-0 clock-gate enable), hold +0.0611 ns (fast), 0 DRC, LVS clean, IR 0.21% (VSS), 22.33 mW at typical on test=workload, lines 100%, branches 97.98%, mutants 93.3% and 85% control; figures recorded in runs/signoff.csv"
T11,hpb_top,routed repair,b9dd96c,-0.199,-1.232,0.052,0,0,,"top rebuilt on the signed-off partition's final views (clock-tree path 1.789 ns at slow); global route +0.177 / +0.053 ns with 296 hold buffers; route 0 violations after 2 antenna rounds; extracted +0.310 / +0.005 ns; first repair round (5 repair buffers, 10 hold buffers, 30 nets rerouted) then -0.199 ns at u_queue1.entries"
T12,hpb_top,routed repair,b9dd96c,-0.055,-0.125,0.052,0,0,,"second round: 2 cells changed, 4 nets rerouted, its own figure +0.308 ns; extracted -0.055 ns at u_queue2.entries, through a single-drive buffer at 0.223 pF and 1.39 ns slew"
T13,hpb_top,routed repair,b9dd96c,0.308,0.000,0.052,0,0,,"third round: 1 cell resized, 2 nets rerouted, no antenna round; extracted +0.308 / +0.052 ns"
T13,hpb_top,routed repair,b9dd96c,0.308,0.000,0.052,0,0,498577,"third round: 1 cell resized, 2 nets rerouted, no antenna round; final extracted +0.308 / +0.052 ns, 306 hold buffers (1.00% of cell area)"
S4,hpb_top,sign-off (full),8e8eedc,0.327,,0.052,0,0,500972,"full run on T13: 29 checks pass (slack, DRC 0, LVS, power 149.8 mW, IR 0.083%, levels on the signed-off partition, 80,276 cells over all levels); fails only capacitance at one table output (u_table1 A_DOUT[21], 66.29 fF against 64)"
T14,hpb_top,table output buffers,200625a,0.318,0.000,0.045,0,0,,"5_6_sram: 97 table read-data buffers beside their pins, 194 nets rerouted, 0 violations; final extracted +0.318 / +0.045 ns, no electrical violation in the flow's report"
S5,hpb_top,sign-off (full),200625a,0.326,,0.045,0,0,502206,"SIGNOFF PASS, 30 checks passed, levels on S3: setup +0.3257 ns (slow), hold +0.0447 ns (fast), 0 DRC, LVS clean, IR 0.086% (VDD), 149.88 mW at typical (SRAMs 99.16 mW), lines 99.40%, branches 95.74%, mutants 93.3% and 75% control, 80,276 cells over all levels; own checks on S3 and S5: flat setup +0.043 ns, flat hold -0.166 ns on lane inputs only, insertion 3.334 ns max, IR sum 0.279% (VSS), hold share 1.00% at each level, TopMetal2 clean, 0 unapproved, all chains shift"
C3,both,test (CI),6870787,,,,,,,"clean-checkout CI run, empty HOME, 8 min 57 s: every step passed"
SO1,both,make signoff,6870787,,,,,,,"make signoff on the working build, every flow stage up to date (none reran): signoff PASS at hpb_part (29 checks, record among them) and hpb_top (31 checks, record among them); every own check passes but flat timing, whose hold fails only on the event-lane input paths; the target ends with 'failed: flat-timing'"
R17,hpb_part,bank clocks (5_6_clock and 5_7_eco),39df0a1,0.059,0.000,0.061,0,0,,"pair 0's gate fed from clk_core_regs through a buf_16 beside its driver, then setup repair with buffering: banks lead their capture registers by 0.265 and 0.273 ns (pair 0), 0.150 and 0.224 ns (pair 1) at slow, from -0.055 and -0.046 ns; tying the gate to the register root net instead moved every register 0.15 ns later (setup -0.086 ns), and the buffer without repair left the gate's enable at -0.167 ns"
S6,hpb_part,sign-off (full),39df0a1,0.084,,0.061,0,0,286124,"SIGNOFF PASS, 30 checks, die_area_um2 goal among them; also with --release (empty pending list); power 22.30 mW; bank clock own check: lead 0.033 ns or more at slow, typical and fast"
V2,hpb_part,views,39df0a1,,,,,,,"clock tree path of the views = port registers (86): slow mean 1.218 ns, earliest 1.076 (was the longest path, 1.779 ns); typ 0.799, fast 0.567; LEF pins carry gate and diffusion areas, every input has a diode (58 of 58)"
T15,hpb_top,rebuilt on V2,39df0a1,0.224,0.000,0.056,0,0,499174,"tree builder inserted 13 delay buffers (was 25); top sinks 2.32 to 2.83 ns, partition pins 1.11 to 1.13 ns at slow (flow, extracted); three repair rounds and table output buffers as before"
S7,hpb_top,sign-off (full),39df0a1,0.224,,0.056,0,0,501487,"SIGNOFF PASS, 31 checks incl. levels on S6 and the die_area_um2 goal; mean clk_core arrival 2.455 ns slow, 1.571 typ, 1.084 fast (clk_rd 0.620, 0.393, 0.265); power 149.45 mW (SRAMs 99.07 mW); IR 0.107%; own checks on S6 and S7: flat timing passes at slow and fast in both modes (setup +0.084 ns, hold +0.060 ns), insertion 1.839 to 3.150 ns, IR sum 0.304% (VSS), hold share 1.00% and 1.01%, bank clocks pass, TopMetal2 clean, 0 unapproved, all chains shift, 0 unknowns; the kit's stricter antenna deck on the top GDS: 8 gates on 4 nets inside the partition at ratios 200.1 to 217.7, none on the top's own nets"
C4,both,test (CI),204eefb,,,,,,,"clean-checkout CI run, empty HOME, 9 min 53 s: every step passed, reset-phase testbench and its failure test among them"
SO2,both,make signoff (clean checkout),39df0a1,0.084,,0.056,0,0,,"make signoff from a clean clone, build/ empty, empty HOME, 7 cores: every step passed in 150 min 51 s; SIGNOFF PASS at hpb_part (30 checks) and hpb_top (31); every own check passes (flat timing, insertion delay, hold share, floorplan, bank clocks, IR sum, TopMetal2 spacing, scan shift, four-state reset, approved cells); final netlists and DEF equal to those of S6 and S7"
S8,hpb_part,sign-off (record),39df0a1,0.084,,0.061,0,0,286124,"signoff run --record on the SO2 build: SIGNOFF PASS, runs/signoff.csv written"
S9,hpb_top,sign-off (record),39df0a1,0.224,,0.056,0,0,501487,"signoff run --record on the SO2 build: SIGNOFF PASS, runs/signoff.csv written"
SO3,both,make signoff (release 1.0),646ddf8,0.084,,0.056,0,0,,"make signoff from a clean clone, build/ empty, empty HOME, 6 cores: every step passed in 131 min 9 s; signoff run --release: SIGNOFF PASS at hpb_part (30 checks) and hpb_top (31), nothing pending; every own check passes with the figures of SO2; make handoff: GDS, netlist, SDC (within 5 ps) and approved-cell checks pass, 0 of 273,127 standard-cell instances outside the list; make compare-views: views up to 0.215 ns optimistic at the lane inputs (slow)"
C5,both,test (CI),06ba017,,,,,,,"clean-checkout CI run, empty HOME, 8 min 53 s: every step passed (rc 0)"
E1,hpb_part,antenna repair (7_antenna),20addf9,0.059,0.000,0.061,0,0,,"metal-only stage on the release database: 4 nets routed again, Metal4 jumper beside A_DIN[7] (pair 1 bank 1), A_ADDR[4] and A_ADDR[6] (pair 0 bank 0), Metal5 run to u_histogram/_2597_/A; 0 router violations, 45,323 instances unchanged, netlist and LEF equal to the release's; check_antennas highest ratio of the four 199.4 -> 24.7 of 200 (antenna-margin passes at 10%); the stricter copy of the kit's deck reports none of them"
S10,hpb_part_eco,sign-off (record),20addf9,0.083,,0.061,0,0,286124,"signoff run --record on the working build: SIGNOFF PASS, 30 checks; frozen 0 changes (4 nets rerouted), the kit's antenna deck (own/antenna) clean; runs/signoff.csv rows written"
S11,hpb_top,sign-off (record),cf28317,0.224,,0.056,0,0,501487,"signoff run --record with the repaired partition's views and GDS merged: SIGNOFF PASS, 30 checks, levels on S10; own/antenna clean on the merged GDS (drc 1,157 s); power 149.448 mW"
H1,both,hand-off (trial),71ad71f,,,,,,,"make handoff (431 s) with per-mode corrected Liberty views from the repaired partition, make compare-views (216 s): PASS, no view more than 0.05 ps optimistic at any port group, corner and mode; test-own-checks and test-handoff pass"
C6,both,test (CI),a2471c9,,,,,,,"clean-checkout CI run, empty HOME, 9 min 17 s: every step passed (rc 0)"
SO4b,both,make signoff (1.0 stages prebuilt),a2471c9,0.083,,0.056,0,0,,"clean clone whose build/ held the release 1.0 stages made there from ad4aad9 (same stage inputs): make signoff SIGNOFF_CORES=4, every step passed in 45 min 12 s; SIGNOFF PASS with --release at hpb_part (30), hpb_part_eco (31) and hpb_top (31); repaired DEF equal to E1's"
SO4,both,make signoff (release 1.1),a2471c9,0.083,,0.056,0,0,,"make signoff from a clean clone, build/ empty, empty HOME, 8 sign-off cores: every step passed in 125 min 27 s; signoff run --release: SIGNOFF PASS at hpb_part (30 checks), hpb_part_eco (31) and hpb_top (31), nothing pending, the kit's antenna deck clean on all three GDS files; every own check passes (antenna margin among them); make handoff from the repaired partition passes; make compare-views passes on 145 rows, no port over 0.05 ps optimistic; figures equal to runs/signoff.csv; DEF and netlists equal to E1, S10 and S11"
C7,both,test (CI),4c9eef9,,,,,,,"clean-checkout CI run, empty HOME, 8 min 23 s: every step passed (rc 0)"
X1,hpb_part,clock tree (experiments),a9ea373,,,,,,,"tree stage on the gated placement, slow corner, placement parasitics: the builder's tree of buf_16 spread late register arrivals 0.38 ns before legalizing and 0.74 ns after, 38 tree buffers moved over 20 um (up to 265 um off the banks); buf_4 leaves under a buf_16 trunk 0.65 ns; the builder's -obstruction_aware (0.71 ns) and -balance_levels changed it by 0.03 ns or less"
X2,hpb_part,clock tree (plan),05b9258,,,,,,,"plan: tree cells over a bank moved to its nearer side in x, sized to load, balanced to the median, extremes trimmed: register spread 0.35 to 0.39 ns at the tree stage"
X3,hpb_part,clock tree (plan as released),ddb7870,,,,,,,"tree cells over a bank moved to the side nearest their nets, no dummy loads: register spread 0.29 ns at the tree stage (283 buf_4, 55 buf_8, 48 buf_16); 0.517 ns on the routed layout (make clock-spread)"
X4,hpb_part,routed clock trim (withdrawn),,,,,,,,"a stage on the routed partition put 9 buffers ahead of early branches and gates, then a repair round against a 260 fF limit: two new clock nets open in sign-off (routing, lvs) and 15 drivers over their capacitance limit; withdrawn"
X5,hpb_top,clock tree (trunk slew),5bad7ab,,,,,,,"top tree stage with the final partition views (2.31 ns internal latency): trunk slew 0.12 ns put the top's registers 3.85 to 5.04 ns from the pin; 0.08 ns 4.11 to 4.58 ns; 0.06 ns 3.97 to 4.36 ns (586 buf_4, 177 buf_8, 126 buf_16), taken"
S12,hpb_part,sign-off (record),40f630c,0.0496,,0.0649,0,0,271253,"signoff run --record on the working build: SIGNOFF PASS, 29 checks; 15.94 mW, clock 4.31 mW (9.42), sequential 7.68 mW; runs/signoff.csv rewritten"
S13,hpb_top,sign-off (record),43c5866,0.0770,,0.0524,0,0,473820,"signoff run --record on the working build: SIGNOFF PASS, 30 checks, levels on S12; block 111.63 mW (149.45), top clock 11.11 mW (21.77); runs/signoff.csv rewritten"
C8,both,test (CI),5bad7ab,,,,,,,"clean-checkout CI run, empty HOME, 10 min 37 s: every step passed (rc 0), the entry gate checks among them"
W12,both,own checks and hand-off,43c5866,0.050,,0.052,,,,"the make signoff steps after signoff-top, one by one on the working build of S12 and S13: every step passed but clock-spread (0.517 ns, listed), antenna-margin (11 and 15 nets above 90%, listed) and power-breakdown (a clock net with no load had no parasitics, fixed in e320e1f, then passed); flat setup +0.050 ns, hold +0.052 ns; insertion 3.111 to 4.494 ns; make handoff 1,767 s; make compare-views 363 s, PASS at both conditions, at most 1 ps optimistic"
C9,both,test (CI),e347f76,,,,,,,"clean-checkout CI run, empty HOME, 10 min 29 s: every step passed (rc 0)"
SO5,both,make signoff (release 1.2),43c5866,0.050,,0.052,0,0,,"make signoff from a clean clone, build/ empty, empty HOME, 8 sign-off cores, 153 min 30 s: signoff run --release SIGNOFF PASS at hpb_part (30 checks) and hpb_top (31), record agreeing; block 111.63 mW, partition clock 4.31 mW, top clock 11.11 mW; every own check, make handoff and make compare-views pass but clock-spread (0.517 ns) and antenna-margin (11 and 15 nets), open in signoff/pending, and power-breakdown, which stopped on an unloaded clock net and passed in the same clone after the script fix e320e1f (checkout at 4a4b491); netlists and DEF equal to S12, S13"
C10,both,test (CI),89827b8,,,,,,,"clean-checkout CI run, empty HOME, 10 min 20 s: every step passed (rc 0)"
X6,hpb_top,margin stage (trial on the SO5 top),4652be0,,,,,,,"margin_top.tcl on a copy of the release 1.2 top database of SO5 (5_6_sram): round 1 put 16 diodes beside gate pins above 90% of a required ratio; their new routes broke the rule on 2 nets (244.23 of 200 at worst), round 2 put 2 more diodes, round 3 found none; repair_antennas -ratio_margin 10 and 30 on the SO5 partition database reported 0 violations, 99 placed diodes on so many nets that legalization failed (DPL-0036)"
X7,hpb_part,margin stage (5_9_margin),4652be0,,,,,0,,"working build: u_histogram/delaybuf_0_clk_core (buf_16, no load) removed; clkbuf_spread_1 (buf_4, 0.174 ns) ahead of clkbuf_leaf_3_clk_core, which clocks the view table's g_view[1] gate (32 registers at 2.235 ns against a median of 2.551 ns); 12 diodes in one round; then final, GDS and views"
S14,hpb_part,sign-off (record),4652be0,0.0170,,0.0745,0,0,271287,"signoff run --record on the working build: SIGNOFF PASS, 29 checks; 15.92 mW, clock 4.30 mW; worst setup the bank pair 0 gate enable from drain_pair (+0.050 ns in S12); runs/signoff.csv rewritten"
S15,hpb_top,sign-off (record),4652be0,0.0912,,0.0529,0,0,474291,"signoff run --record on the working build, top rebuilt from synthesis on the new partition views, 6 diodes in 5_7_margin: SIGNOFF PASS, 30 checks, levels on S14; block 111.62 mW, top clock 11.16 mW; runs/signoff.csv rewritten"
C11,both,test (CI),4652be0,,,,,,,"clean-checkout CI run, empty HOME, 9 min 47 s: every step passed (rc 0)"
SO6,both,make signoff (stopped),4652be0,0.017,,0.075,0,0,,"make signoff from a clean clone, build/ empty, empty HOME, 8 sign-off cores: partition built in 3,511 s and SIGNOFF PASS with --release (30 checks), views, top built in 2,332 s; stopped after views-top once make handoff on the working build had stopped at the top's scan_out[10] (setup and hold corrections 0.53 ps apart, bound 0.5 ps)"
W13,both,own checks and hand-off,7239122,0.017,,0.055,,,,"the make signoff steps after signoff-top, on the working build of S14 and S15: every step passed; clock-spread 0.391 ns; antenna-margin 0 nets above 90% (worst 177.94 and 178.12 of 200); flat setup +0.017 ns, hold +0.055 ns; insertion 2.980 to 4.378 ns; bank lead 0.108 ns or more; make handoff first stopped on 4652be0 at the top's scan_out[10] (corrections 0.53 ps apart, bound 0.5 ps), then passed on 7239122; make compare-views PASS at both conditions, at most 1 ps optimistic"
C12,both,test (CI),7239122,,,,,,,"clean-checkout CI run, empty HOME, 10 min 23 s: every step passed (rc 0)"
SO7,both,make signoff (release 1.2),7239122,0.017,,0.055,0,0,,"make signoff from a clean clone, build/ empty, empty HOME, 8 sign-off cores, 159 min 49 s: every step passed; signoff run --release SIGNOFF PASS at hpb_part (30 checks) and hpb_top (31), record agreeing with S14, S15; block 111.62 mW, partition clock 4.30 mW, top clock 11.16 mW; clock-spread 0.391 ns; antenna-margin 0 nets above 90% at both levels; make handoff and make compare-views pass (at most 1 ps optimistic); netlists and DEF equal to S14, S15, W13"
X8,both,timing at 8.00 ns (release 1.2 layouts),502f73f (SDC),-0.453,,,,,,"signoff run hpb_part_125 and hpb_top_125 --only timing on the release 1.2 working build (layouts of 7239122) with the SDC of 502f73f: partition -0.453 ns (drain_pair to the pair 0 gate enable), read path -0.447 ns (pair 1 bank 0), 46 endpoints; top -0.379 ns (skid read pointer to slot_outside1), -0.257 ns (ev0_valid to 97 skid entry bits), -0.165 ns (dispatch read pointer to a queue gate enable), 78 endpoints; data-net transition 1.0 ns: 564 partition and 790 top pins over at slow, worst 2.039 ns"
X9,hpb_part,first clock tree at 8.00 ns,502f73f (0.1 ns rule),,,,,,,"4_1_cts built against 8.00 ns with the release 1.2 bank rule (0.1 ns), timed on estimated wires by the script that became scripts/bank_paths.tcl: leads 0.658, 0.720, 0.385, 0.361 ns; read slacks +0.839, +0.806, +0.205, +0.463 ns; access 7.089 ns at slow with the derate; the bank clock lead is derived from it as 0.72 ns"
X10,hpb_part,release 1.2 tree at 8.00 ns,7239122 (layout),,,,,,,"the release 1.2 4_1_cts database timed at 8.00 ns the same way: pair 1 bank 0 lead 0.264 ns, read slack -0.012 ns, against -0.447 ns at sign-off (X8), so 0.435 ns lost to routing, extraction and the bank output buffers"
C13,both,test (CI),502f73f,,,,,,,"clean-checkout CI run, empty HOME, SIGNOFF_CORES=4 beside two flow runs: every step passed in 932 s (rc 0), early checks at all four configurations"
R18,hpb_part,build at 8.00 ns,502f73f,0.140,0.000,0.033,0,0,271211,"synthesis to GDS at 8.00 ns, bank clock lead 0.72 ns: tree leads 0.553, 0.501, 0.642, 0.806 ns; global route no overflow, +0.114 ns; routed repair 0.15 ns past zero; sign-off hpb_part PASS +0.398 ns (dr_ready to u_drain output data, short of the +0.40 target) and hpb_part_125 +0.140 ns (read path pair 1 bank 0, lead 0.50 after the routed gate move made it later) with power open (the workload ran at 8.47 ns); rebuilt as R19"
R19,hpb_part,rebuild from the routed repair,e76160b,0.240,0.000,0.033,0,0,271206,"from 5_3_eco: repair 0.25 ns past zero, +0.184 and +0.276 ns after the two rounds; 5_6_clock moved pair 0's gate (lead 0.86 ns) and left pair 1's, whose earlier net gained it under 0.1 ns (lead 0.55 ns); final extracted +0.240 / +0.033 ns at 8.00 ns"
S16,hpb_part,sign-off (record),e76160b,0.4672,,0.0333,0,0,271206,"signoff run hpb_part --record on the working build (R19): SIGNOFF PASS, 29 checks; 15.37 mW, clock 3.65 mW, IR 0.194%; worst setup dr_ready to u_drain output data"
S17,hpb_part_125,sign-off (record),e76160b,0.2397,,0.0333,0,0,271206,"signoff run hpb_part_125 --record on the same layout: SIGNOFF PASS, 29 checks; period 8.00 ns; 16.27 mW and clock 3.86 mW at 125 MHz; worst setup the read path of pair 1 bank 0"
T16,hpb_top,build at 8.00 ns,e76160b,0.481,0.000,,0,,475527,"synthesis to GDS on the views of R19, setup repair 0.25 ns past zero: global route -0.623 ns before repair and +0.065 ns after, routed extracted +0.454 ns, final +0.481 ns at 8.00 ns; 466 hold buffers (1.60%)"
S18,hpb_top,sign-off (record),e76160b,0.9511,,0.0499,0,0,478864,"signoff run hpb_top --record on the working build (T16): SIGNOFF PASS, 30 checks, levels on S16; block 109.65 mW, top clock 11.01 mW, 75,256 cells over all levels; mutants 90% overall and 70% control, two new survivors (pair gate clear term stuck at 1, d2_valid stuck at 1 in drain_done)"
S19,hpb_top_125,sign-off (record),e76160b,0.4811,,0.0499,0,0,478864,"signoff run hpb_top_125 --record on the same layout: SIGNOFF PASS, 30 checks, levels on S17; period 8.00 ns; block 116.01 mW and top clock 11.63 mW at 125 MHz; worst setup the skid header pointer to in_ready"
W14,both,own checks and hand-off,e76160b,0.240,,0.033,,,,"the make signoff steps after the sign-off runs, one by one on the working build of S16 to S19: every step passed; flat +0.710 / +0.033 ns at 8.47 ns and +0.240 / +0.033 ns at 8.00 ns; insertion 2.435 to 4.027 ns; bank leads at slow 0.863, 0.875, 0.549, 0.698 ns (0.271 ns or more at fast); clock spread 0.433 ns; clock pin slew 0.107 ns at typical; hold and delay cells 1.66% and 1.60%; IR 0.252% / 0.258%; antenna worst 178.90 and 174.58 of 200; scan chains 839 and 1,387/1,386/1,386/96 shift; bank clear on RTL and final netlist; hand-off on a484fab and compare-views pass, at most 1 ps optimistic"
C14,both,test (CI),d5a04ab,,,,,,,"clean-checkout CI run, empty HOME, 8 sign-off cores beside the hand-off of W14: every step passed in 828 s (rc 0)"
C15,both,test (CI),f6def4e,,,,,,,"clean-checkout CI run, empty HOME, 8 sign-off cores: every step passed in 867 s (rc 0), the survivor bench and its mutated copies among them"
SO8,both,make signoff (release 1.3),834c9be,0.240,,0.033,0,0,,"make signoff from a clean clone, build/ empty, empty HOME, 12 sign-off cores, 168 min 24 s: every step passed; signoff run --release SIGNOFF PASS at hpb_part (30 checks), hpb_part_125 (30), hpb_top (31) and hpb_top_125 (31), record agreeing with S16 to S19; setup +0.467/+0.951 ns at 8.47 ns and +0.240/+0.481 ns at 8.00 ns (partition/top), hold +0.033/+0.050 ns; block 109.65 mW at 118 MHz and 116.01 mW at 125 MHz; netlists, DEF, power tables, view comparison and excerpts equal to the working build (S16 to S19, W14)"
C16,both,test (CI),8620147,,,,,,,"clean-checkout CI run, empty HOME, .ci/run calling make test: every step passed in 765 s (rc 0); 8620147 changes only documents, run records and .ci/run from the release commit 834c9be"
C17,both,test (CI),2a73eec,,,,,,,"clean-checkout CI run, empty HOME, .ci/run calling make test, with the row own:bank-lead-125 in signoff/pending: every step passed in 775 s (rc 0)"
Y1,hpb_top,ECO for unmeasured TOF (5_8_eco) and sign-off,6f59b57 (working copy),0.475,,0.051,0,0,,"release 1.3 routed top before fill, working build: 40 cells of the netlist step, 0 swept, 141 nets rerouted, 4 diodes; repair on nets without parasitics (EST-0027) found no slew violation; sign-off at hpb_top_eco and hpb_top_eco_125 failed electrical (14 pins over, worst tof_absent0_keep_*/C 1.126 ns at slow) and design (13 bench runs, at most 12); equiv, frozen, drc and lvs passed"
Y2,hpb_top,ECO with placement estimate and 15% slew margin,6f59b57 (working copy),0.469,,0.051,0,0,,"repair on placement-estimated parasitics: 1 resize, 1 buffer; the flow's extraction still gave 1.03 ns on tof_absent0_low2 at slow, so not signed off"
Y3,hpb_top,ECO with 40% slew margin and sign-off,6f59b57,0.448,,0.051,0,0,,"5 slew violations on the estimate, 2 resizes of new cells, 5 buffers; 45 cells added, 0 removed, 160 nets rerouted by the stage (165 in sign-off), 3 diodes; SIGNOFF PASS at hpb_top_eco (31 checks) and hpb_top_eco_125 (31) with --record: setup +0.918/+0.448 ns, hold +0.051 ns, block 109.73 mW, top clock 11.02 mW at 118 MHz; TOF register paths at 8.00 ns +1.858 -> +1.342 ns setup, +0.238 -> +0.368 ns hold"
C18,both,test (CI),6f59b57,,,,,,,"clean-checkout CI run, empty HOME, .ci/run calling make test with the patched model tests, the patched bench and the unmeasured TOF case's failure on the frozen RTL: every step passed in 853 s (rc 0)"
C19,both,test (CI),f466dd9,,,,,,,"clean-checkout CI run, empty HOME, .ci/run calling make test: every step passed in 868 s (rc 0)"
SO9,both,make signoff (release 1.4),d907109,0.240,,0.033,0,0,,"make signoff from a clean clone, build/ empty, empty HOME, 7 sign-off cores, release 1.3 checks and the ECO side by side, 180 min 0 s: every step passed; signoff run --release SIGNOFF PASS at hpb_part (30 checks), hpb_part_125 (30), hpb_top (31), hpb_top_125 (31), hpb_top_eco (32) and hpb_top_eco_125 (32), record agreeing; ECO top setup +0.918/+0.448 ns (8.47/8.00 ns), flat +0.710/+0.240 ns, hold +0.051 ns (flat +0.033); 45 cells added, 0 removed, 165 nets rerouted; block 109.73 mW at 118 MHz; every own check on the ECO top, make handoff-eco and make compare-views-eco pass; netlists, DEF and sign-off figures equal to the working build (S16 to S19, Y3)"
C20,both,test (CI),7c3557e,,,,,,,"clean-checkout CI run, empty HOME, .ci/run calling make test on the release 1.4 record: every step passed in 900 s (rc 0)"
R20,hpb_part,rebuild on a new machine,9287fc6,0.240,0.000,0.033,0,0,271206,"make gds-part from an empty build folder; the partition's inputs are those of release 1.3; its sign-off figures (S22, S23) equal S16 and S17 but power, 15.370 against 15.372 mW, whose workload runs through the top RTL"
C21,both,test (CI),f7608e9,,,,,,,"clean-checkout CI run, empty HOME: failed at bench-part in 328 s: the partition's sign-off still ran the locked bench and the locked directed case, which expect -4096 negated"
S22,hpb_part,sign-off (release),6745d16,0.4672,,0.0333,0,0,271206,"signoff run hpb_part --release on R20: SIGNOFF PASS, 30 checks, record agreeing with the release 1.3 rows; 15.37 mW, clock 3.65 mW"
S23,hpb_part_125,sign-off (release),6745d16,0.2397,,0.0333,0,0,271206,"signoff run hpb_part_125 --release on R20: SIGNOFF PASS, 30 checks; 16.27 mW at 125 MHz"
C22,both,test (CI),6745d16,,,,,,,"clean-checkout CI run, empty HOME, .ci/run calling make test with the corrected bench copy, the readout reset bench and its failure test, the clock-tree cell test and the cases check: every step passed in 1,060 s (rc 0)"
T17,hpb_top,new run of the top from the release 1.5 RTL,26a973c,0.399,0.000,0.047,0,,476463,"synthesis to GDS on the views of R20 with the merger and TOF changes in the RTL: global route +0.258 ns after repair, routed extracted +0.417 ns, final +0.399 ns at 8.00 ns; 461 hold buffers (1.58%); clock-tree cells 0 breaches"
S20,hpb_top,sign-off (record),26a973c,0.8691,,0.0495,0,0,478711,"signoff run hpb_top --record on T17: SIGNOFF PASS, 30 checks, levels on S22; block 109.58 mW, top clock 11.02 mW, 76,146 cells over all levels, 23,076 synthesised top cells (22,169 in release 1.3); mutants 93.3% overall and 70% control; coverage 99.41% lines, 96.13% branches with the extra benches"
S21,hpb_top_125,sign-off (record),26a973c,0.3991,,0.0495,0,0,478711,"signoff run hpb_top_125 --record on T17: SIGNOFF PASS, 30 checks, levels on S23; block 115.93 mW and top clock 11.63 mW at 125 MHz"
W15,both,own checks and hand-off,432f432 (records uncommitted),0.240,,0.033,,,,"the make signoff steps after the sign-off runs, one by one on the working build of R20, T17 and S20 to S23, checks beside the hand-off: every step passed; flat +0.710 / +0.033 ns at 8.47 ns and +0.240 / +0.033 ns at 8.00 ns; insertion 2.416 to 3.964 ns; clock-tree cells 0 breaches at both levels and in the hand-off; readout reset bench on the final netlists; IR 0.247%/0.250%; antenna worst 178.90/179.86; 272 top paths within 0.8 ns at 8.00 ns with drive-1 cells; hand-off 0 unapproved, compare-views at most 2 ps optimistic"
C23,both,test (CI),709465f,,,,,,,"clean-checkout CI run, empty HOME, .ci/run calling make test, beside the release run SO10: every step passed in 1,283 s (rc 0)"
SO10,both,make signoff (release 1.5),432f432,0.240,,0.033,0,0,,"make signoff from a clean clone, build/ empty, empty HOME, 7 sign-off cores, partition sign-off beside the top flow and checks beside the hand-off, 189 min 34 s: every step passed; signoff run --release SIGNOFF PASS at hpb_part (30 checks), hpb_part_125 (30), hpb_top (31) and hpb_top_125 (31), record agreeing; final netlists and DEF of both levels equal to the working build (R20, T17); clock-tree cells 0 breaches, readout reset bench on the final netlists, make handoff and make compare-views pass"
