# ------------------------------------------------------------------
# drive_report.tcl
# Cell drive on near-critical setup paths
# ------------------------------------------------------------------

sta::set_thread_count 2

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "drive_report: $name is not set"
    }
    return [string trim $::env($name)]
}

set level   [setting DRIVE_LEVEL]
set netlist [setting DRIVE_NETLIST]
set spef    [setting DRIVE_SPEF]
set sdc     [setting DRIVE_SDC]
set period  [setting CORE_PERIOD]
set share   [setting DRIVE_SHARE]
foreach path [list $netlist $spef $sdc {*}[setting DRIVE_LIBERTY]] {
    if {![file readable $path]} { error "drive_report: cannot read $path" }
}

# ================================================================== design

foreach library [setting DRIVE_LIBERTY] {
    read_liberty $library
}
read_verilog $netlist
link_design $level
read_spef $spef

set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ================================================================== paths

# Every setup path of clk_core within the share of the period, worst first,
# one for each endpoint.
set bound [expr {$share * $period}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $bound -sort_by_slack]

set drive_count [dict create]
set weak_paths {}
set path_count 0
foreach path $paths {
    if {[get_property [get_property $path endpoint_clock] name] ne "clk_core"} continue
    incr path_count
    set weak {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp {^sg13g2_\w+?_(\d+)$} $master -> drive]} continue
        dict incr drive_count $drive
        if {$drive == 1} { lappend weak "[get_full_name $cell] ($master)" }
    }
    if {[llength $weak]} {
        lappend weak_paths [list [get_property $path slack] [get_full_name [get_property $path endpoint]] $weak]
    }
}

# ================================================================== report

puts [format "drive_report %s: clk_core %.2f ns, setup paths within %.2f ns: %d" $level $period $bound $path_count]
puts "drive  cells on those paths"
foreach drive [lsort -integer [dict keys $drive_count]] {
    puts [format "%5s  %6d" $drive [dict get $drive_count $drive]]
}
puts "paths with a drive-1 cell: [llength $weak_paths]"
foreach entry [lrange $weak_paths 0 19] {
    lassign $entry slack endpoint weak
    puts [format "  %7.3f ns  %s" $slack $endpoint]
    foreach cell [lrange $weak 0 3] {
        puts "             $cell"
    }
}
puts "drive_report $level: done"
