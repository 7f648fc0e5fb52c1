# ------------------------------------------------------------------
# repair_part.tcl
# Setup and hold repair on the clock tree
# ------------------------------------------------------------------

source $::env(HPB_ROOT)/flow/scripts/setup.tcl
source $::env(HPB_ROOT)/flow/scripts/back_part.tcl
load_tree_stage 4_1_cts -placement

report_timing_summary "tree, before repair"

# ================================================================== repair

repair_design
estimate_parasitics -placement

# Setup first at the slow corner, then hold at both corners. Setup is
# repaired 0.25 ns past zero, and cells may change footprint here ahead of
# legalization, so that near-critical paths do not keep drive-1 cells and
# slow edges. The hold margin covers the few tens of ps that routing and
# extraction take away.
repair_timing -setup -setup_margin 0.25 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -match_cell_footprint

# ================================================================== legalize

detailed_placement
check_placement -verbose
global_connect

# ================================================================== reports

estimate_parasitics -placement
report_timing_summary "repaired, placement parasitics"
report_clock_summary "repaired, placement parasitics"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $report_dir/4_2_repair_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -digits 3 > $report_dir/4_2_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_2_repair_electrical.rpt

save_stage 4_2_repair
