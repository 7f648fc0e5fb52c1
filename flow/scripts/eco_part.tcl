# ------------------------------------------------------------------
# eco_part.tcl
# Timing repair on the routed partition, from its extracted parasitics
# ------------------------------------------------------------------

# Detailed routing loads the clock tree and short hops differently from
# the global-route estimate, so a few paths fail only once the layout is
# extracted. This stage extracts the routed database, repairs on those
# figures, and routes again only the nets whose pins were added, resized
# or moved.

source $::env(HPB_ROOT)/flow/scripts/setup.tcl
source $::env(HPB_ROOT)/flow/scripts/back_part.tcl
source $::env(HPB_ROOT)/flow/scripts/eco.tcl
source $::env(HPB_ROOT)/flow/scripts/extracted.tcl

proc extracted_timing {prefix} {
    extract_corners $::platform/IHP_rcx_patterns.rules $prefix
    read_corners $prefix
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc $::env(HPB_SDC)
    set_propagated_clock [all_clocks]
}

# Extraction alters the routed wires, which the router then refuses
# (DRT-1010), so the parasitics come from a session of their own.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    load_stage 5_2_route
    extracted_timing $build_dir/5_2_route
    report_timing_summary "routed, extracted, before repair"
    exit
}

load_stage 5_2_route
read_corners $build_dir/5_2_route
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HPB_SDC)
set_propagated_clock [all_clocks]

# The partition's ports were buffered at placement.
eco_repair $report_dir/5_3_eco_drc.rpt $build_dir/logs/5_3_maze.log 0
check_antennas -report_file $report_dir/5_3_antennas.rpt
global_connect
save_stage 5_3_eco

extracted_timing $build_dir/5_3_eco
report_timing_summary "routed, extracted, after repair"
report_clock_summary "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_3_eco_electrical.rpt
