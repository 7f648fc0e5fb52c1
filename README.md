# Larvikite-HPB

Larvikite-HPB is the histo-projection binner of a PET acquisition processor.
It takes prompt coincidences on two 64-bit event lanes, bins each one into
a 32 x 16 tile of one of 16 transaxial view groups, and reads every finished
frame out to the frame DMA as 16 tiles and a trailer on a 64-bit stream in
its own clock domain. It is built on IHP SG13G2 for 118 MHz, with a
125 MHz grade on the same layout, as one top level, `hpb_top`, holding
four copies of the hardened partition `hpb_part`, with 20 SRAM macros,
from the yield-approved subset of the standard cells.

<img src="runs/hpb_top_clock.png" width="300" alt="Routed hpb_top: spine cell density and clock trees">

The routed top (2,097.36 x 3,073.50 um) of release 1.5 with the cell
density of its spine in grey, the `clk_core` tree in red and the `clk_rd`
tree in blue (the trunk wide, leaf nets faint, buffers as dots), and the
four partitions and four table SRAMs. It is drawn by `make picture-top`
from the top of run T17 on the working build; the routed partition of run
R19 is in `runs/hpb_part_routed.png`.

## Release 1.5

Release 1.5 implements the top again from its RTL (specification, section
15), with the partition of release 1.3 unchanged. The top's RTL changes in
two modules:

- `hpb_merger` starts a record only once the last beat of the record
  before it has entered the readout FIFO, and clears the count of dropped
  records only when the trailer carrying it has entered the FIFO whole
  (specification, section 2.6; review DR-28). In release 1.4 a readout
  reset with the last one or two beats of a record still between the
  merger and the FIFO dropped that record and the next one, counted 2,
  and a trailer dropped at a readout reset lost the count it carried.
  The rule is in the interface definition, section 6.
- `hpb_event_decode` places a TOF difference of -4096 (not measured) as 0
  in both orientations (interface definition, section 4.1). Release 1.4
  made this change by an ECO on the routed release 1.3 top.

The top-level testbench is locked and its reference still applies the
release 1.3 TOF rule, so it runs from a copy corrected by
`tb/hpb_tb.patch` (`make bench-copy`), and its directed run reads
`tests/cases/directed_tof_absent` (the directed case's stimulus followed by
the unmeasured TOF case). The readout reset bench `tb/readout_reset_tb.sv`
adds the runs `slice_17`, `slice_18`, `dropped_trailer` and `saturation`.
It is an extra bench of the top configurations, runs on the final
netlists (`make readout-reset-netlist`) and, in CI, on the RTL and on the
merger before the fix, where each run fails (`make test-readout-reset`). A new own check, `make
clock-cells`, walks the `clk_core` and `clk_rd` networks of both final
netlists and fails on any cell other than the tree buffers and inverters
of drive 4 and up and the clock gate `sg13g2_slgcp_1`; `make handoff` runs
it on both hand-off netlists and writes its verdict into the approved-cell
reports (review DR-29).

The release 1.4 ECO (`eco/tof_absent/`: patches, ECO stage scripts, make
files and the configurations `hpb_top_eco` and `hpb_top_eco_125` under
`eco/tof_absent/signoff/`) stays in the tree but outside `make` and CI; it
runs at commit d907109, release 1.4.

### Status of release 1.5

Release 1.5's design, flow and sign-off configurations are those of
commit 432f432. Figures in this section come from the working build of
that commit: the partition flow (run R20) and its sign-off with
`--release` (S22, S23), the top flow (T17), the top's sign-off with
`--record` (S20, S21) and the other `make signoff` steps run one by one
(W15), recorded in `runs/z1_release15.rst`.
`make signoff` from a clean checkout of that commit, with `build/` an
empty folder and an empty HOME, rebuilt both levels and gave SIGNOFF PASS
with `signoff run --release` at `hpb_part` (30 checks), `hpb_part_125`
(30), `hpb_top` (31) and `hpb_top_125` (31), and every own check, the
hand-off and the view comparison passed (run SO10, `runs/so10_release.rst`,
189 min 34 s). Its final netlists and DEF files of both levels are byte for byte
those of the working build.

Closed:

- `hpb_part` and `hpb_part_125`: SIGNOFF PASS with `--release` (30 checks
  each), with the figures of release 1.3 (setup +0.467 / +0.240 ns, hold
  +0.033 ns, partition clock 3.65 mW) but power, 15.370 mW against
  15.372 mW at 118 MHz, whose workload run goes through the top's RTL.
