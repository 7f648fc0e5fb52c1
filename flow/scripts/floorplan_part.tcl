# ------------------------------------------------------------------
# floorplan_part.tcl
# Partition outline, SRAM column and spine pins
# ------------------------------------------------------------------

source $::env(HPB_ROOT)/flow/scripts/setup.tcl

# Physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(HPB_MACROS) {
    read_lef $sram_dir/lef/$macro.lef
}

# Netlist
read_verilog $build_dir/1_synth.v
link_design $level
read_sdc $::env(HPB_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================== cell area

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc standard_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} { lappend cells $inst }
    }
    return $cells
}

set synth_cells   [llength [standard_cells]]
set synth_buffers [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]

# Synthesis buffers go, as with the flow's REMOVE_ABC_BUFFERS; repair
# after placement buffers where the layout needs it.
remove_buffers

set cell_area 0.0
set scan_growth 0.0
foreach inst [standard_cells] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [master_area $master]}]
    set scan_twin [[ord::get_db] findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
    if {[$master isSequential] && $scan_twin ne "NULL"} {
        set scan_growth [expr {$scan_growth + [master_area $scan_twin] - [master_area $master]}]
    }
}
set logic_cells [llength [standard_cells]]

puts [format "cells after synthesis     %6d (%d buffers)" $synth_cells $synth_buffers]
puts [format "cells without buffers     %6d" $logic_cells]
puts [format "cell area                 %9.0f um2" $cell_area]
puts [format "scan flop growth          %9.0f um2" $scan_growth]

# ================================================================== outline

# Four banks stand in one column on the west edge, away from the spine. From
# the south: bank 0 (pins north), band A, bank 1 (pins south), bank 2 (pins
# north), band B, bank 3 (pins south). A placement column on the east edge
# joins both bands.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        lappend banks [list [$inst getName] $inst]
    }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 4} {
    error "expected 4 histogram banks, found [llength $banks]"
}
set macro_master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

set utilization   0.52
set halo          20.0
set nominal_width 800.0
set nominal_height 1510.0

# The column keeps room for the port registers and the wires that join both
# bands; below this width the height gives way instead.
set min_column 60.0

set site       [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin_x   [expr {ceil(5.0 / $site_width) * $site_width}]
set margin_y   [expr {ceil(5.0 / $row_height) * $row_height}]

# Tie cells for the banks' constant pins, repair buffers and resizing add
# to the area after this stage: 17% of the synthesized and scan area in the
# first placement of hpb_part. The outline is sized for the placed cells.
set placement_growth 0.17

# Area needed outside the banks and their halos
set free_needed [expr {($cell_area + $scan_growth) * (1.0 + $placement_growth) / $utilization}]
set column_block [expr {$macro_width + $halo}]
set height_block [expr {4 * $macro_height + 6 * $halo}]

set core_height [expr {$nominal_height - 2 * $margin_y}]
set core_width  [expr {($free_needed + $column_block * $height_block) / $core_height}]
if {$core_width - $column_block < $min_column} {
    set core_width  [expr {$column_block + $min_column}]
    set core_height [expr {($free_needed + $column_block * $height_block) / $core_width}]
}
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "derived core              %.2f x %.2f um" $core_width $core_height]

# The outline is frozen at the derivation made at RTL freeze. A later RTL
# with fewer cells keeps it, so the pins and the top's floorplan stay.
set core_width  813.12
set core_height 1496.88
if {$core_height < $height_block + 2 * $row_height} {
    error "the outline leaves no logic bands between the banks"
}

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site CoreSite

# Tracks
# The kit's own pitches miss the cell grid; these match it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ================================================================== SRAM column

set band_height [expr {($core_height - 4 * $macro_height - 2 * $halo) / 2.0}]
proc snap {value step} {
    expr {round($value / $step) * $step}
}

set bank_y [list \
    $margin_y \
    [expr {$margin_y + $macro_height + $band_height}] \
    [expr {$margin_y + 2 * $macro_height + $band_height + 2 * $halo}] \
    [expr {$margin_y + $core_height - $macro_height}]]
set bank_orient {MX R0 MX R0}

# The macro's pins lie on its south edge in R0, so MX faces them north.
foreach bank $banks y $bank_y orient $bank_orient {
    lassign $bank name inst
    $inst setOrient $orient
    $inst setLocation [expr {round($margin_x * $dbu)}] [expr {round([snap $y 0.005] * $dbu)}]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "bank %-40s %-3s at (%.2f, %.2f) to (%.2f, %.2f)" $name $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Rows under each bank and its halo are removed, which keeps cells out.
cut_rows -halo_width_x $halo -halo_width_y $halo

# ================================================================== pins

# Every pin faces the spine on the east edge, within the southern 400 um.
set pin_reach 400.0
set_io_pin_constraint -pin_names [get_ports *] -region right:0-$pin_reach
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# ================================================================== ties

repair_tie_fanout -separation 5.0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5.0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# ================================================================== summary

set macro_free [expr {$core_width * $core_height - $column_block * $height_block}]
puts [format "outline                   %.2f x %.2f um (core %.2f x %.2f)" \
    $die_width $die_height $core_width $core_height]
puts [format "placement column          %.2f um" [expr {$core_width - $column_block}]]
puts [format "logic bands               %.2f um each, halos included" $band_height]
puts [format "utilization               %.1f %% of %.0f um2 (%.1f %% with scan flops, %.1f %% placed)" \
    [expr {100.0 * $cell_area / $macro_free}] $macro_free \
    [expr {100.0 * ($cell_area + $scan_growth) / $macro_free}] \
    [expr {100.0 * ($cell_area + $scan_growth) * (1.0 + $placement_growth) / $macro_free}]]

save_stage 2_1_floorplan
