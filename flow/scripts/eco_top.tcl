# ------------------------------------------------------------------
# eco_top.tcl
# Timing repair on the routed top, from its extracted parasitics
# ------------------------------------------------------------------

# The wires that detailed routing draws load the clock tree and the short
# scan hops differently from the global-route estimate, so a few hold
# paths fail only once the layout is extracted. This stage extracts the
# routed database, repairs hold (and setup, where it fails) on those
# figures, places the new cells, and routes again only the nets whose pins
# were added, resized or moved.

source [file join [file dirname [info script]] load_top.tcl]
source [file join [file dirname [info script]] back_top.tcl]
source [file join [file dirname [info script]] eco.tcl]
source [file join [file dirname [info script]] extracted.tcl]

proc extracted_timing {prefix} {
    extract_corners $::platform_dir/IHP_rcx_patterns.rules $prefix
    read_corners $prefix
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
}

# Extraction alters the routed wires, which the router then refuses
# (DRT-1010), so the parasitics come from a session of their own.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    load_top_stage 5_2_route
    extracted_timing $build_dir/5_2_route
    report_timing_summary "routed, extracted, before repair"
    exit
}

load_top_stage 5_2_route
# The router takes the fourth thread that the top's runs may use.
set_thread_count 4
read_corners $build_dir/5_2_route
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The top's ports were buffered at placement.
eco_repair $report_dir/5_3_eco_drc.rpt $build_dir/logs/5_3_maze.log 0
check_antennas -report_file $report_dir/5_3_antennas.rpt
global_connect
save_top_stage 5_3_eco

extracted_timing $build_dir/5_3_eco
report_stage "routed, extracted, after repair" 5_3_eco
