# ------------------------------------------------------------------
# margin_top.tcl
# Antenna margin on the routed top
# ------------------------------------------------------------------

# As in the partition's 5_9_margin stage: every gate pin within 10% of a
# required antenna ratio gets a diode beside it, in rounds until none is
# left. The partition's input pins count through the antenna areas of its
# LEF, so a pin of a partition that keeps too little margin gets its diode
# outside the partition, beside the pin.

source [file join [file dirname [info script]] load_top.tcl]
source [file join [file dirname [info script]] back_top.tcl]
source [file join [file dirname [info script]] antenna_rounds.tcl]
source [file join [file dirname [info script]] antenna_diodes.tcl]
load_top_stage 5_6_sram
# The router takes the fourth thread that the top's runs may use.
set_thread_count 4

set route_args [list -output_drc $report_dir/5_7_margin_drc.rpt -output_maze $build_dir/logs/5_7_maze.log \
    -droute_end_iter 64 -verbose 1]
puts "margin diodes            [margin_diode_rounds $route_args 10 3 $report_dir/5_7_margin_antennas]"
puts "antenna rounds           [antenna_rounds $route_args 10 3]"
check_antennas -report_file $report_dir/5_7_antennas.rpt
global_connect
save_top_stage 5_7_margin
