# Larvikite-HPB

Larvikite-HPB is the histo-projection binner of a PET acquisition processor.
It takes prompt coincidences on two 64-bit event lanes, bins each one into
a 32 x 16 tile of one of 16 transaxial view groups, and reads every finished
frame out to the frame DMA as 16 tiles and a trailer on a 64-bit stream in
its own clock domain. It is built on IHP SG13G2 for 118 MHz as one top
level, `hpb_top`, holding four copies of the hardened partition `hpb_part`,
with 20 SRAM macros, from the yield-approved subset of the standard cells.

<img src="runs/hpb_top_clock.png" width="300" alt="Routed hpb_top: spine cell density and clock trees">

The routed top (2,097.36 x 3,073.50 um) with the cell density of its
spine in grey, the `clk_core` tree in red and the `clk_rd` tree in blue
(the trunk wide, leaf nets faint, buffers as dots), and the four
partitions and four table SRAMs. It is drawn by `make picture-top` from
the top of run S7, whose layout equals that of runs SO3 and SO4; the routed
partition is in `runs/hpb_part_routed.png`.

## Release 1.1

Release 1.1 is commit a2471c9. `make signoff` from a clean checkout of that
commit, with `build/` an empty folder and an empty HOME, built the
release 1.0 databases of both levels, repaired the partition for
antennas, and gave SIGNOFF PASS with `signoff run --release` at
`hpb_part`, at the repair's configuration `hpb_part_eco` and at
`hpb_top`, with every own check, the hand-off and the view comparison
passing, in one run of 125 min 27 s (run SO4, `runs/so4_release.rst`).
Later commits change only documents and run records. Nothing is open in
`signoff/pending`.

Changes from release 1.0 (commit 646ddf8, run SO3), whose databases
`make` still builds first:

- Four partition nets, whose gates saw a long Metal2 or Metal3 wire
  before their driver was joined, are routed again by a metal-only stage
  on the release database (`make antenna-part`): a Metal4 jumper next to
  three bank pins, and a Metal5 run to a `nand3` input. Cells, fill,
  netlist, pins, outline, clock tree and LEF are unchanged, which the
  repair's own sign-off configuration checks (`[frozen]`). The top is
  streamed again with the repaired partition merged and signed off in
  full on it. The finding came from a stricter copy of the kit's antenna
  deck that is not part of the project (integration notes, section 7.1).
- The kit's KLayout antenna deck runs as installed in every sign-off run
  (`[decks] own`), on the final GDS of each level.
- The hand-off Liberty views are written per mode and corner and
  corrected port by port, so that no view is more than 5 ps optimistic
  against flat timing at any port group, corner and mode; `make
  compare-views` fails otherwise and runs in `make signoff`. The 1.0
  views were up to 0.215 ns optimistic at the inputs (integration notes,
  section 3.1).
- The excerpts under `runs/excerpts/` give the worst setup and hold path
  of each level and of flat timing, checked against the run's figures.

## Status

Figures in this section come from run SO4 on commit a2471c9;
`runs/runs.csv` lists every run. A run of `make signoff` on the same
commit in a clean checkout whose `build/` already held the release 1.0
stages (built there from commit ad4aad9, whose stage inputs are the
same) passed every step in 45 min 12 s (run SO4b) with the same repaired
database.

RTL freeze: the RTL is frozen at commit 6baed0e (the last change to
`rtl/`, `design.json` and `designs/`). The frozen outlines of both levels
are in the specification, section 9.3, and in the locked limits as goals.

Closed:

- `hpb_part`, `hpb_part_eco` and `hpb_top`: SIGNOFF PASS from `signoff
  run --release`, all checks in func and shift at the slow, typical and
  fast corners, the outline goals and, at the top, `levels` on the
  repaired partition.
- Antennas, at each level: the flow's `check_antennas` after every
  routing step, sign-off's `antenna` check, and the kit's antenna deck as
  installed on the final GDS (sign-off `drc` item `own/antenna`), each
  with nothing reported; the repaired nets keep 10% below every required
  ratio (`make antenna-margin`).
- Flat timing across both levels at slow and fast, in both modes. The
  partition's views give the mean arrival at its port registers as their
  clock tree path, and the top balances its registers to it
  (`runs/t04_top_balance.rst`).
- Each bank's SRAM clock leads its earliest read-data capture register at
  every corner (`runs/hpb_part_5_bank_clock.rst`).
- Hand-off of both levels (`make handoff`), from the repaired partition,
  with Liberty views never more than 5 ps optimistic (`make
  compare-views`), antenna areas on the LEF pins, and a self-contained SDC
  per mode; the integration notes.
- The readout FIFO's reset phases: 1,604 resets across both clocks' periods
  (`make reset-phase`, run in CI).

Still open, outside the sign-off:

- `check_antennas` reads 17 other partition nets above 90% of a required
  ratio (up to 198.8 against 200). They pass every antenna check that was
  run, and were not repaired.
- The partition's register clocks spread over 0.8 ns inside it. Its timing
  is met, and the top balances to its port registers, which lie within
  0.2 ns; a new partition tree was not built.
- The top's sign-off reads the partition by the flow's views, which are
  optimistic at the partition's ports by up to 0.19 ns in hold and
  0.105 ns in setup at slow. Flat timing covers those paths and passes.
- `scripts/flat_timing.tcl` reads each partition's parasitics twice. That
  is right under the project's SDC, which times the design between the
  reads, but counted the wires twice under the hand-off SDC; the view
  comparison adds a timing update and checks the wire capacitance instead
  of a change to the loader.

