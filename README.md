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
the top of run S7, whose layout equals that of run SO3; the routed
partition is in `runs/hpb_part_routed.png`.

## Release 1.0

Release 1.0 is commit 646ddf8. `make signoff` from a clean checkout of
that commit, with `build/` an empty folder and an empty HOME, ran every
stage of both levels, both sign-off runs with the release bars
(`signoff run --release`, SIGNOFF PASS at `hpb_part` and `hpb_top`),
every own check and the hand-off in one run of 131 min 9 s (run SO3,
`runs/so3_release.rst`). Later commits change only documents and run
records. Nothing is open in `signoff/pending`.

Still open, outside the sign-off:

- A stricter copy of the kit's antenna deck reports eight gates on four
  nets inside the partition at cumulative ratios of 200.1 to 217.7 against
  200. The sign-off antenna check and the flow's pass, and no repair was
  run for the stricter deck.
- The partition's register clocks spread over 0.8 ns inside it. Its timing
  is met, and the top balances to its port registers, which lie within
  0.2 ns; a new partition tree was not built.
- The Liberty views read up to 0.215 ns optimistic at the lane inputs
  against flat timing, since their internal clock paths carry no derate.
  The integration notes (section 3.1) give the margin.

## Status

Figures in this section come from run SO3 on commit 646ddf8;
`runs/runs.csv` lists every run. An earlier run of `make signoff` from a
clean checkout, SO2 on commit 39df0a1 (before the hand-off and the
release bars were added to it), passed every step in 150 min 51 s with
the same final netlists and DEF files.

RTL freeze: the RTL is frozen at commit 6baed0e (the last change to
`rtl/`, `design.json` and `designs/`). The frozen outlines of both levels
are in the specification, section 9.3, and in the locked limits as goals.

Closed:

- `hpb_part` and `hpb_top`: SIGNOFF PASS from `signoff run --release` at
  both levels, all checks in func and shift at the slow, typical and fast
  corners, the outline goals and `levels` among them.
- Flat timing across both levels at slow and fast, in both modes. The
  partition's views give the mean arrival at its port registers as their
  clock tree path, and the top balances its registers to it
  (`runs/t04_top_balance.rst`).
- Each bank's SRAM clock leads its earliest read-data capture register at
  every corner, by a stage on the routed partition
  (`runs/hpb_part_5_bank_clock.rst`).
- Hand-off views of both levels (`make handoff`), with antenna areas on
  the LEF pins, the clock tree path on the Liberty clock pins, and a
  self-contained SDC per mode; the integration notes.
- The readout FIFO's reset phases: 1,604 resets across both clocks' periods
  (`make reset-phase`, run in CI).

Antennas: at each level the flow's `check_antennas` after every routing
step and sign-off's `antenna` check pass, and the top's check reads the
partition's pins with the gate and diffusion areas of its LEF. Every
partition input keeps its diode. A stricter copy of the kit's antenna deck
was run once on the final GDS of each level (runs S6 and S7), with the
result above. The kit's antenna deck was not run as it stands.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 8.47 ns, every corner and mode | setup +0.084 ns (slow), hold +0.061 ns (fast), sign-off | SO3 |
| Clock, top | 8.47 ns and 10.0 ns, every corner and mode | setup +0.224 ns (slow), hold +0.056 ns (fast), sign-off | SO3 |
| Flat timing across both levels | met | setup +0.084 ns (slow), hold +0.060 ns (fast) | SO3, own check |
| clk_core insertion delay, flat | 5.1 ns at slow | 1.839 to 3.150 ns over 10,882 sinks | SO3, own check |
| Bank clock before its capture registers | every corner | lead 0.033 ns or more | SO3, own check |
| Sustained throughput | 1.8 events per cycle | 1.9393 | bench test=workload, SO3 |
| Line and branch coverage | 90% | partition 100% and 97.98%, top 99.40% and 95.74% | SO3 |
| Mutants caught | 85% overall, 70% control | partition 93.3% and 85%, top 93.3% and 75% | SO3 |
| Cells, all levels | about 77,000 | 80,276 logic cells over all levels (sign-off count) | SO3 |
| Outline | frozen | 823.68 x 1,512.00 um and 2,097.36 x 3,073.50 um, goals pass | SO3 |
| Partition utilization | 52% | 50.5% placed (floorplan check) | SO3 |
| Instances outside the approved list | 0 | 0 at both levels, final netlists | SO3, own check |
| Hold buffers | under 10% of cell area | 1.00% partition, 1.01% top | SO3, own check |
| Static IR drop, both levels summed | 3% per rail | VDD 0.293%, VSS 0.304% | SO3, own check |
| DRC, LVS | clean | 0 and clean at both levels | SO3 |
| Power, test=workload, typical | reported | partition 22.30 mW, top 149.45 mW (SRAMs 99.07 mW) | SO3 |
| TopMetal2 spacing | 5 um beside wide lines | clean at both levels | SO3, own check |
| Scan chains | 2 a partition, 3 + 1 top | 838 + 838; 1,381, 1,381, 1,380, 96; all shift | SO3, own check |
| Four-state reset simulation | no control output unknown | 0 unknown samples | SO3, own check |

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
ran it in 8 min 53 s (run C5, commit 06ba017).

`make signoff` rebuilds both levels to GDS from the committed files
(partition: synthesis, floorplan, scan, grid, placement with port
buffers, clock tree, repair, global route with antenna repair, detailed
route, two repair rounds on the extracted layout, bank output buffers,
bank clocks ahead of capture with a third repair round, fill, GDS; then
the partition's views from its final database; then the top with its own
stages and three repair rounds), runs `signoff run --release` at both
levels, the own checks (flat timing, insertion delay, hold share,
floorplan, bank clocks, IR sum, TopMetal2 spacing, scan shift on the final
netlists, four-state reset simulation, approved-cell count), the hand-off
(`make handoff`, into `build/handoff/`) and the comparison of the Liberty
views with flat timing (`make compare-views`). Each flow stage reruns only
when its inputs' content changes. From a clean checkout it took 131 min 9 s
(run SO3); it runs outside CI. The sign-off runs' main figures are kept
in `runs/signoff.csv`, which `signoff run --record` writes and the
`record` check compares.

Other targets: `make place-part`, `make place-top`, `make pictures`
(`PART_DB`, `TOP_DB`, `PICTURE_LAYERS`), `make picture-top` (`TOP_DEF`),
`make cases` (regenerates the directed case files from the model),
`make own-checks`, `make test-own-checks`, `make test-handoff`,
`make test-picture-top`, `make excerpts` (rewrites `runs/excerpts/` from
the sign-off runs and the last `make flat-timing`), `make test-excerpts`.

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
