# ------------------------------------------------------------------
# detail_place.tcl
# Repair, legalization and placed timing
# ------------------------------------------------------------------

source $::env(HPB_ROOT)/flow/scripts/setup.tcl
load_stage 3_2_scan

# ================================================================== repair

# Every port that switches gets a buffer of its own beside its pin, so the
# partition's pins see one known load and drive; the clock port is left to
# the tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design -match_cell_footprint
repair_tie_fanout -separation 5.0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5.0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint

# ================================================================== legalize

detailed_placement
optimize_mirroring
check_placement -verbose

# ================================================================== timing

estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

# Setup is worst at the slow corner and hold at the fast one.
puts "timing summary (slow and fast corners, ideal clocks, placement parasitics)"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3
puts "end of summary"

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $report_dir/3_place_setup.rpt
report_checks -path_delay max -scenes slow -through [get_pins -hierarchical */B_DOUT*] \
    -group_path_count 4 -digits 3 > $report_dir/3_place_sram_read.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt

# Cells added by this stage join the supplies
global_connect

write_verilog $build_dir/3_3_place.v
save_stage 3_3_place
