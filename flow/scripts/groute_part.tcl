# ------------------------------------------------------------------
# groute_part.tcl
# Edge diodes, global route and repair
# ------------------------------------------------------------------

source $::env(HPB_ROOT)/flow/scripts/setup.tcl
source $::env(HPB_ROOT)/flow/scripts/back_part.tcl
load_tree_stage 4_2_repair -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================== column repeaters

# The banks block Metal2 to Metal4 over their whole area, so the placement
# column is the only vertical path between the two logic bands. The global
# router's pattern routes don't find that detour for a net whose pins lie in
# both bands west of the column, and leave it over a bank. Such a net gets
# repeaters at the ends of the column, so that every part of it routes
# inside one band or straight up the column. A net with a pin in the column
# already routes through it and is left alone.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend banks [list [[$inst getBBox] yMin] [$inst getBBox]] }
}
set banks [lsort -integer -index 0 $banks]
set halo          20.0
set band_a_top    [expr {[[lindex $banks 1 1] yMin] / double($dbu) - $halo}]
set band_b_bottom [expr {[[lindex $banks 2 1] yMax] / double($dbu) + $halo}]
set column_left   [expr {[[lindex $banks 0 1] xMax] / double($dbu) + $halo + 2.0}]
set column_width  [expr {[[$block getCoreArea] xMax] / double($dbu) - $column_left - 8.0}]
puts [format "column                   x %.1f to %.1f, y %.1f to %.1f" $column_left \
    [expr {$column_left + $column_width}] $band_a_top $band_b_bottom]

proc pin_y {object} {
    set box [$object getBBox]
    expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}
}

proc pin_x {object} {
    set box [$object getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}

proc sta_pin {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pins are classed by band: A below the column, B above it, and M in the
# column between the banks.
proc band_of {y} {
    if {$y < $::band_a_top + 30} { return A }
    if {$y > $::band_b_bottom - 30} { return B }
    return M
}

proc column_x {} {
    expr {$::column_left + fmod($::repeated * 4.1, $::column_width)}
}

# Repeaters at one end of the column spread over 190 um of its height, so
# that legalization keeps them in the column
proc column_y {end} {
    set offset [expr {6.0 + fmod($::repeated * 3.78, 190.0)}]
    expr {$end eq "A" ? $::band_a_top + $offset : $::band_b_bottom - $offset}
}

proc repeat_loads {pins end} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
        -location [list [column_x] [column_y $end]] \
        -buffer_name column_${end}_$::repeated -net_name column_${end}_net_$::repeated]
    get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == input"
}

set signal_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} { lappend signal_nets $net }
}
set repeated 0
foreach net $signal_nets {
    if {[llength [$net getBTerms]]} continue
    set driver_y ""
    set loads {}
    set east 0.0
    foreach iterm [$net getITerms] {
        set east [expr {max($east, [pin_x $iterm])}]
        if {[$iterm isOutputSignal]} { set driver_y [pin_y $iterm] } else { lappend loads $iterm }
    }
    if {$driver_y eq "" || $east >= $column_left} continue
    set driver_band [band_of $driver_y]
    if {$driver_band eq "M"} continue
    set far_band [expr {$driver_band eq "A" ? "B" : "A"}]
    set far {}
    foreach load $loads {
        if {[band_of [pin_y $load]] eq $far_band} { lappend far [sta_pin $load] }
    }
    if {![llength $far]} continue

    # Across both banks, a repeater at each end of the column
    set input [repeat_loads $far $far_band]
    incr repeated
    repeat_loads $input $driver_band
    incr repeated
}
puts "column repeaters         $repeated"

# The repeaters are set on a site grid from each end of the column and
# held there while the legalizer moves the column's own cells aside.
# Pushed out of the column, a repeater would lead its wire over a bank again.
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core       [$block getCoreArea]
set grid_left  [expr {[$core xMin] + int(ceil(($column_left * $dbu - [$core xMin]) / double($site_width))) * $site_width}]
set grid_right [expr {round(($column_left + $column_width) * $dbu)}]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set repeaters {}
foreach inst [$block getInsts] {
    if {[string match column_* [$inst getName]]} { lappend repeaters $inst }
}
foreach end {A B} {
    set x $grid_left
    if {$end eq "A"} {
        set row [expr {int(ceil(($band_a_top * $dbu - [$core yMin]) / double($row_height)))}]
        set step 1
    } else {
        set row [expr {int(floor(($band_b_bottom * $dbu - [$core yMin]) / double($row_height))) - 1}]
        set step -1
    }
    foreach inst $repeaters {
        if {![string match column_${end}_* [$inst getName]]} continue
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $grid_right} {
            set x $grid_left
            incr row $step
        }
        set y [expr {[$core yMin] + $row * $row_height}]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
    }
}
detailed_placement
foreach inst $repeaters { $inst setPlacementStatus PLACED }

# ================================================================== edge diodes

# The top reads this partition through an abstract without antenna values,
# so a long top wire into an input pin is never repaired there. Each input
# gets a diode beside its pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [$bterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "edge_diode_[incr diodes]"]
    $diode setLocation [expr {[$box xMin] - 20 * $dbu}] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}
puts "edge diodes              $diodes"
detailed_placement
global_connect

# ================================================================== global route

# The column's vertical tracks on Metal2 and Metal4 bind, so the layer
# adjustments are kept small there. In the bands Metal2 binds instead: with
# the small adjustments everywhere, the router left 4,700 Metal2 shorts
# after its first pass while Metal4 and Metal5 stayed under a tenth full,
# so the bands west of the column keep more of Metal2 and Metal3 for pin
# access.
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.00
set_global_routing_layer_adjustment Metal5 0.05

set core_left     [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set band_a_bottom [expr {[[lindex $banks 0 1] yMax] / double($dbu) + $halo}]
set band_b_top    [expr {[[lindex $banks 3 1] yMin] / double($dbu) - $halo}]
foreach band [list [list $band_a_bottom $band_a_top] [list $band_b_bottom $band_b_top]] {
    lassign $band bottom top
    set box [list $core_left $bottom [expr {$column_left - 2.0}] $top]
    set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.50
    set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.35
}

pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_1_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_timing_summary "global route, before repair"

# ================================================================== repair

repair_design -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_design.rpt -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -match_cell_footprint -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -match_cell_footprint -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt -allow_congestion

# ================================================================== antennas

# The global router lifts most long nets to a higher layer (jumpers) and
# puts a diode on the rest, with a 10% margin under the ratio, so that
# detailed routing starts with the repairs in its guides.
check_antennas -report_file $report_dir/5_1_antennas_before.rpt
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $report_dir/5_1_antennas.rpt
global_connect

# ================================================================== reports

estimate_parasitics -global_routing
report_timing_summary "global route, repaired"
report_clock_summary "global route"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $report_dir/5_1_groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -digits 3 > $report_dir/5_1_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_1_groute_electrical.rpt

save_stage 5_1_groute
