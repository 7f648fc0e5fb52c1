# ------------------------------------------------------------------
# sram_outputs_top.tcl
# Read-data buffers of the coordinate tables beside their pins
# ------------------------------------------------------------------

# As in the partition's 5_5_sram stage: a table's read-data pin that
# drives a long wire broke its 64 fF limit at the slow corner (66.29 fF on
# u_table1 A_DOUT[21], whose buffer repair_design had left 259 um away).
# Each table output with a load more than 60 um away gets a buffer beside
# its pin, just outside the halo on the pin's edge: the buffer that
# repair_design left, moved, or a new one. Only these buffers are
# legalized, and only their nets are routed again.

source [file join [file dirname [info script]] load_top.tcl]
source [file join [file dirname [info script]] back_top.tcl]
source [file join [file dirname [info script]] antenna_rounds.tcl]
load_top_stage 5_5_eco
# The router takes the fourth thread that the top's runs may use.
set_thread_count 4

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
    if {[[$bank getMaster] getName] ne $table_sram} continue
    set bank_box [$bank getBBox]
    set bank_left   [expr {[$bank_box xMin] / double($dbu)}]
    set bank_right  [expr {[$bank_box xMax] / double($dbu)}]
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
        # Beside the pin, outside the halo, on the edge the pin lies on
        set x $pin_x
        set y $pin_y
        set edges [list [expr {$pin_x - $bank_left}] left [expr {$bank_right - $pin_x}] right \
            [expr {$pin_y - $bank_bottom}] bottom [expr {$bank_top - $pin_y}] top]
        set edge [lindex [lsort -real -stride 2 -index 0 $edges] 1]
        switch $edge {
            left   { set x [expr {$bank_left - $halo - 3.0}] }
            right  { set x [expr {$bank_right + $halo + 1.0}] }
            bottom { set y [expr {$bank_bottom - $halo - 3.0}] }
            top    { set y [expr {$bank_top + $halo + 1.0}] }
        }
        set first [[lindex $loads 0] getInst]
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} {
            # The buffer that repair_design left at the column moves
            set buffer $first
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            set action moved
        } else {
            # A register or gate far from the pin gets a buffer beside it
            set name table_out_[llength $moved]
            set inserted [insert_buffer -buffer_cell sg13g2_buf_4 \
                -load_pins [lmap load $loads {sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"}] \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net]
            set buffer [$block findInst [get_full_name $inserted]]
            if {$buffer eq "NULL"} { error "inserted buffer [get_full_name $inserted] not found" }
            set action inserted
        }
        lappend moved $buffer
        puts [format "%-8s %-40s beside %s/%s, farthest load %.0f um away" $action [$buffer getName] \
            [$bank getName] [[$iterm getMTerm] getName] $far]
    }
}
puts "table output buffers     [llength $moved]"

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

set route_args [list -output_drc $report_dir/5_6_sram_drc.rpt -output_maze $build_dir/logs/5_6_maze.log \
    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set round [antenna_rounds $route_args 10 3]
puts "antenna rounds           $round"
check_antennas -report_file $report_dir/5_6_antennas.rpt
global_connect
save_top_stage 5_6_sram
