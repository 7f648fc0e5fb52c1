# ------------------------------------------------------------------
# antenna_eco_part.tcl
# Metal-only antenna repair of the released partition
# ------------------------------------------------------------------

source $::env(HPB_ROOT)/flow/scripts/setup.tcl
source $::env(HPB_ROOT)/flow/scripts/back_part.tcl
source $::env(HPB_ROOT)/flow/scripts/extracted.tcl

read_db $::env(ECO_START)
read_sdc $::env(HPB_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set gcell 7200

# ================================================================== nets

# Each of these gates sees a long wire on a lower layer before its driver
# is joined on a higher one. The release database keeps every cell and
# fill; only these nets are routed again, along guides that force the
# layer change next to the gate.
set bank_nets {
    {u_histogram/g_pair\[1\].g_bank\[1\].u_ram/net2746}
    {u_histogram/g_pair\[0\].g_bank\[0\].u_ram/net2640}
    {u_histogram/g_pair\[0\].g_bank\[0\].u_ram/net2636}
}
set logic_net u_histogram/_0705_

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "antenna_eco_part: no net $name in $::env(ECO_START)" }
    return $net
}

proc add_guide {net layer via box {term 0}} {
    set guide [odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via] $box 0]
    $guide setIsConnectedToTerm $term
}

proc microns {x0 y0 x1 y1} {
    return [odb::new_Rect [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] \
        [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]]
}

# Cells, masters and places before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ================================================================== bank inputs

# A bank input runs on Metal2 from its driver to the pin. The two gcells
# next to the pin become a Metal4 jumper, so the bank's gate sees only the
# pin's stub until Metal4, by which time the driver is joined.
foreach name $bank_nets {
    set net [find_net $name]
    set pin ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} { set pin $iterm }
    }
    if {$pin eq ""} { error "antenna_eco_part: $name reaches no bank pin" }
    set trunk ""
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "Metal2" && [[$guide getViaLayer] getName] eq "Metal2"} {
            set trunk [$guide getBox]
            odb::dbGuide_destroy $guide
        }
    }
    if {$trunk eq ""} { error "antenna_eco_part: $name has no Metal2 trunk guide" }
    set x0 [$trunk xMin]
    set x1 [$trunk xMax]
    set y0 [$trunk yMin]
    set y1 [$trunk yMax]
    set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    if {abs($pin_y - $y1) < abs($pin_y - $y0)} {
        set pin_row    [odb::new_Rect $x0 [expr {$y1 - $gcell}] $x1 $y1]
        set landing    [odb::new_Rect $x0 [expr {$y1 - 3 * $gcell}] $x1 [expr {$y1 - 2 * $gcell}]]
        set jumper     [odb::new_Rect $x0 [expr {$y1 - 3 * $gcell}] $x1 $y1]
        set remainder  [odb::new_Rect $x0 $y0 $x1 [expr {$y1 - 2 * $gcell}]]
    } else {
        set pin_row    [odb::new_Rect $x0 $y0 $x1 [expr {$y0 + $gcell}]]
        set landing    [odb::new_Rect $x0 [expr {$y0 + 2 * $gcell}] $x1 [expr {$y0 + 3 * $gcell}]]
        set jumper     [odb::new_Rect $x0 $y0 $x1 [expr {$y0 + 3 * $gcell}]]
        set remainder  [odb::new_Rect $x0 [expr {$y0 + 2 * $gcell}] $x1 $y1]
    }
    add_guide $net Metal2 Metal3 $pin_row 1
    add_guide $net Metal3 Metal4 $pin_row
    add_guide $net Metal4 Metal4 $jumper
    add_guide $net Metal3 Metal4 $landing
    add_guide $net Metal2 Metal3 $landing
    add_guide $net Metal2 Metal2 $remainder
    odb::dbWire_destroy [$net getWire]
    puts "jumper $name at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# ================================================================== logic gate

# The nand3 input ran 230 um on Metal3 while its driver joined on Metal4.
# The long run moves to Metal5 in the driver's row, and drops to the gate on
# Metal4, so the gate sees only via landings until Metal5.
set net [find_net $logic_net]
set pins {}
foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
if {[lsort $pins] ne {u_histogram/_2595_/Y u_histogram/_2597_/A}} {
    error "antenna_eco_part: $logic_net joins [lsort $pins]"
}
foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
add_guide $net Metal1 Metal2 [microns 187.2 482.4 194.4 489.6] 1
add_guide $net Metal2 Metal3 [microns 187.2 482.4 194.4 489.6]
add_guide $net Metal3 Metal4 [microns 187.2 482.4 194.4 489.6]
add_guide $net Metal4 Metal5 [microns 187.2 482.4 194.4 489.6]
add_guide $net Metal5 Metal5 [microns 187.2 482.4 424.8 489.6]
add_guide $net Metal4 Metal5 [microns 417.6 482.4 424.8 489.6]
add_guide $net Metal4 Metal4 [microns 417.6 453.6 424.8 489.6]
add_guide $net Metal3 Metal4 [microns 417.6 453.6 424.8 460.8]
add_guide $net Metal2 Metal3 [microns 417.6 453.6 424.8 460.8]
add_guide $net Metal1 Metal2 [microns 417.6 453.6 424.8 460.8] 1
odb::dbWire_destroy [$net getWire]
puts "jumper $logic_net at u_histogram/_2597_/A"

# ================================================================== route

detailed_route \
    -output_drc      $report_dir/7_antenna_drc.rpt \
    -output_maze     $build_dir/logs/7_antenna_maze.log \
    -droute_end_iter 64 \
    -verbose         1

# Nothing below the wires may change
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} { incr changed }
}
if {$changed || [llength [$block getInsts]] != [dict size $before]} {
    error "antenna_eco_part: $changed instances changed; the repair must be metal-only"
}
puts "instances unchanged      [dict size $before]"

foreach name [concat $bank_nets [list $logic_net]] {
    check_antennas -verbose -net $name
}
if {[check_antennas -report_file $report_dir/7_antenna_antennas.rpt]} {
    error "antenna_eco_part: check_antennas reports violations"
}

# ================================================================== outputs

save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v

extract_corners $platform/IHP_rcx_patterns.rules $build_dir/6_final
read_corners $build_dir/6_final
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HPB_SDC)
set_propagated_clock [all_clocks]

report_timing_summary "antenna repair, extracted"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $report_dir/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -digits 3 > $report_dir/6_final_hold.rpt
