# ------------------------------------------------------------------
# views_part.tcl
# Abstract and timing views of the partition
# ------------------------------------------------------------------

set_thread_count 3

set corner   $::env(VIEW_CORNER)
set views    $::env(PART_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

file mkdir $views

# ================================================================== abstract

source [file join [file dirname [info script]] view_figures.tcl]

if {$corner eq "abstract"} {
    read_db $::env(PART_PLACED)
    write_abstract_lef -bloat_occupied_layers $views/hpb_part_bare.lef
    write_pin_connections $views/hpb_part_pins.txt
    exec python3 [file join [file dirname [info script]] lef_antenna.py] \
        --abstract $views/hpb_part_bare.lef --pins $views/hpb_part_pins.txt \
        --lef $platform/lef/sg13g2_stdcell.lef \
        --lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
        --out $views/hpb_part.lef >@ stdout
    exit
}

# ================================================================== timing model

# The corner's Liberty comes before the database, so that every instance
# links to its timing cell.
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   _typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] stdcell macro
read_liberty $platform/lib/$stdcell.lib
read_liberty $sram$macro.lib
read_db $::env(PART_PLACED)

# write_timing_model counts the driving cell of the clock port into every
# arc, so the views are written from a copy of the SDC without it.
set source [open $::env(PART_SDC)]
set constraints [read $source]
close $source
set copy [open $views/hpb_part_views.sdc w]
foreach line [split $constraints \n] {
    if {![string match *set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $copy
read_sdc $views/hpb_part_views.sdc

# A database with a clock tree gives views with the tree's latency; the
# final one is read with the extracted parasitics of the view's corner
# (PART_SPEF is their common prefix). The clocks are
# propagated before the wires are estimated, since the estimate leaves out
# the nets of an ideal clock.
source $platform/setRC.tcl
set has_tree 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} { set has_tree 1; break }
}
if {$has_tree} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc $views/hpb_part_views.sdc
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(PART_SPEF)] && $::env(PART_SPEF) ne ""} {
    read_spef $::env(PART_SPEF)_$corner.spef
} else {
    estimate_parasitics -placement
}

# Clock arrival at the partition's registers and banks, for the top's tree
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { lappend arrivals $arrival }
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set latency [open $views/hpb_part_latency_$corner.txt w]
puts $latency [format "corner %s tree %d sinks %d min %.3f mean %.3f max %.3f" $corner $has_tree \
    [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end]]
close $latency
puts [format "clock latency %s: sinks %d min %.3f mean %.3f max %.3f ns" $corner \
    [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end]]

# Registers on the data ports, which the top's registers talk to
set port_clocks [port_register_clocks [get_ports {q_valid q_data[*] dr_ready}] \
    [get_ports {q_ready dr_valid dr_data[*]}]]
set ports [arrival_figures $port_clocks clk_core]
set latency [open $views/hpb_part_latency_$corner.txt a]
puts $latency [format "corner %s port registers %d min %.3f mean %.3f max %.3f" $corner \
    [dict get $ports count] [dict get $ports min_rise] [dict get $ports mean_rise] [dict get $ports max_rise]]
close $latency
puts [format "port registers %s: %d, earliest %.3f mean %.3f latest %.3f ns" $corner \
    [dict get $ports count] [dict get $ports min_rise] [dict get $ports mean_rise] [dict get $ports max_rise]]

write_timing_model -library_name hpb_part_$corner -cell_name hpb_part $views/hpb_part_$corner.lib
set_clock_tree_path $views/hpb_part_$corner.lib clk_core $ports
