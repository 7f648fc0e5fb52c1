# ------------------------------------------------------------------
# droute_part.tcl
# Detailed route and antenna repair
# ------------------------------------------------------------------

source $::env(HPB_ROOT)/flow/scripts/setup.tcl
source $::env(HPB_ROOT)/flow/scripts/back_part.tcl
source [file join [file dirname [info script]] antenna_rounds.tcl]
load_stage 5_1_groute

set route_args [list \
    -output_drc        $report_dir/5_2_route_drc.rpt \
    -output_maze       $build_dir/logs/5_2_maze.log \
    -droute_end_iter   64 \
    -verbose           1]

detailed_route {*}$route_args

# Antenna repair to 10% below every required ratio
set round [antenna_rounds $route_args 10 3]
check_antennas -report_file $report_dir/5_2_antennas.rpt
global_connect

save_stage 5_2_route
