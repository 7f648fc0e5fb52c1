# ------------------------------------------------------------------
# views_top.tcl
# Abstract and timing views of hpb_top for chip integration
# ------------------------------------------------------------------

# One corner a session (VIEW_CORNER slow, typ or fast, or abstract), as for
# the partition: with several corners loaded, every view would get the
# slow corner's clock-to-output.

source [file join [file dirname [info script]] load_top.tcl]

set corner $::env(VIEW_CORNER)
set views  $::env(TOP_VIEWS)
file mkdir $views

source [file join [file dirname [info script]] view_figures.tcl]

if {$corner eq "abstract"} {
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views/hpb_top_bare.lef
    write_pin_connections $views/hpb_top_pins.txt
    exec python3 [file join [file dirname [info script]] lef_antenna.py] \
        --abstract $views/hpb_top_bare.lef --pins $views/hpb_top_pins.txt \
        --lef $platform_dir/lef/sg13g2_stdcell.lef --lef $sram_dir/lef/$table_sram.lef \
        --lef $part_views/hpb_part.lef --out $views/hpb_top.lef >@ stdout
    exit
}

set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C _slow}
    typ  {sg13g2_stdcell_typ_1p20V_25C   _typ_1p20V_25C   _typ}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C _fast}
}
lassign [dict get $libraries $corner] stdcell sram part
read_liberty $platform_dir/lib/$stdcell.lib
read_liberty $sram_dir/lib/${table_sram}$sram.lib
read_liberty $part_views/hpb_part$part.lib
read_db $build_dir/6_final.odb

# write_timing_model counts the driving cell of a clock port into every
# arc, so the views are written from a copy of the SDC without it.
set source [open $::env(TOP_SDC)]
set constraints [read $source]
close $source
set copy [open $views/hpb_top_views.sdc w]
foreach line [split $constraints \n] {
    if {![string match *set_driving_cell* $line]} { puts $copy $line }
}
close $copy

source $platform_dir/setRC.tcl
read_sdc $views/hpb_top_views.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $views/hpb_top_views.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final_$corner.spef

# Mean arrival over the top's registers, to which the port budgets
# count, and over the registers on the lane and readout ports
set interfaces {
    clk_core {ev0_valid ev0_data[*] ev1_valid ev1_data[*]} {ev0_ready ev1_ready}
    clk_rd   {ro_ready}                                    {ro_valid ro_data[*] ro_last}
}
set latency [open $views/hpb_top_latency_$corner.txt w]
set port_figures [dict create]
foreach {clock inputs outputs} $interfaces {
    set registers [arrival_figures [all_registers -clock $clock -clock_pins] $clock]
    set ports [arrival_figures [port_register_clocks [get_ports $inputs] [get_ports $outputs]] $clock]
    dict set port_figures $clock $ports
    foreach {label figures} [list registers $registers "port registers" $ports] {
        set line [format "corner %s clock %s %s %d min %.3f mean %.3f max %.3f" $corner $clock $label \
            [dict get $figures count] [dict get $figures min_rise] [dict get $figures mean_rise] [dict get $figures max_rise]]
        puts $latency $line
        puts $line
    }
}
close $latency

write_timing_model -library_name hpb_top_$corner -cell_name hpb_top $views/hpb_top_$corner.lib
dict for {clock ports} $port_figures {
    set_clock_tree_path $views/hpb_top_$corner.lib $clock $ports
}
