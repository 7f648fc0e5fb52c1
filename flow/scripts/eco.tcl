# ------------------------------------------------------------------
# eco.tcl
# Repair on a routed database, shared by both levels
# ------------------------------------------------------------------

# eco_repair DRC_REPORT MAZE_LOG PORT_BUFFERS
#
# Expects a routed database with extracted parasitics and propagated
# clocks. Buffers the ports where PORT_BUFFERS is 1, repairs slew,
# capacitance, setup and hold, legalizes, strips the wires of every net
# that touches a new, resized or moved instance, routes those nets globally
# and then in detail, and repeats antenna repair as after the first route.
# The margins cover what the flow's extraction leaves out against
# sign-off's (its via resistances, and its own timer).
source [file join [file dirname [info script]] antenna_rounds.tcl]

proc eco_repair {drc_report maze_log port_buffers} {
    set block [ord::get_db_block]

    # Placement and master of every instance before the repair
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }

    global_route -start_incremental
    if {$port_buffers} {
        buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
    }
    repair_design -slew_margin 15 -cap_margin 15 -match_cell_footprint
    repair_timing -setup -setup_margin 0.25 -repair_tns 100 -match_cell_footprint -skip_buffer_removal
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -match_cell_footprint -skip_buffer_removal
    # Only new and resized cells move, so that few routed nets are touched
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Nets whose pins were added, resized or moved lose their wires
    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getSigType] ni {SIGNAL CLOCK}} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco instances changed    $changed"
    puts "eco nets rerouted        [dict size $touched]"

    global_route -end_incremental -allow_congestion

    set route_args [list -output_drc $drc_report -output_maze $maze_log -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_args
    set round [antenna_rounds $route_args 10 3]
    puts "eco antenna rounds       $round"
}
