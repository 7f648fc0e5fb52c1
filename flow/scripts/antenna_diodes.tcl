# ------------------------------------------------------------------
# antenna_diodes.tcl
# Diodes at the gate pins that keep less than the antenna margin
# ------------------------------------------------------------------

# repair_antennas with a ratio margin places no diode on a net whose
# cumulative-area ratio (ANTENNACUMAREARATIO 200, the rule that holds while
# no diffusion joins the net below the layer) comes within 1% of the rule,
# on this database as on the stages' own runs. A diode of
# sg13g2_antennanp (2.02 um2 of diffusion) at the gate pin puts the pin
# under the diffusion rule of the same layers (PWL, 3,200 or more from
# 0.16 um2), so each gate pin whose ratio on any layer comes above
# (100 - margin)% of its required ratio gets one beside it. The ratios are
# those of check_antennas -verbose over the whole block.

# margin_pins REPORT MARGIN: {net pin} for every gate pin over the margin
proc margin_pins {report margin} {
    set limit [expr {1.0 - $margin / 100.0}]
    set handle [open $report]
    set found {}
    set net ""
    set pin ""
    set ratio ""
    set lines 0
    while {[gets $handle line] >= 0} {
        set text [string trim $line]
        if {$text eq "" || [string match {\[INFO ANT*} $text]} continue
        incr lines
        if {[string match "Net:*" $text]} {
            set net [string trim [string range $text 4 end]]
            set pin ""
            set ratio ""
        } elseif {[regexp {^Pin:\s+(\S+) \((\S+)\)$} $text -> pin master]} {
            set ratio ""
        } elseif {[regexp {^Layer:} $text]} {
            set ratio ""
        } elseif {[regexp {area ratio:\s*([0-9.]+)$} $text -> ratio]} {
        } elseif {[regexp {^Required ratio:\s*([0-9.]+)\s*\(} $text -> required]} {
            if {$ratio eq "" || $pin eq ""} {
                close $handle
                error "margin_pins: $report: a required ratio with no ratio or pin before it: '$text'"
            }
            if {$required > 0 && $ratio > $limit * $required && [lsearch -exact $found [list $net $pin]] < 0} {
                lappend found [list $net $pin]
            }
            set ratio ""
        } else {
            close $handle
            error "margin_pins: $report: unparsed line '$text'"
        }
    }
    close $handle
    if {!$lines} { error "margin_pins: $report holds no net" }
    return $found
}

# One diode beside each pin, legalized with every other cell locked. The
# nets of the pins are routed again. Returns the number of diodes placed.
proc place_margin_diodes {pairs prefix} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width  [$master getWidth]
    set height [$master getHeight]
    set diodes {}
    set nets [dict create]
    foreach pair $pairs {
        lassign $pair net_name pin_name
        set net   [$block findNet $net_name]
        set iterm [$block findITerm $pin_name]
        if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
            error "place_margin_diodes: pin $pin_name of net $net_name not found"
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
        set name ${prefix}_[expr {[llength $diodes] + 1}]
        while {[$block findInst $name] ne "NULL"} { append name _ }
        set diode [odb::dbInst_create $block $master $name]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend diodes $diode
        dict set nets $net_name $net
        puts [format "diode %-24s at %-56s on %s" $name $pin_name $net_name]
    }
    if {![llength $diodes]} { return 0 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $diodes $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [llength $diodes]
}

# Rounds of check, diodes and routing until no gate pin is over the margin.
# Each round is an incremental global route and a detailed route of the
# nets it touched. Returns the number of diodes placed.
proc margin_diode_rounds {route_args margin rounds report_prefix} {
    set placed 0
    for {set round 1} {$round <= $rounds} {incr round} {
        check_antennas -verbose -report_file ${report_prefix}_$round.rpt
        set pairs [margin_pins ${report_prefix}_$round.rpt $margin]
        puts "margin round $round: [llength $pairs] gate pins above [expr {100 - $margin}]% of a required ratio"
        if {![llength $pairs]} { return $placed }
        global_route -start_incremental
        incr placed [place_margin_diodes $pairs margin_diode_r$round]
        global_route -end_incremental -allow_congestion
        detailed_route {*}$route_args
    }
    check_antennas -verbose -report_file ${report_prefix}_last.rpt
    set pairs [margin_pins ${report_prefix}_last.rpt $margin]
    puts "margin rounds ended: [llength $pairs] gate pins still above [expr {100 - $margin}]%"
    return $placed
}
