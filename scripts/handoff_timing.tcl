# ------------------------------------------------------------------
# handoff_timing.tcl
# Clock arrival and port slacks of one level
# ------------------------------------------------------------------
#
# sta -no_init -exit scripts/handoff_timing.tcl, one level, corner and mode
# a session, with the inputs in HANDOFF_* variables from scripts/handoff.mk.

proc required {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "handoff_timing: $name is not set"
    }
    return [string trim $::env($name)]
}

proc optional {name} {
    if {![info exists ::env($name)]} { return "" }
    return [string trim $::env($name)]
}

proc readable {paths} {
    foreach path $paths {
        if {![file readable $path]} { error "handoff_timing: cannot read $path" }
    }
    return $paths
}

# flat_timing.tcl sets globals of its own (corner, mode and more), so the
# session's settings are kept in one array.
foreach {key name} {load HANDOFF_LOAD corner HANDOFF_CORNER mode HANDOFF_MODE groups HANDOFF_GROUPS
                    result HANDOFF_RESULT threads HANDOFF_THREADS} {
    set session($key) [required $name]
}

# The generated constraints choose their clock arrival by this variable.
set ::hpb_corner $session(corner)

# ================================================================== flat netlists

if {$session(load) eq "flat"} {
    set ::env(FLAT_CHECK) load
    source [file join [file dirname [info script]] flat_timing.tcl]
    sta::set_thread_count $session(threads)
}

# ================================================================== one level

proc read_level_parasitics {path} {
    set handle [open $path]
    set divider ""
    while {[gets $handle line] >= 0 && $divider eq ""} {
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $handle
    if {$divider eq ""} { error "handoff_timing: no *DIVIDER line in $path" }
    read_spef $path
}

# A loaded driver without parasitics would be timed as an ideal wire.
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set section ""
    set bare {}
    foreach line [split $text "\n"] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section unannotated
        } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set section partial
        } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} { set pin [get_ports -quiet $name] }
            if {[llength $pin] != 1} { error "handoff_timing: annotation report names $name, which is not a pin" }
            set edges [[lindex [$pin vertices] 0] out_edge_iterator]
            while {[$edges has_next]} {
                if {[[$edges next] role] eq "wire"} { lappend bare $name; break }
            }
            $edges finish
        } elseif {[string trim $line] ne "" && !($section eq "partial" && [regexp {^ } $line])} {
            error "handoff_timing: unparsed annotation line '$line'"
        }
    }
    if {[llength $bare]} {
        error "handoff_timing: no parasitics for [llength $bare] loaded drivers, such as [lrange $bare 0 4]"
    }
}

if {$session(load) eq "level"} {
    sta::set_thread_count $session(threads)
    foreach library [readable [required HANDOFF_LIBERTY]] {
        read_liberty $library
    }
    read_verilog [readable [required HANDOFF_NETLIST]]
    link_design [required HANDOFF_TOP]

    set spef [optional HANDOFF_SPEF]
    if {$spef ne ""} {
        read_level_parasitics [readable $spef]
    }

    foreach {name value} [list SIGNOFF_MODE $session(mode) SIGNOFF_CORNER $session(corner)] {
        set ::$name $value
        set ::env($name) $value
    }
    set ::clock_tree_built 1
    foreach sdc [readable [required HANDOFF_SDC]] {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    # Loads set by the SDC are timed wrongly until the parasitics are read again.
    if {$spef ne ""} {
        read_level_parasitics $spef
        check_annotation
    }
} elseif {$session(load) ne "flat"} {
    error "handoff_timing: HANDOFF_LOAD is '$session(load)', not level or flat"
}

# ================================================================== results

set out [open $session(result) w]
puts $out "session $session(load) $session(corner) $session(mode)"

# Mean clock arrival over the registers, and the arrival at the register
# that at_mean_arrival chose as the reference, midway between early and late
if {[optional HANDOFF_MEAN] eq "1"} {
    if {[info commands mean_clock_arrival] eq "" || ![array exists ::clock_arrival::chosen]} {
        error "handoff_timing: no at_mean_arrival reference; the SDC must source /opt/signoff/sdc.tcl"
    }
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        puts $out [format "mean %s %.6f" $name [mean_clock_arrival $name]]
    }
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set pin $::clock_arrival::chosen($key)
        set name [lindex [split $key ,] 0]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        puts $out [format "reference %s %.6f %.6f %s" $name $early $late [get_full_name $pin]]
    }
}

# Worst setup and hold slack of each port group, inputs and outputs apart
foreach {group patterns} $session(groups) {
    set inputs {}
    set outputs {}
    foreach port [get_ports -quiet $patterns] {
        switch [get_property $port direction] {
            input   { lappend inputs $port }
            output  { lappend outputs $port }
            default { error "handoff_timing: [get_full_name $port] of group $group is neither input nor output" }
        }
    }
    if {![llength $inputs] && ![llength $outputs]} {
        error "handoff_timing: no port matches group $group ($patterns)"
    }
    foreach {direction ports option} [list in $inputs -from out $outputs -to] {
        if {![llength $ports]} continue
        foreach {check side} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$worst eq ""} {
                set worst none
            } else {
                set worst [format %.6f $worst]
            }
            puts $out "slack $group $direction $check [llength $ports] $worst"

            if {[optional HANDOFF_PINS] eq "1"} {
                foreach port $ports {
                    set worst none
                    foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                        set slack [get_property $path slack]
                        if {$worst eq "none" || $slack < $worst} { set worst $slack }
                    }
                    if {$worst ne "none"} { set worst [format %.6f $worst] }
                    puts $out "pin $group $direction $check [get_full_name $port] $worst"
                }
            }
        }
    }
}

# Wire capacitance inside each block instance of a flat load, for a
# comparison with the block's parasitics file
foreach instance [optional HANDOFF_WIRES] {
    set total 0.0
    set count 0
    foreach net [get_nets $instance/*] {
        set name [string range [get_full_name $net] [string length $instance/] end]
        if {[llength [get_pins -quiet $instance/$name]]} continue
        set total [expr {$total + [$net wire_capacitance [sta::cmd_scene] max]}]
        incr count
    }
    puts $out [format "wires %s %d %.6e" $instance $count $total]
}

puts $out end
close $out

# Transition at each data input, driven as the SDC drives it
set transitions [optional HANDOFF_TRANSITIONS]
if {$transitions ne ""} {
    set handle [open $transitions w]
    foreach port [all_inputs -no_clocks] {
        puts $handle [format "transition %s %.6f %.6f" [get_full_name $port] \
            [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    }
    puts $handle end
    close $handle
}