- `hpb_top` and `hpb_top_125`: SIGNOFF PASS with `--release` in run SO10
  (31 checks each, the record agreeing) and with `--record` on the working
  build (30 checks, the record written by those runs), with `equiv`, `gatesim` (the locked bench's 12
  runs on the synthesised and final netlists), `drc`, `lvs` and `levels`
  on the partition's run of the same grade. The readout reset bench is an
  extra bench there, counted for coverage and mutants, and runs on the
  final netlists by `make readout-reset-netlist`.
- Setup at the top +0.869 ns at 8.47 ns (target at least +0.40 ns) and
  +0.399 ns at 8.00 ns; hold +0.049 ns at every corner and mode. Flat
  timing across both levels +0.710 / +0.033 ns at 8.47 ns and +0.240 /
  +0.033 ns at 8.00 ns, set by the partition as in release 1.3. Data-net
  transition within 1.0 ns at every corner and mode of all four
  configurations.
- Power at 118 MHz: block 109.58 mW, partition clock 3.65 mW, top clock
  11.02 mW (goals 128, 6.0 and 12.0 mW); at 125 MHz block 115.93 mW, top
  clock 11.63 mW.
- The readout reset bench passes on the RTL at both grades and on the
  final netlists, and each of its runs fails on the merger before the fix
  (`make test-readout-reset`: resumed at the view 15 tile instead of view
  11 and counted 2; counted 1 instead of 4; counted 1 instead of 255).
- Clock-tree cells (`make clock-cells`): 0 breaches. The partition's
  `clk_core` network holds 306 buf_4, 66 buf_8, 15 buf_16 and 15 clock
  gates over 1,686 sinks; the top's 589 buf_4, 164 buf_8, 102 buf_16 and
  17 clock gates over 4,167 sinks, and its `clk_rd` network 10 buf_8 and
  17 buf_16 over 96 sinks.
  The hand-off's approved-cell reports carry the same verdict for the
  hand-off netlists of both levels (`make handoff`).
- Every other target of release 1.3 at the new top: `clk_core`
  insertion 2.416 to 3.964 ns (limit 5.1 ns), each bank clock ahead of its
  capture registers, register clock spread 0.433 ns, register clock pin
  slew 0.115 ns at typical, hold cells 1.66% and 1.58%, IR sum 0.247% VDD
  and 0.250% VSS, TopMetal2 spacing, antenna margin (worst 178.90 and
  179.86 of 200), scan shift through all 12 chains on the final netlists,
  four-state reset (0 unknown samples), entry gate checks (0 errors), the
  bank clear bench on the RTL and the final partition netlist, 0 cells
  outside the approved list, 1.9393 events per cycle, the power
  breakdown and load shares, the hand-off (`make handoff`: 0 cells
  outside the approved list at every level) and the comparison of its
  Liberty views with flat timing at two conditions (at most 2 ps
  optimistic, against 5 ps).

Still open:

- Paths within a tenth of the period at 8.00 ns still hold drive-1 cells:
  72 of the partition's 88 and all 272 of the top's (`make drive-report`;
  162 in release 1.3), each within the 1.0 ns transition limit.
- Every open item of release 1.3 below stands but the drive-1 count: pair
  1's bank clock lead (`own:bank-lead-125`, the partition is unchanged),
  the top mutant survivors killed only by the own survivor bench, the
  ungated readout FIFO and slot store, the top's sign-off through the
  partition's flow views, and the view comparison at 8.47 ns only.
