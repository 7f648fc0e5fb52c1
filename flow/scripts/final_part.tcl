# ------------------------------------------------------------------
# final_part.tcl
# Fill, final database, netlist and extracted timing
# ------------------------------------------------------------------

source $::env(HPB_ROOT)/flow/scripts/setup.tcl
source $::env(HPB_ROOT)/flow/scripts/back_part.tcl
source $::env(HPB_ROOT)/flow/scripts/extracted.tcl
load_stage 5_9_margin

# ================================================================== fill

# Plain fill only: decap cells placed after routing break Metal1 spacing
# (M1.b) against the routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ================================================================== outputs

# Database and DEF come before extraction, which drops the router's patches
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v

# ================================================================== extracted timing

# One SPEF a corner, for the flow's report and the partition's views
extract_corners $platform/IHP_rcx_patterns.rules $build_dir/6_final
read_corners $build_dir/6_final
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HPB_SDC)
set_propagated_clock [all_clocks]

report_timing_summary "final, extracted"
report_clock_summary "final, extracted"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $report_dir/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -digits 3 > $report_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
check_antennas -report_file $report_dir/6_final_antennas.rpt
report_design_area
