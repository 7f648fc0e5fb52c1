# ------------------------------------------------------------------
# view_figures.tcl
# Clock and antenna figures of a level's views
# ------------------------------------------------------------------

# ================================================================== port registers

# Clock pins of the registers that capture from INPUTS or launch into
# OUTPUTS
proc port_register_clocks {inputs outputs} {
    set registers {}
    foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $endpoint]
        if {[llength $cell]} { lappend registers [get_full_name $cell] }
    }
    foreach startpoint [get_fanin -to $outputs -startpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $startpoint]
        if {[llength $cell]} { lappend registers [get_full_name $cell] }
    }
    set clocks {}
    foreach register [lsort -unique $registers] {
        set pin [get_pins -quiet $register/CLK]
        if {[llength $pin]} { lappend clocks $pin }
    }
    if {![llength $clocks]} { error "no register on the ports $inputs $outputs" }
    return $clocks
}

# Earliest, mean and latest arrival of each edge at PINS, counted from
# the same edge of CLOCK's waveform (in seconds there)
proc arrival_figures {pins clock} {
    set figures [dict create count [llength $pins]]
    foreach edge {rise fall} time [[get_clocks $clock] waveform] {
        set edge_time [expr {$time * 1e9}]
        set early {}
        set late {}
        foreach pin $pins {
            set min [get_property $pin arrival_min_$edge]
            set max [get_property $pin arrival_max_$edge]
            if {$min eq "" || $max eq ""} { error "no $edge arrival at [get_full_name $pin]" }
            lappend early [expr {$min - $edge_time}]
            lappend late [expr {$max - $edge_time}]
        }
        dict set figures min_$edge  [tcl::mathfunc::min {*}$early]
        dict set figures mean_$edge [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        dict set figures max_$edge  [tcl::mathfunc::max {*}$late]
    }
    return $figures
}

# ================================================================== clock tree path

# write_timing_model gives a clock pin the longest and shortest paths to any
# sink, and a tree builder one level up balances its own registers to the
# longest. The block's neighbours must meet the registers on its ports, so
# the view carries their mean arrival as the latest and their earliest as
# the shortest path.
proc set_clock_tree_path {library clock figures} {
    set handle [open $library]
    set text [read $handle]
    close $handle

    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} { error "$library has no pin $clock" }
    set end [string first "    pin(" $text [expr {$start + 1}]]
    if {$end < 0} { set end [string length $text] }
    set block [string range $text $start [expr {$end - 1}]]

    foreach {type rise fall} [list min_clock_tree_path [dict get $figures min_rise] [dict get $figures min_fall] \
                                   max_clock_tree_path [dict get $figures mean_rise] [dict get $figures mean_fall]] {
        set pattern {(timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
        set pattern [string map [list TYPE $type] $pattern]
        set replacement [format "\\1%.5f\\2%.5f\\3" $rise $fall]
        if {[regsub $pattern $block $replacement block] != 1} {
            error "$library: no single $type timing on pin $clock"
        }
    }

    set handle [open $library w]
    puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$block[string range $text $end end]"
    close $handle
}

# ================================================================== pin connections

# One line a block pin: name, direction, and each cell pin on its net as
# MASTER/PIN, for the abstract's antenna figures
proc write_pin_connections {path} {
    set handle [open $path w]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set line [list [$bterm getName] [$bterm getIoType]]
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                lappend line "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
            }
        }
        puts $handle [join $line " "]
    }
    close $handle
}
