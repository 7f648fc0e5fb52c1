# ------------------------------------------------------------------
# clock_spread.tcl
# Register clock spread of the partition
# ------------------------------------------------------------------

sta::set_thread_count 2

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "clock_spread: $name is not set"
    }
    return [string trim $::env($name)]
}

set netlist [setting SPREAD_NETLIST]
set spef    [setting SPREAD_SPEF]
set sdc     [setting SPREAD_SDC]
set limit   [setting SPREAD_LIMIT]
foreach path [list $netlist $spef $sdc {*}[setting SPREAD_LIBERTY]] {
    if {![file readable $path]} { error "clock_spread: cannot read $path" }
}

# ================================================================== design

foreach library [setting SPREAD_LIBERTY] {
    read_liberty $library
}
read_verilog $netlist
link_design hpb_part
read_spef $spef

set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# A bad input for the check's own failure test
if {[info exists ::env(SPREAD_EXTRA)] && $::env(SPREAD_EXTRA) ne ""} {
    source $::env(SPREAD_EXTRA)
}

# ================================================================== arrivals

# Flops only. The SRAM clock pins and the clock gates are excluded, as
# the spread is defined over register clock pins.
set arrivals {}
set missing {}
set srams 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        incr srams
        continue
    }
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend missing $name
        continue
    }
    lappend arrivals [list $name $arrival]
}
if {[llength $missing]} {
    foreach name [lrange $missing 0 19] { puts "  no clock arrival at $name" }
    puts "clock_spread: FAIL, [llength $missing] register clock pins without an arrival"
    exit 1
}
if {[llength $arrivals] < 2} { error "clock_spread: [llength $arrivals] register clock pins found" }

# ================================================================== units

# The two placement paths are counted apart, whether the netlist keeps
# u_placement as a level of its own or not.
proc unit {name} {
    if {[regexp {^u_placement[./]([^/]+)/} $name -> path]} { return u_placement.$path }
    set parts [split $name /]
    if {[llength $parts] < 3} { return hpb_part }
    return [lindex $parts 0]
}

proc median {values} {
    set count [llength $values]
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $values $middle] }
    return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

set arrivals [lsort -real -index 1 $arrivals]
set units {}
foreach entry $arrivals {
    dict lappend units [unit [lindex $entry 0]] [lindex $entry 1]
}

puts "register clock arrivals, late, slow corner, func mode"
puts "  $srams SRAM clock pins excluded"
puts [format "  %-24s %6s %9s %9s %9s %9s" unit count earliest median latest spread]
foreach name [lsort [dict keys $units]] {
    set values [dict get $units $name]
    set first [lindex $values 0]
    set last [lindex $values end]
    puts [format "  %-24s %6d %9.3f %9.3f %9.3f %9.3f" $name [llength $values] $first [median $values] $last \
        [expr {$last - $first}]]
}
set first [lindex $arrivals 0 1]
set last [lindex $arrivals end 1]
set spread [expr {$last - $first}]
puts [format "  %-24s %6d %9.3f %9.3f %9.3f %9.3f" all [llength $arrivals] $first \
    [median [lmap entry $arrivals {lindex $entry 1}]] $last $spread]

puts [format "earliest  %9.3f ns  %s" $first [lindex $arrivals 0 0]]
puts [format "latest    %9.3f ns  %s" $last [lindex $arrivals end 0]]
set verdict [expr {$spread < $limit ? "PASS" : "FAIL"}]
puts [format "clock_spread: %.3f ns over %d register clock pins, limit %s ns: %s" \
    $spread [llength $arrivals] $limit $verdict]
exit [expr {$verdict ne "PASS"}]
