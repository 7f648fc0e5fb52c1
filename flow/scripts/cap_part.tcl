# ------------------------------------------------------------------
# cap_part.tcl
# Drivers over their capacitance limit, resized on the routed partition
# ------------------------------------------------------------------

# repair_design leaves a net over its driver's capacitance limit when it
# reads extracted parasitics (EST-0027), and sign-off reads the slow
# corner's wires at 1.12 times nominal, as the flow's extraction does. A
# drive-1 cell, whose Liberty limit is the library's default of 300 fF,
# that drives more than 270 fF at the slow corner is made drive 2, and the
# nets of the resized cells are routed again.

source $::env(HPB_ROOT)/flow/scripts/setup.tcl
source $::env(HPB_ROOT)/flow/scripts/back_part.tcl
source $::env(HPB_ROOT)/flow/scripts/extracted.tcl
source $::env(HPB_ROOT)/flow/scripts/antenna_rounds.tcl

set stage_from 5_7_eco
set stage_to   5_8_cap

# Extraction alters the routed wires, so it runs in a session of its own
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    load_stage $stage_from
    extract_corners $platform/IHP_rcx_patterns.rules $build_dir/$stage_from
    exit
}

load_stage $stage_from
read_corners $build_dir/$stage_from
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HPB_SDC)
set_propagated_clock [all_clocks]

# ================================================================== resize

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

set_max_capacitance 0.27 [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 3
set report [sta::redirect_string_end]
set resized 0
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> inst port limit cap slack]} continue
    set master [get_property [get_cells $inst] ref_name]
    if {![string match *_1 $master]} continue
    set wider [string range $master 0 end-2]_2
    if {[[ord::get_db] findMaster $wider] eq "NULL" || [lsearch -exact $::dont_use_cells $wider] >= 0} {
        puts "capacitance: $inst ($master) drives $cap pF, no approved $wider"
        continue
    }
    replace_cell [get_cells $inst] $wider
    incr resized
    puts [format "capacitance: %s drives %.3f pF, now %s" $inst $cap $wider]
}
puts "drivers resized          $resized"

# ================================================================== route

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before [$inst getName]] 1] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets rerouted            [dict size $touched]"
global_route -end_incremental -allow_congestion

set route_args [list -output_drc $report_dir/${stage_to}_drc.rpt -output_maze $build_dir/logs/${stage_to}_maze.log \
    -droute_end_iter 64 -verbose 1]
if {[dict size $touched]} {
    detailed_route {*}$route_args
    puts "antenna rounds           [antenna_rounds $route_args 10 3]"
}
check_antennas -report_file $report_dir/${stage_to}_antennas.rpt
global_connect
save_stage $stage_to
