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

# The stage reads 5_2_route and writes 5_3_eco; ECO_FROM and ECO_TO name
# other stages, so that a second round can follow the first.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_2_route"}]
set eco_to   [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]

# Extraction alters the routed wires, which the router then refuses
# (DRT-1010), so the parasitics come from a session of their own.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    load_top_stage $eco_from
    extracted_timing $build_dir/$eco_from
    report_timing_summary "routed, extracted, before repair"
    exit
}

load_top_stage $eco_from
# The router takes the fourth thread that the top's runs may use.
set_thread_count 4
read_corners $build_dir/$eco_from
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The top's ports were buffered at placement.
eco_repair $report_dir/${eco_to}_drc.rpt $build_dir/logs/${eco_to}_maze.log 0
check_antennas -report_file $report_dir/${eco_to}_antennas.rpt
global_connect
save_top_stage $eco_to

extracted_timing $build_dir/$eco_to
report_stage "routed, extracted, after repair" $eco_to
