# ------------------------------------------------------------------
# handoff_views.tcl
# Liberty view and port slacks of one level
# ------------------------------------------------------------------
#
# sta -no_init -exit scripts/handoff_views.tcl, one level, corner and mode
# a session, with the inputs in VIEW_* variables from
# scripts/handoff_liberty.py.

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "handoff_views: $name is not set"
    }
    return [string trim $::env($name)]
}

proc optional {name} {
    if {![info exists ::env($name)]} { return "" }
    return [string trim $::env($name)]
}

proc readable {paths} {
    foreach path $paths {
        if {![file readable $path]} { error "handoff_views: cannot read $path" }
    }
    return $paths
}

# flat_timing.tcl sets globals of its own, so the session's settings are
# kept in one array.
foreach {key name} {load VIEW_LOAD corner VIEW_CORNER mode VIEW_MODE pins VIEW_PINS threads VIEW_THREADS} {
    set view($key) [setting $name]
}
set ::hpb_corner $view(corner)

# ================================================================== flat netlists

if {$view(load) eq "flat"} {
    set ::env(FLAT_CHECK) load
    source [file join [file dirname [info script]] flat_timing.tcl]
    sta::set_thread_count $view(threads)
}

# ================================================================== one level

proc unannotated_loads {} {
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
            if {[llength $pin] != 1} { error "handoff_views: annotation report names $name, which is not a pin" }
            set edges [[lindex [$pin vertices] 0] out_edge_iterator]
            while {[$edges has_next]} {
                if {[[$edges next] role] eq "wire"} { lappend bare $name; break }
            }
            $edges finish
        } elseif {[string trim $line] ne "" && !($section eq "partial" && [regexp {^ } $line])} {
            error "handoff_views: unparsed annotation line '$line'"
        }
    }
    return $bare
}

if {$view(load) eq "level"} {
    sta::set_thread_count $view(threads)
    foreach library [readable [setting VIEW_LIBERTY]] {
        read_liberty $library
    }
    read_verilog [readable [setting VIEW_NETLIST]]
    link_design [setting VIEW_TOP]

    set spef [optional VIEW_SPEF]
    if {$spef ne ""} {
        read_spef [readable $spef]
    }
    foreach sdc [readable [setting VIEW_SDC]] {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    # Loads set by the SDC are timed wrongly until the parasitics are read again.
    if {$spef ne ""} {
        read_spef $spef
        set bare [unannotated_loads]
        if {[llength $bare]} {
            error "handoff_views: no parasitics for [llength $bare] loaded drivers, such as [lrange $bare 0 4]"
        }
    }
} elseif {$view(load) ne "flat"} {
    error "handoff_views: VIEW_LOAD is '$view(load)', not level or flat"
}

# ================================================================== timing model

# The constraints read so far lack the driving cells, which
# write_timing_model would count into every arc of the clock pins. The
# clock tree path is then replaced by the port registers' arrival, as in
# the flow's views, and the driving cells are read before the slacks.
set raw [optional VIEW_RAW]
if {$raw ne ""} {
    source [readable [setting VIEW_FIGURES_SCRIPT]]

    set figures [dict create]
    foreach {clock inputs outputs} [setting VIEW_INTERFACES] {
        set ports [arrival_figures [port_register_clocks [get_ports $inputs] [get_ports $outputs]] $clock]
        dict set figures $clock $ports
        puts [format "port registers %s %s %s: %d, earliest %.3f mean %.3f latest %.3f ns" $view(corner) $view(mode) \
            $clock [dict get $ports count] [dict get $ports min_rise] [dict get $ports mean_rise] [dict get $ports max_rise]]
    }

    write_timing_model -library_name [setting VIEW_LIBRARY] -cell_name [setting VIEW_CELL] $raw
    dict for {clock ports} $figures {
        set_clock_tree_path $raw $clock $ports
    }
}

# ================================================================== port slacks

# Worst slack of each port, edge at the port, check and clock: the
# capture clock of an input, the launch clock of an output. Paths under a
# set_max_delay share one path group whatever their clock, so a port with
# such paths is timed again against each clock. A search frees the paths
# of the one before, so each is read at once.
proc worst_by_clock {direction side options} {
    set worst [dict create]
    set by_delay 0
    foreach path [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $path [expr {$direction eq "in" ? "endpoint_clock" : "startpoint_clock"}]]
        set clock [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
        if {[$path is_path_delay]} { set by_delay 1 }
    }
    return [list $worst $by_delay]
}

proc port_slacks {out direction ports {tag pin}} {
    foreach port $ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {check side} {setup max hold min} {
                set options [expr {$direction eq "in" ? [list -${edge}_from $port] : [list -${edge}_to $port]}]
                lassign [worst_by_clock $direction $side $options] worst by_delay
                if {$by_delay} {
                    set worst [dict create]
                    foreach clock [all_clocks] {
                        set by_clock [expr {$direction eq "in" ? [list -to $clock] : [list -from $clock]}]
                        set worst [dict merge $worst [lindex [worst_by_clock $direction $side [concat $options $by_clock]] 0]]
                    }
                }
                dict for {clock slack} $worst {
                    puts $out [format "%s %s %s %s %s %s %.6f" $tag $direction $name $edge $check $clock $slack]
                }
            }
        }
    }
}

# Input slacks at each transition of the sweep, with the clock inputs
# driven as the hand-off SDC drives them. The driving cells of the data
# inputs are read after the sweep, since a driving cell overrides
# set_input_transition.
set sweep [optional VIEW_SWEEP]
if {$sweep ne ""} {
    foreach sdc [readable [setting VIEW_SWEEP_DRIVE]] {
        read_sdc $sdc
    }
    set swept [open [setting VIEW_SWEEP_PINS] w]
    puts $swept "session $view(load) $view(corner) $view(mode)"
    foreach transition $sweep {
        set_input_transition $transition [all_inputs -no_clocks]
        port_slacks $swept in [all_inputs -no_clocks] "sweep $transition"
    }
    puts $swept end
    close $swept
}

foreach sdc [optional VIEW_DRIVE] {
    read_sdc [readable $sdc]
}

set out [open $view(pins) w]
puts $out "session $view(load) $view(corner) $view(mode)"

port_slacks $out in [all_inputs -no_clocks]
port_slacks $out out [all_outputs]

# Transition at each data input under the driving cells
foreach port [all_inputs -no_clocks] {
    puts $out [format "transition %s %.6f %.6f" [get_full_name $port] \
        [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
}

# Wire capacitance of each block instance of a flat load, against the
# block's parasitics file
if {$view(load) eq "flat"} {
    set scene [sta::cmd_scene]
    foreach instance [setting FLAT_INSTANCES] {
        set total 0.0
        set count 0
        foreach net [get_nets $instance/*] {
            set name [string range [get_full_name $net] [string length $instance/] end]
            if {[llength [get_pins -quiet $instance/$name]]} continue
            set total [expr {$total + [$net wire_capacitance $scene max]}]
            incr count
        }
        puts $out [format "wires %s %d %.6e" $instance $count $total]
    }
}

puts $out end
close $out
