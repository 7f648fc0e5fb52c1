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

# The stage reads 5_2_route and writes 5_3_eco; ECO_FROM and ECO_TO name
# other stages, so that a second round can follow the first.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_2_route"}]
set eco_to   [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]

# Extraction alters the routed wires, which the router then refuses
# (DRT-1010), so the parasitics come from a session of their own.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    load_stage $eco_from
    extracted_timing $build_dir/$eco_from
    report_timing_summary "routed, extracted, before repair"
    exit
}

load_stage $eco_from
read_corners $build_dir/$eco_from
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HPB_SDC)
set_propagated_clock [all_clocks]

# The partition's ports were buffered at placement.
eco_repair $report_dir/${eco_to}_drc.rpt $build_dir/logs/${eco_to}_maze.log 0
check_antennas -report_file $report_dir/${eco_to}_antennas.rpt
global_connect
save_stage $eco_to

extracted_timing $build_dir/$eco_to
report_timing_summary "routed, extracted, after repair"
report_clock_summary "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${eco_to}_electrical.rpt