The targets of the specification and of release 1.1 are given in the table
below with the figures measured.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 8.47 ns, every corner and mode | setup +0.083 ns (slow), hold +0.061 ns (fast), sign-off of the repaired partition | SO4 |
| Clock, top | 8.47 ns and 10.0 ns, every corner and mode | setup +0.224 ns (slow), hold +0.056 ns (fast), sign-off | SO4 |
| Flat timing across both levels | met | setup +0.084 ns (slow), hold +0.060 ns (fast) | SO4, own check |
| clk_core insertion delay, flat | 5.1 ns at slow | 1.839 to 3.150 ns over 10,882 sinks | SO4, own check |
| Bank clock before its capture registers | every corner | lead 0.033 ns or more | SO4, own check |
| Sustained throughput | 1.8 events per cycle | 1.9393 | bench test=workload, SO4 |
| Line and branch coverage | 90% | partition 100% and 97.98%, top 99.40% and 95.74% | SO4 |
| Mutants caught | 85% overall, 70% control | partition 93.3% and 85%, top 93.3% and 75% | SO4 |
| Cells, all levels | about 77,000 | 80,276 logic cells over all levels (sign-off count) | SO4 |
| Outline | frozen | 823.68 x 1,512.00 um and 2,097.36 x 3,073.50 um, goals pass | SO4 |
| Partition utilization | 52% | 50.5% placed (floorplan check) | SO4 |
| Instances outside the approved list | 0 | 0 at both levels, final netlists | SO4, own check |
| Hold buffers | under 10% of cell area | 1.00% partition, 1.01% top | SO4, own check |
| Static IR drop, both levels summed | 3% per rail | VDD 0.293%, VSS 0.304% | SO4, own check |
| DRC, LVS | clean | 0 and clean at both levels, the repaired partition merged into the top | SO4 |
| Antennas | the kit's rules | nothing reported by `check_antennas`, sign-off `antenna` or the kit's antenna deck, at both levels | SO4 |
| Repaired nets, antenna margin | 10% below every required ratio | highest 24.7 against 200 (was 199.4) | SO4, own check |
| Hand-off views against flat timing | never more than 5 ps optimistic | under 0.05 ps at every port group, corner and mode | SO4, `make compare-views` |
| Power, test=workload, typical | reported | partition 22.30 mW, top 149.45 mW (SRAMs 99.07 mW) | SO4 |
| TopMetal2 spacing | 5 um beside wide lines | clean at both levels | SO4, own check |
| Scan chains | 2 a partition, 3 + 1 top | 838 + 838; 1,381, 1,381, 1,380, 96; all shift | SO4, own check |
| Four-state reset simulation | no control output unknown | 0 unknown samples | SO4, own check |

## Building and testing

The project needs the installed tools: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`).
Only SIGNOFF PASS from `signoff` counts as signed off.

The test command, which CI runs, is

    make test

It runs the reference model's unit tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the flow of both
levels through placement with the floorplan and scan checks, the
approved-cell count and its check on a bad netlist, `signoff run --early`
at both levels, the four-state reset simulation, the reset-phase
testbench of the readout FIFO and the scan shift simulation, each own
check with its test on a bad input. A clean checkout with an empty HOME
ran it in 8 min 23 s (run C7, commit 4c9eef9).

`make signoff` rebuilds both levels to GDS from the committed files
(partition: synthesis, floorplan, scan, grid, placement with port
buffers, clock tree, repair, global route with antenna repair, detailed
route, two repair rounds on the extracted layout, bank output buffers,
bank clocks ahead of capture with a third repair round, fill, GDS; then
the partition's views from its final database; then the top with its own
stages and three repair rounds). It runs `signoff run --release` on the
release partition (`hpb_part`), repairs the partition for antennas
(`make antenna-part`, into `build/hpb_part_eco/`), streams and signs off
the repair (`hpb_part_eco`), writes its views, streams the top with it
merged (`build/hpb_top_eco/`) and signs off the top (`hpb_top`). Then
come the own checks (flat timing, insertion delay, hold share,
floorplan, bank clocks, antenna margin of the repaired nets, IR sum,
TopMetal2 spacing, scan shift on the final netlists, four-state reset
simulation, approved-cell count), the hand-off (`make handoff`, into
`build/handoff/`), the comparison of the Liberty views with flat timing
(`make compare-views`) and the excerpts (`make excerpts`, into
`runs/excerpts/`). Each flow stage reruns only when its inputs' content
changes. From a clean checkout it took 125 min 27 s (run SO4); it runs
outside CI. The sign-off runs' main figures are kept in
`runs/signoff.csv`, which `signoff run --record` writes and the `record`
check compares.

Other targets: `make place-part`, `make place-top`, `make pictures`
(`PART_DB`, `TOP_DB`, `PICTURE_LAYERS`), `make picture-top` (`TOP_DEF`),
`make cases` (regenerates the directed case files from the model),
`make own-checks`, `make test-own-checks` (each own check on a bad
input, `test-antenna-margin` and `test-compare-views` among them),
`make test-handoff`, `make test-picture-top`, `make excerpts` (rewrites
`runs/excerpts/` from the sign-off runs and the last `make flat-timing`),
`make test-excerpts`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | The self-checking top-level testbench and the readout FIFO's reset-phase testbench |
| `model/` | Reference model and its unit tests, case generator |
| `tests/cases/` | Test inputs written by the project |
| `doc/` | Specification, interface definition, design review, integration notes |
| `flow/` | ORFS configuration, constraints and the project's Tcl stages |
| `scripts/` | Approved-cell list and count, own checks, hand-off, pictures |
| `signoff/` | Sign-off configurations and locked limits |
| `runs/` | Run table, run records, report excerpts (`runs/excerpts/`: the worst setup and hold path of each level over every mode and corner, and of flat timing, from `make excerpts`), layout pictures, recorded sign-off figures |
