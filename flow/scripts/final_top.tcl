# ------------------------------------------------------------------
# final_top.tcl
# Fill, final database, netlist and extracted timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load_top.tcl]
source [file join [file dirname [info script]] back_top.tcl]
source [file join [file dirname [info script]] extracted.tcl]
load_top_stage 5_7_margin

# ================================================================== fill

# Plain fill only: decap cells placed after routing break Metal1 spacing
# (M1.b) against the routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ================================================================== outputs

# Database and DEF come before extraction, which drops the router's patches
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

report_stage "final, extracted" 6_final
check_antennas -report_file $report_dir/6_final_antennas.rpt
report_design_area
