# ------------------------------------------------------------------
# handoff_netlist.tcl
# Hand-off netlists of one level from its final database
# ------------------------------------------------------------------
#
# openroad -no_init -exit scripts/handoff_netlist.tcl, with the inputs in
# HANDOFF_* variables from scripts/handoff.mk.

proc required {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "handoff_netlist: $name is not set"
    }
    return [string trim $::env($name)]
}

set level     [required HANDOFF_LEVEL]
set database  [required HANDOFF_DB]
set libraries [required HANDOFF_LIBERTY]
set out       [required HANDOFF_OUT]

foreach path [concat $libraries [list $database]] {
    if {![file readable $path]} { error "handoff_netlist: cannot read $path" }
}

foreach library $libraries {
    read_liberty $library
}
read_db $database

set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "handoff_netlist: $database holds [$block getName], not $level"
}

# ================================================================== physical-only cells

# A master is physical-only when its Liberty cell has no output: the fill
# and decap cells, which have no signal pin, and the antenna diode, whose
# one pin is an input. The kit marks each of them dont_use. The clock gate
# is dont_use too but drives GCLK, so it stays in the logical netlist.
proc drives_output {cell} {
    set ports [$cell liberty_port_iterator]
    set found 0
    while {[$ports has_next]} {
        if {[sta::liberty_port_direction [$ports next]] in {output tristate bidirect}} { set found 1 }
    }
    $ports finish
    return $found
}

set used {}
foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
}

set physical {}
set missing {}
set listing [open $out/physical_cells.txt w]
foreach name [lsort [dict keys $used]] {
    set cells [get_lib_cells -quiet */$name]
    if {![llength $cells]} {
        lappend missing $name
        continue
    }
    if {![drives_output [lindex $cells 0]]} {
        lappend physical $name
        puts $listing [format "%-36s %8d" $name [dict get $used $name]]
    }
}
close $listing
if {[llength $missing]} {
    error "handoff_netlist: no Liberty cell for the masters $missing"
}

# ================================================================== netlists

write_verilog -remove_cells $physical $out/$level.v
write_verilog $out/${level}_physical.v
write_verilog -include_pwr_gnd $out/${level}_pg.v

puts [format "%s: %d instances, %d masters, physical-only %s" $level [llength [$block getInsts]] \
    [dict size $used] [join $physical " "]]
