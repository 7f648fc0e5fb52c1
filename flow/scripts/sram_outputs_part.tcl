# ------------------------------------------------------------------
# sram_outputs_part.tcl
# Read-data buffers of the banks moved beside their pins
# ------------------------------------------------------------------

# A bank's read-data pin that drives a long wire breaks its 64 fF limit at
# the slow corner. repair_design buffers such a net along its Steiner
# route, which crosses the bank, so legalization puts the buffer at the
# placement column, a bank's height away: four pins of bank 2 still drove
# 74 to 77 fF at sign-off. Each bank output with a load more than 60 um
# away gets a buffer beside the pin, just outside the bank's halo: the
# buffer that repair_design left, moved, or a new one. The pin then drives
# a short stub and the buffer the long wire. Only these buffers are
# legalized, and only their nets are routed again.

source $::env(HPB_ROOT)/flow/scripts/setup.tcl
source $::env(HPB_ROOT)/flow/scripts/back_part.tcl
source [file join [file dirname [info script]] antenna_rounds.tcl]
load_stage 5_4_eco

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  20.0
set reach 60.0

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The incremental router notes every net whose pins move from here on
global_route -start_incremental

set moved {}
foreach bank [$block getInsts] {
    if {![[$bank getMaster] isBlock]} continue
    set bank_box [$bank getBBox]
    set bank_bottom [expr {[$bank_box yMin] / double($dbu)}]
    set bank_top    [expr {[$bank_box yMax] / double($dbu)}]
    foreach iterm [$bank getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] {
            if {$load ne $iterm} { lappend loads $load }
        }
        if {![llength $loads]} continue
        lassign [center [$iterm getBBox]] pin_x pin_y
        set far 0.0
        foreach load $loads {
            lassign [center [[$load getInst] getBBox]] load_x load_y
            set far [expr {max($far, abs($pin_x - $load_x) + abs($pin_y - $load_y))}]
        }
        if {$far <= $reach} continue
        # Beside the pin, outside the halo, on the side the pin faces
        if {$pin_y - $bank_bottom < $bank_top - $pin_y} {
            set y [expr {$bank_bottom - $halo - 3.0}]
        } else {
            set y [expr {$bank_top + $halo + 1.0}]
        }
        set first [[lindex $loads 0] getInst]
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} {
            # The buffer that repair_design left at the column moves
            set buffer $first
            $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            set action moved
        } else {
            # A register or gate far from the pin gets a buffer beside it
            set name bank_out_[llength $moved]
            set inserted [insert_buffer -buffer_cell sg13g2_buf_4 \
                -load_pins [lmap load $loads {sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"}] \
                -location [list $pin_x $y] -buffer_name $name -net_name ${name}_net]
            set buffer [$block findInst [get_full_name $inserted]]
            if {$buffer eq "NULL"} { error "inserted buffer [get_full_name $inserted] not found" }
            set action inserted
        }
        lappend moved $buffer
        puts [format "%-8s %-40s beside %s/%s, farthest load %.0f um away" $action [$buffer getName] \
            [$bank getName] [[$iterm getMTerm] getName] $far]
    }
}
puts "bank output buffers      [llength $moved]"

# Legalize the moved buffers alone
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $moved || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Their nets are routed again
set touched [dict create]
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion
puts "nets rerouted            [dict size $touched]"

set route_args [list -output_drc $report_dir/5_5_sram_drc.rpt -output_maze $build_dir/logs/5_5_maze.log \
    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set round [antenna_rounds $route_args 10 3]
puts "antenna rounds           $round"
check_antennas -report_file $report_dir/5_5_antennas.rpt
global_connect
save_stage 5_5_sram
