# ------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of hpb_top through its partitions
# ------------------------------------------------------------------
#
# sta -no_init -exit scripts/flat_timing.tcl, one corner and one mode a
# session, with the inputs in FLAT_* variables from scripts/checks.mk.
# FLAT_CHECK is slack, insertion or load. Slack also writes the worst path
# of each group to two reports, named by FLAT_PATHS with _setup.rpt and
# _hold.rpt added. Load returns once the netlists, parasitics and
# constraints are read and the annotation is judged, for a session that
# sources this script.

sta::set_thread_count 3

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "flat_timing: $name is not set"
    }
    return [string trim $::env($name)]
}

proc existing {paths} {
    foreach path $paths {
        if {![file readable $path]} { error "flat_timing: cannot read $path" }
    }
    return $paths
}

# SPEF names its own hierarchy divider (OpenROAD writes '|'). Read under
# -path INSTANCE with that divider set, the partition's nets whose flat
# names hold a '/' (those of hierarchical synthesis, u_histogram/...) found
# no match, so 16,000 of its drivers stayed unannotated. Under the timer's
# own '/' they all match, and so does the top's flat netlist. The file
# must still declare its divider.
proc read_parasitics {path args} {
    set handle [open $path]
    set divider ""
    while {[gets $handle line] >= 0 && $divider eq ""} {
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $handle
    if {$divider eq ""} { error "flat_timing: no *DIVIDER line in $path" }
    read_spef {*}$args $path
}

set top_level  [setting FLAT_TOP]
set part_level [setting FLAT_PART]
set instances  [setting FLAT_INSTANCES]
set mode       [setting FLAT_MODE]
set corner     [setting FLAT_CORNER]
set role       [setting FLAT_ROLE]
set check      [setting FLAT_CHECK]
if {$check ni {slack insertion load}} {
    error "flat_timing: FLAT_CHECK is '$check', not slack, insertion or load"
}
set path_reports [expr {$check eq "slack" ? [setting FLAT_PATHS] : ""}]
set top_netlist  [existing [setting FLAT_TOP_NETLIST]]
set part_netlist [existing [setting FLAT_PART_NETLIST]]
set top_spef     [existing [setting FLAT_TOP_SPEF]]
set part_spef    [existing [setting FLAT_PART_SPEF]]
set libraries    [existing [setting FLAT_LIBERTY]]
set sdc_files    [existing [setting FLAT_SDC]]

puts "flat timing of $top_level, mode $mode, corner $corner ($role)"
puts [format "  %-22s %s" "top netlist" $top_netlist]
puts [format "  %-22s %s" "partition netlist" $part_netlist]
puts [format "  %-22s %s" "top parasitics" $top_spef]
puts [format "  %-22s %s" "partition parasitics" $part_spef]

# ================================================================== netlists

foreach library $libraries {
    read_liberty $library
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design $top_level

set leaves 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf]} continue
    incr leaves
    if {[$inst liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $inst] }
}
if {[llength $unlinked]} {
    error "flat_timing: [llength $unlinked] instances have no Liberty cell, such as [lrange $unlinked 0 4]"
}
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [$cell is_leaf] || [get_property $cell ref_name] ne $part_level} {
        error "flat_timing: $instance is not linked to the netlist of $part_level"
    }
}
puts "  $leaves leaf instances, $instances linked to $part_level"

# ================================================================== parasitics and constraints

proc read_all_parasitics {} {
    read_parasitics $::top_spef
    foreach instance $::instances {
        read_parasitics $::part_spef -path $instance
    }
}
read_all_parasitics

# The mode is named as sign-off names it, and the tree is marked as built
# so that the port budgets count from the mean clock arrival.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Loads set by the SDC are timed wrongly until the parasitics are read again.
read_all_parasitics

# ================================================================== annotation

# A driver without parasitics is timed as an ideal wire, so any loaded one
# fails the run. Outputs that drive nothing (dummy clock loads, unused SRAM
# outputs) are left out. Partly annotated drivers are counted but not
# judged, since placement estimates leave a net that joins two ports partly
# open.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set section ""
set sections {}
set bare {}
set partial 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
        set section unannotated
        lappend sections $section
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        set section partial
        lappend sections $section
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} { error "flat_timing: annotation report names $name, which is not a pin" }
        set vertex [lindex [$pin vertices] 0]
        set edges [$vertex out_edge_iterator]
        set loads 0
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { incr loads }
        }
        $edges finish
        if {$loads} { lappend bare $name }
    } elseif {$section eq "" || ($section eq "partial" && [regexp {^ } $line]) || [string trim $line] eq ""} {
        continue
    } else {
        error "flat_timing: unparsed annotation line '$line'"
    }
}
if {$sections ne {unannotated partial}} {
    error "flat_timing: the annotation report lacks its sections"
}
puts [format "  %d loaded drivers without parasitics, %d partly annotated" [llength $bare] $partial]
if {[llength $bare]} {
    error "flat_timing: no parasitics for [llength $bare] loaded drivers, such as [lrange $bare 0 4]"
}

# ================================================================== checks

if {$check eq "load"} {
    return
}
if {$check eq "insertion"} {
    source [file join [file dirname [info script]] insertion_delay.tcl]
    exit [expr {$insertion_misses > 0}]
}

# Setup and hold are both judged at every corner and mode.
set misses 0
puts ""
puts [format "%-6s %-6s %-6s %12s %14s %10s  %s" check corner mode "WNS (ns)" "TNS (ns)" failing verdict]
foreach {label side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {$worst > 1e20} {
        error "flat_timing: no $label path is constrained"
    }
    set total [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    set ok [expr {$worst >= 0.0}]
    if {!$ok} { incr misses }
    puts [format "%-6s %-6s %-6s %12.3f %14.3f %10d  %s" $label $role $mode $worst $total $failing \
        [expr {$ok ? "PASS" : "FAIL"}]]
}

# Worst paths for the excerpts
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > ${path_reports}_setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > ${path_reports}_hold.rpt

# Where the failing paths start: at a block input port, whose budget is
# counted from the mean clock arrival over every register that the session
# sees (the partitions' too, when flat), or at a register. This splits the
# count; it changes no verdict.
foreach {label side} {setup max hold min} {
    set from_ports 0
    set from_registers 0
    foreach path [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_property $start direction] eq "input" && [llength [get_ports -quiet [get_full_name $start]]]} {
            incr from_ports
        } else {
            incr from_registers
        }
    }
    puts [format "  %-6s failing endpoints from input ports %d, from registers %d" $label $from_ports $from_registers]
}

if {$misses} {
    puts ""
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end
    report_checks -path_delay max -digits 3
    report_checks -path_delay min -digits 3
    puts "flat_timing $role $mode: FAIL"
    exit 1
}
puts "flat_timing $role $mode: PASS"
