# ------------------------------------------------------------------
# groute_top.tcl
# Global route, repair and antennas
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load_top.tcl]
source [file join [file dirname [info script]] back_top.tcl]
load_tree_stage 4_2_repair -placement

# ================================================================== global route

# Metal2 keeps room for the cells' pin access, and the spine's vertical
# nets ride Metal4.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_timing_summary "global route, before repair"

# ================================================================== repair

repair_design -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_design.rpt

# Sign-off times the slow corner with 1.12 times the extracted wire
# capacitance, which took 0.24 ns from the longest intake path, so setup
# is repaired here with a quarter of a nanosecond to spare.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -match_cell_footprint -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -match_cell_footprint -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt

# ================================================================== antennas

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $report_dir/5_1_antennas.rpt
global_connect

# ================================================================== reports

estimate_parasitics -global_routing
report_stage "global route, repaired" 5_1_groute

save_top_stage 5_1_groute
