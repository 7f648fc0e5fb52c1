# ------------------------------------------------------------------
# clock_caps.tcl
# Clock network cells, pin and wire loads
# ------------------------------------------------------------------
#
# openroad -no_init -threads 2 -exit scripts/clock_caps.tcl, with CLOCK_DB,
# CLOCK_SPEF, CLOCK_LIBERTY, CLOCK_PORTS and CLOCK_OUT set by
# scripts/power_breakdown.py, which reads the lines written here.

foreach name {CLOCK_DB CLOCK_SPEF CLOCK_LIBERTY CLOCK_PORTS CLOCK_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "clock_caps: $name is not set"
    }
}
foreach path [list $::env(CLOCK_DB) $::env(CLOCK_SPEF) {*}$::env(CLOCK_LIBERTY)] {
    if {![file readable $path]} { error "clock_caps: cannot read $path" }
}

# ================================================================== design

foreach library $::env(CLOCK_LIBERTY) {
    read_liberty $library
}
read_db $::env(CLOCK_DB)

# The extractor's divider may differ from the netlist's
set spef $::env(CLOCK_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -capacitance pF
set scene [sta::cmd_scene]

proc plain {object} { string map {\\ {}} [get_full_name $object] }

set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [plain $inst] 1
}

# ================================================================== walk

# Every net is followed from the clock ports through buffers, inverters and
# the clock pins of clock gates. Anything else that a clock net reaches is a
# sink and ends the walk.
set out [open $::env(CLOCK_OUT) w]
set pending {}
foreach port $::env(CLOCK_PORTS) {
    if {![llength [get_ports -quiet $port]]} { error "clock_caps: no port $port" }
    set net [get_nets -quiet $port]
    if {![llength $net]} { error "clock_caps: no net on port $port" }
    lappend pending [list $net - - $port]
}

set seen [dict create]
set cells 0
set nets 0
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net driver driver_cell root
    set name [plain $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    incr nets

    # The net's sums come in farads, the Liberty pins in pF
    set wire [expr {[sta::Net_wire_capacitance $net $scene max] * 1e12}]
    set pins [expr {[sta::Net_pin_capacitance $net $scene max] * 1e12}]
    puts $out [join [list NET $name $driver $driver_cell $root $wire $pins] \t]

    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set inst [$pin instance]
        set inst_name [plain $inst]
        set cell [get_property $inst ref_name]
        set port [sta::Pin_liberty_port $pin]
        if {$port eq "NULL"} { error "clock_caps: no Liberty for $inst_name ($cell)" }
        set cap [get_property $port capacitance]

        set kind other
        if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
            set kind cell
        } elseif {[get_property $inst is_clock_gate]} {
            set kind [expr {[get_property $port is_clock] ? "gate" : "other"}]
        } elseif {[dict exists $registers $inst_name]} {
            set kind register
        } elseif {[get_property $inst is_memory] || [get_property $inst is_macro]} {
            set kind macro
        }
        puts $out [join [list LOAD $name $inst_name $cell [get_property $pin lib_pin_name] $cap $kind] \t]

        if {$kind in {cell gate}} {
            incr cells
            puts $out [join [list CELL $inst_name $cell $kind $root] \t]
            foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                set next [$output net]
                if {$next ne "NULL"} { lappend pending [list $next $inst_name $cell $root] }
            }
        }
    }
}
puts $out [join [list END $nets $cells] \t]
close $out
puts "clock_caps: $nets clock nets, $cells clock cells from $::env(CLOCK_PORTS)"
