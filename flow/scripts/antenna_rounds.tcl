# ------------------------------------------------------------------
# antenna_rounds.tcl
# Antenna repair after detailed routing, with margin
# ------------------------------------------------------------------

# check_antennas counts only nets over the rule, so each round asks
# repair_antennas, which applies the margin, and stops once it places no
# more diodes. Each round reroutes only the nets near new diodes.
proc diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} { incr count }
    }
    return $count
}

proc antenna_rounds {route_args margin rounds} {
    set round 0
    while {$round < $rounds} {
        set before [diode_count]
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $margin
        if {[diode_count] == $before && ![check_antennas]} break
        detailed_route {*}$route_args
        incr round
    }
    return $round
}
