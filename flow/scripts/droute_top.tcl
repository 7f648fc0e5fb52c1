# ------------------------------------------------------------------
# droute_top.tcl
# Detailed route and antenna repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load_top.tcl]
source [file join [file dirname [info script]] back_top.tcl]
source [file join [file dirname [info script]] antenna_rounds.tcl]
load_top_stage 5_1_groute

# The router takes the fourth thread that the top's runs may use.
set_thread_count 4

set route_args [list \
    -output_drc        $report_dir/5_2_route_drc.rpt \
    -output_maze       $build_dir/logs/5_2_maze.log \
    -droute_end_iter   64 \
    -verbose           1]

detailed_route {*}$route_args

# Antenna repair to 10% below every required ratio
set round [antenna_rounds $route_args 10 3]
check_antennas -report_file $report_dir/5_2_antennas.rpt
puts "antenna rounds           $round"
global_connect

save_top_stage 5_2_route
