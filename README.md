# Larvikite-HPB

Larvikite-HPB is the histo-projection binner of a PET acquisition processor.
It takes prompt coincidences on two 64-bit event lanes, bins each one into
a 32 x 16 tile of one of 16 transaxial view groups, and reads every finished
frame out to the frame DMA as 16 tiles and a trailer on a 64-bit stream in
its own clock domain. It is built on IHP SG13G2 for 118 MHz as one top
level, `hpb_top`, holding four copies of the hardened partition `hpb_part`,
with 20 SRAM macros, from the yield-approved subset of the standard cells.

<img src="runs/hpb_top_routed.png" width="260" alt="Routed hpb_top: four partitions around the spine">
<img src="runs/hpb_part_routed.png" width="150" alt="Routed hpb_part: four banks and two logic bands">

The routed top (2,097.36 x 3,073.50 um, run S5) with its four partitions 2 x 2
around the spine, and the routed partition (823.68 x 1,512.00 um, run S3)
with its four banks, two logic bands and the placement column.

## Status

Figures in this section come from the partition's run S3 on commit 9751c7b
and the top's run S5 on commit 200625a, with the own checks run on those
layouts; `runs/runs.csv` lists every run.

RTL freeze: the RTL is frozen at commit 6baed0e (the last change to
`rtl/`, `design.json` and `designs/`); no run of the first full pass
called for an RTL change. The frozen outlines of both levels are in the
specification, section 9.3. A later RTL change needs a reason from a
report, a review or a failing test.

`make signoff` on commit 6870787, with every flow stage of the build up
to date, ran both sign-off runs to SIGNOFF PASS (the `record` check
among them) and every own check, and ended with `failed: flat-timing`,
the one open miss below (run SO1). It was not run from a clean checkout
in one piece: the stages were built by the same targets one at a time.

Closed:

- `hpb_part`: SIGNOFF PASS from `signoff run signoff/hpb_part.toml`
  (run S3): all 28 checks, in func and shift, at the slow, typical and
  fast corners.
- `hpb_top`: SIGNOFF PASS from `signoff run signoff/hpb_top.toml` (run
  S5): all 30 checks, `levels` among them on the partition's passing run,
  in both modes at every corner.
- Both levels built to GDS by `make signoff`, from the committed files,
  each stage saved and rerun when its inputs' content changes; the
  partition's hand-off views (LEF, Liberty at slow, typical and fast, each
  in a session of its own, netlist, SPEF a corner) and the top's.
- The specification, interface definition, design review and integration
  notes; the reference model; the self-checking testbench (12 runs).

Open:

- Flat timing across both levels (own check, `make flat-timing`) fails on
  hold at the event-lane inputs only: -0.166 ns at slow on 78 endpoints,
  -0.099 ns at fast on 82, all from input ports, none from a register.
  The lane budgets count from the mean clock arrival over every register
  in the session, which flat includes the partitions' earlier registers;
  the top's own run passes these paths. Setup is met flat (+0.043 ns).
  Listed in `signoff/pending`.
- The specification (section 2.4) asks that a bank's clock arrive no
  later than its capture registers' clock. In the partition's final
  layout, bank 1 of pair 0 is clocked at 1.495 ns and its earliest
  capture register at 1.449 ns (slow, the flow's report); the read path
  still meets setup at sign-off. Not repaired.
- Sign-off's antenna check does not see the partitions' inputs from the
  top (their LEF has no antenna values); each partition input has a diode
  beside its pin instead. The kit's stricter antenna deck was not run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 8.47 ns, every corner and mode | setup +0.042 ns (slow), hold +0.061 ns (fast), sign-off | S3 (9751c7b) |
| Clock, top | 8.47 ns and 10.0 ns, every corner and mode | setup +0.326 ns (slow), hold +0.045 ns (fast), sign-off | S5 (200625a) |
| Flat timing across both levels | met | setup +0.043 ns; hold -0.166 ns at lane inputs only | own check on S3 and S5 |
| clk_core insertion delay, flat | 5.1 ns at slow | 3.334 ns max over 10,882 sinks | own check on S3 and S5 |
| Sustained throughput | 1.8 events per cycle | 1.9393 | bench test=workload, S3 and S5 |
| Line and branch coverage | 90% | partition 100% and 97.98%, top 99.40% and 95.74% | S3, S5 |
| Mutants caught | 85% overall, 70% control | partition 93.3% and 85%, top 93.3% and 75% | S3, S5 |
| Cells, partition | about 15,000 | 15,383 at synthesis, 19,806 placed | S3 |
| Cells, all levels | about 77,000 | 80,276 logic cells over all levels (sign-off count); top 28,042 placed | S5 |
| Partition utilization | 52% | 50.5% placed (floorplan check) | clean-checkout CI, C2 |
| Top aspect | about 1.5:1 | 1.465, 2,097.36 x 3,073.50 um | S5 |
| Instances outside the approved list | 0 | 0 at both levels, final netlists | own check on S3 and S5 |
| Hold buffers | under 10% of cell area | 1.00% partition, 1.00% top | own check on S3 and S5 |
| Static IR drop, both levels summed | 3% per rail | VDD 0.272%, VSS 0.279% (partition 0.186 / 0.207, top 0.086 / 0.072) | S3, S5, own check |
| DRC, LVS | clean | partition 0 and clean, top 0 and clean | S3, S5 |
| Power, test=workload | reported | partition 22.33 mW, top 149.88 mW (typical; the SRAMs 99.16 mW of it) | S3, S5 |
| TopMetal2 spacing | 5 um beside wide lines | clean at both levels | own check on S3 and S5 |
| Scan chains | 2 a partition, 3 + 1 top | 838 + 838; 1,381, 1,381, 1,380, 96; all shift on the final netlists | own check on S3 and S5 |
| Four-state reset simulation | no control output unknown | 0 unknown samples | own check |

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
at both levels, the four-state reset simulation and the scan shift
simulation, each own check with its test on a bad input. A clean
checkout with an empty HOME ran it in 8 min 56 s (run C2).

`make signoff` rebuilds both levels to GDS from the committed files
(partition: synthesis, floorplan, scan, grid, placement with port
buffers, clock tree, repair, global route with antenna repair, detailed
route, two repair rounds on the extracted layout, bank output buffers,
fill, GDS; then the partition's views from its final database; then the
top with its own stages and three repair rounds), runs `signoff run` at
both levels and then the own checks (flat timing, insertion delay, hold
share, floorplan, IR sum, TopMetal2 spacing, scan shift on the final
netlists, four-state reset simulation, approved-cell count). Its stages' times
in the runs of `runs/runs.csv` add up to about three hours; it runs
outside CI. The sign-off
runs' main figures are kept in `runs/signoff.csv`, which `signoff run
--record` writes and the `record` check compares.

Other targets: `make place-part`, `make place-top`, `make pictures`
(`PART_DB`, `TOP_DB`, `PICTURE_LAYERS`), `make cases` (regenerates the
directed case files from the model), `make own-checks`,
`make test-own-checks`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | The self-checking top-level testbench |
| `model/` | Reference model and its unit tests, case generator |
| `tests/cases/` | Test inputs written by the project |
| `doc/` | Specification, interface definition, design review, integration notes |
| `flow/` | ORFS configuration, constraints and the project's Tcl stages |
| `scripts/` | Approved-cell list, cell count, floorplan checks, pictures |
| `signoff/` | Sign-off configurations and locked limits |
| `runs/` | Run table, run records, report excerpts (`runs/excerpts/`, from `scripts/report_excerpts.py`), layout pictures, recorded sign-off figures |