- The duplicates tool lists about 150 lines of `tb/readout_reset_tb.sv`
  (lane words, random numbers, the reference model's placement) as a
  repeat of `tb/gating_tb.sv`, and the Liberty tokenizer of
  `scripts/clock_cells.py` as a repeat of `scripts/approved_cells.py`.
  They were not folded into shared files, since that would change the
  entry gate bench and the approved-cell script of the release build.

The targets are given in the table below with release 1.5's figures at
both grades (working build of commit 432f432, runs S20 to S23 and W15).

| Target | Specification or release target | Release 1.5, 118 MHz | Release 1.5, 125 MHz |
|---|---|---|---|
| Sign-off with `--release` | SIGNOFF PASS at each configuration | `hpb_part`, `hpb_top` (run SO10) | `hpb_part_125`, `hpb_top_125`, `period_ns` 8.00 (run SO10) |
| Setup, partition / top, slow | met; at 118 MHz at least +0.40 ns | +0.467 / +0.869 ns | +0.240 / +0.399 ns |
| Hold, partition / top, fast | met | +0.033 / +0.049 ns | +0.033 / +0.049 ns |
| Flat timing across both levels, setup / hold | met | +0.710 / +0.033 ns | +0.240 / +0.033 ns |
| Data-net transition, every corner | within the SDC's limit (1.0 ns) | within 1.0 ns | within 1.0 ns |
| Readout reset (interface definition, section 6) | at most one record dropped, counted in the next trailer written, saturating at 255 | `readout_reset_tb` passes on RTL and final netlists | same netlists |
| Clock-tree cells | buffers and inverters of drive 4 and up, and the clock gate | 0 breaches at both levels | same layout |
| Bank SRAM clock lead over capture, slow | every corner; 0.72 ns as derived for 8.00 ns | 0.549, 0.698 ns (pair 1), 0.863, 0.875 ns (pair 0) | same layout |
| Power, block, test=workload, typical | at most 128 mW at 118 MHz | 109.58 mW | 115.93 mW |
| Clock network, partition | at most 6.0 mW at 118 MHz | 3.65 mW | 3.86 mW |
| Clock network, top's own logic | at most 12.0 mW at 118 MHz | 11.02 mW | 11.63 mW |
| clk_core insertion delay, flat | 5.1 ns at slow | 2.416 to 3.964 ns over 10,907 sinks | same layout |
| Partition register clock spread, slow | under 0.5 ns | 0.433 ns | same layout |
| Clock pin slew at a register | 150 ps at typical, Liberty limit at every corner | 0.115 ns | same layout |
| Sustained throughput | 1.8 events per cycle | 1.9393 | (cycle count, no period) |
| Line and branch coverage | 90% | partition 100%, 97.98%; top 99.41%, 96.13% (95.86% by the top bench alone, as the release counts it) | same benches |
| Mutants caught | 85% overall, 70% control | partition 93.3%, 95%; top 93.3%, 70% | same draw |
| Cells, buffers and ties aside | about 77,000 | 76,146 (top 21,014, partition 13,783) | same layout |
| Outline | frozen | 823.68 x 1,512.00 um and 2,097.36 x 3,073.50 um | the same |
| Instances outside the approved list | 0 | 0 at both levels | same layout |
| Hold buffers | under 10% of cell area | 1.66% partition, 1.58% top | same layout |
| Static IR drop, both levels summed | 3% per rail | VDD 0.247%, VSS 0.250% | VDD 0.262%, VSS 0.265% (sum of the two sign-off runs) |
| DRC, LVS, antenna rules | clean | clean at both levels | same layout |
| Antenna margin | 10% below every required ratio | worst 178.90, 179.86 of 200 | same layout |
| Hand-off views against flat timing | at most 5 ps optimistic, two conditions | at most 2 ps optimistic (doubled condition), none at the hand-off condition | views compared at 8.47 ns |
| TopMetal2 spacing | 5 um beside wide lines | clean at both levels | same layout |
| Scan chains | 2 a partition, 3 + 1 top | 839 + 839; 1,387, 1,386, 1,386, 96; all shift | same layout |
| Four-state reset simulation | no control output unknown | 0 unknown samples | (RTL) |
| Entry clock gates | enabled exactly in the writing cycle | 48 entries, 0 errors | (RTL) |
| Bank clear after reset, random SRAM contents | every word 0 | pass on RTL and final netlist | same netlist |

## Release 1.4

Release 1.4 is commit d907109. It took a TOF difference of -4096 as 0 in
both orientations by an ECO on the routed release 1.3 top: 40 cells at
the TOF registers' inputs, repaired, rerouted and signed off with a
`[frozen]` table and goals on the size of the change (45 cells added,
none removed, resized or moved, 165 nets rerouted). `make signoff` from a
clean checkout of that commit gave SIGNOFF PASS with `--release` at all
six configurations of the time, and every own check, both hand-offs and
both view comparisons passed (run SO9, `runs/so9_release.rst`,
`runs/y3_tof_absent_eco.rst`). Its ECO top had setup +0.918 ns at
8.47 ns and +0.448 ns at 8.00 ns, hold +0.051 ns and 109.73 mW at
118 MHz. Release 1.5 carries the same rule in its RTL, and the ECO's
files stay in `eco/tof_absent/`, outside `make` and CI.

## Release 1.3

Release 1.3 is commit 834c9be for its design, flow and sign-off
configurations; later commits change only documents, run records, the
open-item row `own:bank-lead-125` in `signoff/pending` and `.ci/run`, which now calls `make test`, the test command below, in place
of its alias `make ci`. It adds a 125 MHz grade of `clk_core` (8.00 ns) and keeps the 118 MHz grade
signed off, on one layout with the release 1.2 outlines, pins and macro
placement. `make signoff` from a clean checkout of that commit, with
`build/` an empty folder and an empty HOME, built both levels and gave
SIGNOFF PASS with `signoff run --release` at `hpb_part` (30 checks),
`hpb_top` (31), `hpb_part_125` (30) and `hpb_top_125` (31), and
every own check, the hand-off and the view comparison passed (run SO8,
`runs/so8_release.rst`, 168 min 24 s). The RTL is frozen again at commit
e76160b, the last change to `rtl/`. Release 1.2 is commit 7239122 and
builds from that commit; release 1.1 is commit a2471c9 and release 1.0
commit 646ddf8.

The changes from release 1.2 are these, each with its reason.

- Grades (specification, section 14). The flow builds the layout against
  8.00 ns. The configurations `hpb_part` and `hpb_top` sign it off at
  8.47 ns with the release 1.2 power goals; `hpb_part_125` and
  `hpb_top_125` read the same locked limits and SDC, give the period in
  the mode variable `CORE_PERIOD`, hold `period_ns` to 8.00 ns by a goal
  and report power at 125 MHz from the workload run at 8.00 ns.
  `hpb_top_125` reads the `hpb_part_125` run for `levels`. The shared
  settings of each level are in `signoff/hpb_part.common.toml` and
  `signoff/hpb_top.common.toml`.
- SDC. Every figure that follows the period (partition port budgets at
  60% outside, the crossing and reset bounds, scan port delays in func) is
  derived from `CORE_PERIOD`; the lanes keep 3.4 ns and the readout 4.5 ns
  outside. Both SDCs hold every net to a transition of 1.0 ns at every
  corner (an eighth of the period, at most the SRAMs' characterised
  1.0 ns), which the release 1.2 layouts broke on 564 partition and 790
  top pins at slow, up to 2.04 ns (run X8).
- Bank read path (review DR-19, DR-20). Timed at 8.00 ns, the release 1.2
  partition misses its read path by 0.447 ns. The SRAM clock lead over the
  read-data capture registers is derived from the first tree built at
  8.00 ns as 0.72 ns and built on the SRAM side: each pair's gate moves to
  an earlier net of the ungated tree, and the register tree keeps its
  insertion. Every SRAM input path is listed with its slack (`make
  sram-inputs`), and none fell short.
- Bank gate enables registered a cycle ahead (DR-21), since the
  combinational enable from `drain_pair` missed the gate's early clock by
  0.453 ns. The registers reset open; a directed testbench from random
  SRAM contents (`make bank-clear`, `make bank-clear-netlist`) checks that
  every word of every bank drains as 0 after a reset and after a reset in
  mid-drain, on the RTL and the final partition netlist.
- Top RTL for the intake skid and dispatch, whose paths missed 8.00 ns by
  up to 0.379 ns: skid entries load whenever free and ready, the skid's
  split and frame-end decodes are made ahead of it and stored in its
  header, and copies of the skid and dispatch read pointers select the
  wide data (specification, section 14.5).
- Flow. Setup is repaired 0.25 ns past zero on the tree and on the routed
  layout (0.10 ns at global route), with cells free to change footprint
  before routing, so that the repair no longer stops at zero slack.
- New reports: `make sram-inputs` (SRAM paths by pin group at both
  grades), `make drive-report` (cells by drive on every setup path within
  a tenth of the period at 125 MHz), `make bank-paths` (a stage's bank
  leads), and flat timing at 125 MHz (`make flat-timing-125`).
- CI runs `signoff run --early` at all four configurations, the bank
  clear bench with its failure test and the survivor bench with its
  mutated copies.

### Status of release 1.3

Figures in this section come from run SO8 on commit 834c9be. Its sign-off
figures agree with `runs/signoff.csv`, written by runs S16 to S19 on the
working build, and its final netlists, DEF files, power tables, view
comparison and excerpts are byte for byte those of the working build.
`runs/runs.csv` lists every run, and
`runs/so8_release.rst` gives the before-and-after table of every target,
the bank clock leads, the SRAM input paths and the worst paths of each
grade.

Closed:

- `hpb_part`, `hpb_top` (8.47 ns) and `hpb_part_125`, `hpb_top_125`
  (8.00 ns, `period_ns` goal): SIGNOFF PASS from `signoff run --release`,
  every check in func and shift at the slow, typical and fast corners,
  the outline and power goals, the record and, at the tops, `levels` on
  the partition's run of the same grade.
- Setup at 118 MHz: +0.467 ns in the partition and +0.951 ns at the top
  (release 1.2: +0.017 and +0.091 ns), at least the +0.40 ns of the
  release 1.3 target; flat +0.710 ns.
- Setup and hold at 125 MHz with OCV at every corner and mode: partition
  +0.240 / +0.033 ns, top +0.481 / +0.050 ns, flat +0.240 / +0.033 ns.
- Data-net transition within the SDCs' 1.0 ns at every corner and mode
  of all four configurations (sign-off `electrical`); release 1.2 had up
  to 1.64 ns in the partition at slow.
- Power at 118 MHz: block 109.65 mW, partition clock 3.65 mW, top clock
  11.01 mW, within 128, 6.0 and 12.0 mW. At 125 MHz: block 116.01 mW,
  partition 16.27 mW (clock 3.86 mW), top clock 11.63 mW, by group in
  `runs/so8_release.rst`.
- Every release 1.2 target at 118 MHz: flat timing, `clk_core` insertion
  2.435 to 4.027 ns (limit 5.1 ns, the partition's own part at most
  2.164 ns, within its planned 2.40 ns), each bank clock ahead of its
  capture registers at every corner, register clock spread 0.433 ns
  (under 0.5 ns), register clock pin slew 0.107 ns at typical, hold and
  delay cells 1.66% and 1.60%, IR sum 0.252% VDD and 0.258% VSS,
  TopMetal2 spacing, antenna margin (worst 178.90 and 174.58 of 200),
  scan shift, four-state reset, entry gate checks, 0 unapproved cells,
  1.9393 events per cycle on the locked bench, the outline goals, the
  hand-off and `make compare-views` at both conditions.
- The bank clear test from random SRAM contents passes on the RTL and the
  final partition netlist (`make bank-clear`, `make bank-clear-netlist`).

Still open:

- Pair 1's banks lead their capture registers by 0.549 and 0.698 ns at
  slow, short of the derived 0.72 ns (specification, section 14.3): its
  gate lies at the far end of the register trunk, and no earlier net
  gains it 0.1 ns. Its read path keeps +0.240 ns at 8.00 ns, above the
  derivation's 0.1 ns margin; pair 0 leads by 0.863 and 0.875 ns. Three
  moves of the gate were tried (onto the earliest early-enough net at the
  tree stage, onto an earlier net through a new buffer on the routed
  layout, onto the trunk's root, which clocked it later), and the miss
  stands as the row `own:bank-lead-125` in `signoff/pending`; no sign-off
  check or `make signoff` step fails on it.
- Paths within a tenth of the period at 8.00 ns still hold drive-1 cells:
  72 of the partition's 88 and all 162 of the top's (`make drive-report`),
  each within the 1.0 ns transition limit.
- Two mutants survive the top's draw that release 1.2 did not have: the
  clear term of the pair gate enable stuck at 1 (the gate then opens in
  every cycle, which no output shows) and `d2_valid` stuck at 1 in
  `drain_done`; the mutant bars pass (90% overall, 70% control at the
  top). A partition bench in new files (`make survivors`, `make
  test-survivors`) kills both and three older survivors on copies of the
  RTL: the second at the ports, the first only through a checker bound
  into the histogram, one older only by reading the banks directly. Four
  lost-reset survivors cannot be killed by any input that the interface
  allows, since each flop's source is cleared by the same reset an edge
  earlier. The bench reaches inside the design, so it cannot stand as a
  sign-off bench, and the draw's figures stay as measured.
- The readout FIFO and the dispatch slot store stay ungated; the top's
  clock goal at 118 MHz is met without them (11.01 of 12.0 mW).
- The top's sign-off reads the partition by the flow's views; flat timing
  covers the paths across the partition ports at both grades and passes.
- The hand-off views are corrected and compared at 8.47 ns; their arcs do
  not depend on the period, but `make compare-views` was not run at
  8.00 ns.

The targets of the specification and of releases 1.2 and 1.3 are given in
the table below, with release 1.2's figures (run SO7) and release 1.3's at
both grades (run SO8).

| Target | Specification or release target | Release 1.2 | Release 1.3, 118 MHz | Release 1.3, 125 MHz |
|---|---|---|---|---|
| Sign-off with `--release` | SIGNOFF PASS at each configuration | `hpb_part`, `hpb_top` | `hpb_part`, `hpb_top` | `hpb_part_125`, `hpb_top_125`, `period_ns` 8.00 |
| Setup, partition / top, slow | met; at 118 MHz at least +0.40 ns | +0.017 / +0.091 ns | +0.467 / +0.951 ns | +0.240 / +0.481 ns |
| Hold, partition / top, fast | met | +0.075 / +0.053 ns | +0.033 / +0.050 ns | +0.033 / +0.050 ns |
| Flat timing across both levels | met | +0.017 / +0.055 ns | +0.710 / +0.033 ns | +0.240 / +0.033 ns |
| Data-net transition, every corner | within the SDC's limit (1.0 ns) | up to 1.64 ns (no limit set) | within 1.0 ns | within 1.0 ns |
| Bank SRAM clock lead over capture, slow | every corner; 0.72 ns as derived for 8.00 ns | 0.108 ns or more | 0.549, 0.698 ns (pair 1), 0.863, 0.875 ns (pair 0); 0.271 ns or more at fast | same layout |
| Power, block, test=workload, typical | at most 128 mW at 118 MHz | 111.62 mW | 109.65 mW | 116.01 mW |
| Clock network, partition | at most 6.0 mW at 118 MHz | 4.30 mW | 3.65 mW | 3.86 mW |
| Clock network, top's own logic | at most 12.0 mW at 118 MHz | 11.16 mW | 11.01 mW | 11.63 mW |
| clk_core insertion delay, flat | 5.1 ns at slow | 2.980 to 4.378 ns | 2.435 to 4.027 ns over 10,907 sinks | same layout |
| Partition register clock spread, slow | under 0.5 ns | 0.391 ns | 0.433 ns | same layout |
| Clock tree buffers | sized to their load | partition 280 buf_4, 54 buf_8, 48 buf_16; top 508, 153, 129 | partition 302, 66, 15; top 537, 144, 118 | same layout |
| Clock pin slew at a register | 150 ps at typical, Liberty limit at every corner | 0.106 ns | 0.107 ns | same layout |
| Sustained throughput | 1.8 events per cycle | 1.9393 | 1.9393 | (cycle count, no period) |
| Line and branch coverage | 90% | partition 100%, 97.89%; top 99.40%, 95.66% | partition 100%, 97.98%; top 99.41%, 95.83% | same benches |
| Mutants caught | 85% overall, 70% control | partition 93.3%, 85%; top 93.3%, 75% | partition 93.3%, 85%; top 90.0%, 70% | same draw |
| Cells, buffers and ties aside | about 77,000 | 75,766 | 75,256 (top 20,124, partition 13,783) | same layout |
| Outline | frozen | 823.68 x 1,512.00 um and 2,097.36 x 3,073.50 um | the same, goals pass | the same |
| Partition utilization | 52% | 49.4% | 49.7% of the area left by the banks | same layout |
| Instances outside the approved list | 0 | 0 | 0 at both levels | same layout |
| Hold buffers | under 10% of cell area | 1.94%, 1.76% | 1.66% partition, 1.60% top | same layout |
| Static IR drop, both levels summed | 3% per rail | VDD 0.259%, VSS 0.277% | VDD 0.252%, VSS 0.258% | VDD 0.267%, VSS 0.273% (sum of the two sign-off runs) |
| DRC, LVS, antenna rules | clean | clean | clean at both levels, the partition merged into the top | same layout |
| Antenna margin | 10% below every required ratio | worst 177.94, 178.12 of 200 | worst 178.90, 174.58 of 200 | same layout |
| Hand-off views against flat timing | at most 5 ps optimistic, two conditions | at most 1 ps | at most 1 ps, none at the hand-off condition | views compared at 8.47 ns |
| TopMetal2 spacing | 5 um beside wide lines | clean | clean at both levels | same layout |
| Scan chains | 2 a partition, 3 + 1 top | 838 + 838; 1,382 x 3, 96 | 839 + 839; 1,387, 1,386, 1,386, 96; all shift | same layout |
| Four-state reset simulation | no control output unknown | 0 unknown samples | 0 unknown samples | (RTL) |
| Entry clock gates | enabled exactly in the writing cycle | 48 entries, 0 errors | 48 entries in 2 directed runs, 0 errors | (RTL) |
| Bank clear after reset, random SRAM contents | every word 0 | not run | pass on RTL and final netlist | same netlist |

## Release 1.2

Release 1.2 is commit 7239122 for its design, flow and sign-off
configurations, and builds from that commit; the commits after it up to
05fc6e4 change only documents and run records. `make signoff` from a clean checkout of that commit, with `build/` an
empty folder and an empty HOME, built both levels and gave SIGNOFF PASS
with `signoff run --release` at `hpb_part` (30 checks) and `hpb_top`
(31), and every own check, the hand-off and the view comparison passed
(run SO7, `runs/so7_release.rst`). The first build of release 1.2, commit
43c5866 (run SO5, `runs/so5_release.rst`), left the partition's register
clock spread and the antenna margin open; commit 4652be0 adds a last
stage on each routed level that closes both, and commit 7239122 lets the
hand-off views place an output's table where its setup and hold
corrections differ by up to 1 ps (the new top layout put one output
0.53 ps apart, beyond the bound of 0.5 ps). Release 1.1 is commit
a2471c9 and builds from that commit; release 1.0 is commit 646ddf8.

Release 1.2 recovers clock power. In release 1.1 the clock networks took
59.4 mW of the block's 149.45 mW at the workload, in trees built almost
wholly of `sg13g2_buf_16` and in queue entry registers clocked in every
cycle (`runs/power_r11.rst`). Function, outline, pin placement and ports
are unchanged. The changes from release 1.1 are these.

- Clock gates in the RTL, through `hpb_clock_gate`: one for each of the
  top's 16 queue entries (four queues of `QUEUE_DEPTH` 4, 800 registers),
  enabled in exactly the cycle that writes the entry, and one for each of
  a partition's four intake FIFO entries and four drain buffer entries,
  loaded in 10.9% and 1.1% of the workload's cycles. The entry registers
  lose their hold multiplexers. A frame end or TOF scale entry opens one
  gate in each of the four queues together. The RTL freeze is declared
  again at commit a9ea373, the last change to `rtl/`.
- Clock trees from a plan at both levels (specification, section 4.2):
  clusters of 8, every tree buffer sized to its load, trunk nets sized to
  their wire, branches balanced to the median register arrival, tree
  cells kept off the macros, no dummy loads. At the top the queue entry
  gates are balanced to their neighbours, and each partition's pin is
  delayed until its registers meet the top's.
- Antenna repair with a 10% ratio margin after every route at both
  levels, and an own check over every net (`make antenna-margin`), with
  the partition's pins counted at the top through its LEF. The release 1.1
  repair stage on four named nets and its configuration `hpb_part_eco`
  are retired from `make signoff`.
- A partition stage resizes drive-1 cells that the repair rounds
  leave over 270 fF at the slow corner (`make cap-part`).
- A last stage on each routed level (`make margin-part`, `make
  margin-top`). In the partition it puts one buffer ahead of the earliest
  registers' branch, which the routed tree left 0.3 ns before the median,
  and removes a delay buffer that drove nothing; the register clock
  spread falls from 0.517 to 0.391 ns. At both levels it puts a diode
  beside every gate pin within 10% of a required antenna ratio, since the
  flow's repair with a ratio margin placed none on cumulative-area ratios
  up to 198.71 of 200.
- Hand-off Liberty views with setup and hold tables over the input
  transition, corrected on the release 1.2 layout, and `make
  compare-views` at a second condition, twice the load and twice the
  input transition, where no correction was measured.
- New own checks: the partition's register clock spread (`make
  clock-spread`), clock pin slew at every corner (`make clock-slew`), the
  power breakdown (`make power-breakdown`), the registers' load shares at
  the workload (`make load-shares`) and the entry gate checks (`make
  gating`), each with its test on a bad input.

### Status of release 1.2

Release 1.2's figures come from run SO7 on commit 7239122; its record,
with the before-and-after tables of every target and power group, is
`runs/so7_release.rst`, and the table above repeats its figures beside
release 1.3's. Of what it left open, the partition's insertion beyond its
planned 2.40 ns share and the partition's thin setup slack at the bank
pair 0 gate enable (+0.017 ns) are closed in release 1.3; the ungated
readout FIFO and slot store and the top's sign-off through the flow's
partition views remain, as listed above.

## Building and testing

The project needs the installed tools: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`).
Only SIGNOFF PASS from `signoff` counts as signed off.

The test command, which CI runs, is

    make test

It runs the reference model's unit tests, the check that the committed
cases are the generator's output, `signoff run --only
lock,design,bench,mutants,coverage` at both levels (with the corrected
copy of the locked testbench, and the directed entry gate and readout
reset benches among the top's benches), the flow of both levels through
placement with the floorplan and scan checks, the approved-cell count and
the clock-tree cell check each with its check on a bad netlist, `signoff
run --early` at all four configurations, the four-state reset simulation,
the reset-phase testbench of the readout FIFO, the entry gate checks, the
scan shift simulation, the bank clear and survivor benches on the RTL with
their runs on broken and mutated copies, the readout reset bench on the
RTL and its failure on the merger before the fix, and each own check with
its test on a bad input.
`.ci/run` installs what it needs and calls `make test`. A clean checkout
with an empty HOME ran it in 10 min 23 s for
release 1.2 (run C12, commit 7239122), in 14 min 27 s with the checks
of release 1.3 (run C15, commit f6def4e), and in 12 min 45 s through
`make test` on the release 1.3 records (run C16, commit 8620147; run C17
on commit 2a73eec, with the open-item row, in 12 min 55 s), and in 14 min
13 s, 14 min 28 s and 15 min 0 s with the release 1.4 items (runs C18,
C19 and C20, commits 6f59b57, f466dd9 and 7c3557e), and in 17 min 40 s
with the release 1.5 changes (run C22, commit 6745d16; run C23 on commit
709465f in 21 min 23 s beside the release run).

`make signoff` rebuilds both levels to GDS from the committed files
(partition: synthesis, floorplan, scan, grid, placement with port
buffers, clock tree from the plan, repair, global route with antenna
repair, detailed route, two repair rounds on the extracted layout, bank
output buffers, bank clocks ahead of capture with a third repair round,
the capacitance stage, the margin stage, fill, GDS; then the partition's
views from its final database; then the top with its own stages, three
repair rounds and its margin stage). Every detailed route is followed by
antenna repair with a 10% ratio margin, and each margin stage puts a
diode beside every gate pin still within 10% of a required ratio. It
runs `signoff run --release` at all four configurations, the partition's
beside the top's flow and the two top grades side by side, then the own
checks (flat timing at both grades, insertion delay, hold share,
floorplan, bank clocks, register clock spread, clock pin slew, antenna
margin over every net, IR sum, TopMetal2 spacing, scan shift on the final
netlists, the bank clear bench on the RTL and the final partition netlist,
four-state reset simulation, entry gate checks, approved-cell count,
clock-tree cells, the readout reset bench on the final netlists), the
drive and SRAM path reports of the 125 MHz grade, the power breakdown and
load shares (`build/own_checks/power/`) and the excerpts (`make excerpts`,
into `runs/excerpts/`), with the hand-off (`make handoff`, into
`build/handoff/`) and the comparison of the Liberty views with flat
timing at two conditions (`make compare-views`) beside them. A step that
fails but has a row `own:STEP` in `signoff/pending` is reported as open,
and the target then ends with `make signoff: open`. Each flow stage
reruns only when its inputs' content changes. From a clean checkout it
took 189 min 34 s for release 1.5 with 7 sign-off cores (run SO10), 180 min
for release 1.4 with 7 sign-off cores and the ECO beside the
release 1.3 checks (run SO9), 168 min 24 s for release 1.3 with 12
sign-off cores (run SO8) and 159 min 49 s for release 1.2 (run SO7); it
runs outside CI. The sign-off runs' main figures are kept in
`runs/signoff.csv`, which `signoff run --record` writes and the `record`
check compares.

Other targets: `make place-part`, `make place-top`, `make pictures`
(`PART_DB`, `TOP_DB`, `PICTURE_LAYERS`), `make picture-top` (`TOP_DEF`),
`make cases` (regenerates the directed run's case from the model),
`make margin-part`, `make margin-top`,
`make own-checks`, `make test-own-checks` (each own check on a bad
input), `make power-breakdown`, `make load-shares` (and
`load-shares-r11` for the release 1.1 record, given its saved runs),
`make gating`, `make test-gating`, `make test-handoff`, `make
test-picture-top`, `make excerpts`, `make test-excerpts`, `make
bank-clear`, `make bank-clear-netlist`, `make test-bank-clear`, `make
sram-inputs`, `make drive-report`, `make bank-paths` (`BANK_STAGE`), `make
flat-timing-125`.

Release 1.5 targets: `make bench-copy` (the corrected testbench copy),
`make cases-check`, `make readout-reset`, `make readout-reset-netlist`,
`make test-readout-reset`, `make clock-cells`, `make test-clock-cells`.
The release 1.4 ECO targets are in `eco/tof_absent/*.mk`, which `make`
no longer includes; they run at commit d907109.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | The self-checking top-level testbench and the patch that corrects its TOF reference, the readout FIFO's reset-phase testbench, the readout reset bench, the directed entry gate bench and its gate checks, the partition's bank clear and survivor benches with their shared part (`tb/part_bench.svh`) and the survivor bench's gate checker |
| `model/` | Reference model and its unit tests, case generator |
| `tests/cases/` | Test inputs written by the project |
| `tests/power/`, `tests/gating/`, `tests/bank_clear/`, `tests/survivors/`, `tests/readout_reset/` | Load-share monitor and its generator, entry gate runs and their broken copies, bank clear runs and the broken histogram, survivor runs and the mutated RTL copies, readout reset runs and the merger before the fix (build steps shared in `tests/part_bench.sh`) |
| `doc/` | Specification, interface definition, design review, integration notes |
| `flow/` | ORFS configuration, constraints and the project's Tcl stages |
| `scripts/` | Approved-cell list and count, own checks, power breakdown, SRAM path, drive and stage bank reports, hand-off, pictures |
| `eco/tof_absent/` | Release 1.4 ECO, outside `make` and CI (it runs at commit d907109): RTL, model and testbench patches, the unmeasured TOF case, the ECO stage, the make targets of the copy, the ECO and its checks, and its sign-off configurations |
| `signoff/` | Sign-off configurations of both grades (`hpb_part`, `hpb_top` at 118 MHz, `hpb_part_125`, `hpb_top_125` at 125 MHz, each level's shared settings in `*.common.toml`, the top's design, files and extra benches in `hpb_top.design.toml`) and locked limits |
| `runs/` | Run table, run records, report excerpts (`runs/excerpts/`: the worst setup and hold path of each level over every mode and corner, and of flat timing, from `make excerpts`), layout pictures, recorded sign-off figures |
