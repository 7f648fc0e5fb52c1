# ------------------------------------------------------------------
# final_top.tcl
# Fill, netlist and extracted timing of the ECO top
# ------------------------------------------------------------------

set flow_scripts $::env(HPB_ROOT)/flow/scripts
source $flow_scripts/load_top.tcl
source $flow_scripts/back_top.tcl
source $flow_scripts/extracted.tcl
load_top_stage 5_8_eco

# ================================================================== fill

# Plain fill only, as on the release top: decap cells placed after routing
# break Metal1 spacing (M1.b) against the routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ================================================================== outputs

save_top_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# ================================================================== extracted timing

extract_corners $platform_dir/IHP_rcx_patterns.rules $build_dir/6_final
read_corners $build_dir/6_final
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

report_stage "ECO, final, extracted" 6_final
check_antennas -report_file $report_dir/6_final_antennas.rpt
report_design_area
