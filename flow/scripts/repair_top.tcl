# ------------------------------------------------------------------
# repair_top.tcl
# Setup and hold repair, partition diodes, edge vias
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load_top.tcl]
source [file join [file dirname [info script]] back_top.tcl]
load_tree_stage 4_1_cts -placement

report_timing_summary "tree, before repair"

# ================================================================== repair

repair_design
estimate_parasitics -placement

# Setup at the slow corner first, then hold at both corners. Setup is
# repaired 0.25 ns past zero, with cells free to change footprint ahead of
# legalization. The hold margin covers what routing and extraction take away.
repair_timing -setup -setup_margin 0.25 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -match_cell_footprint

# ================================================================== table input hold

# The tables' inputs need about 0.9 ns of hold at the slow corner, and the
# estimated wires overstate the data delay into them: on extracted wires
# their hold slack came out 0.5 ns below the global-route estimate. Each
# table input with less than 0.6 ns of estimated hold slack gets a delay
# cell at its pin.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set late_inputs {}
foreach inst [instances_of $table_sram] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < 0.6} { lappend late_inputs $pin }
    }
}
set table_holds 0
foreach pin $late_inputs {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hold_table_[incr table_holds] -net_name hold_table_net_$table_holds
}
puts "table hold cells         $table_holds"

# ================================================================== partition diodes

# The partition's abstract carries no antenna values, so the router never
# protects a top wire that ends on a partition pin. A diode is placed in
# the spine beside each partition input, and beside each top gate that a
# partition output drives. They go in here, not in the routing stage,
# because repair there refuses a session in which instances were added
# before global routing (EST-0104).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width  [$diode_master getWidth]
set diodes 0

proc place_diode {net x y} {
    set diode [odb::dbInst_create $::block $::diode_master "partition_diode_[incr ::diodes]"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

foreach part [instances_of hpb_part] {
    set outline [$part getBBox]
    foreach iterm [$part getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isInputSignal]} {
            # Just outside the partition's spine edge
            if {abs($x - [$outline xMax]) < abs($x - [$outline xMin])} {
                set x [expr {[$outline xMax] + 2 * $dbu}]
            } else {
                set x [expr {[$outline xMin] - 2 * $dbu - $diode_width}]
            }
            place_diode $net $x $y
        } else {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getInst] getMaster] eq $diode_master} continue
                set box [[$load getInst] getBBox]
                place_diode $net [$box xMax] [$box yMin]
            }
        }
    }
}
puts "partition diodes         $diodes"

# ================================================================== edge pins

# pdngen drops a via stack from each TopMetal1 strap onto the last row's
# rail, which lies on the north die edge, and the router cannot reach an
# edge pin that lands on one (Metal2 shorts to VDD). Those stacks are
# removed. The rail keeps the stacks of the other straps.
set die    [$block getDieArea]
set margin [expr {round(0.3 * $dbu)}]

proc near_edge {box} {
    expr {[$box yMax] > [$::die yMax] - $::dbu || [$box yMin] < [$::die yMin] + $::dbu}
}

set pin_spans {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[near_edge $box]} { lappend pin_spans [list [$box xMin] [$box xMax]] }
        }
    }
}

set removed_vias 0
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        set stacks {}
        foreach box [$wire getWires] {
            if {![$box isVia] || ![near_edge $box]} continue
            foreach span $pin_spans {
                lassign $span low high
                if {$high + $margin > [$box xMin] && $low - $margin < [$box xMax]} {
                    lappend stacks [list [$box xMin] [$box xMax]]
                }
            }
        }
        foreach box [$wire getWires] {
            if {![near_edge $box]} continue
            if {![$box isVia] && [[$box getTechLayer] getName] in {Metal1 TopMetal1}} continue
            foreach stack $stacks {
                lassign $stack low high
                if {[$box xMin] >= $low && [$box xMax] <= $high} {
                    odb::dbSBox_destroy $box
                    incr removed_vias
                    break
                }
            }
        }
    }
}
puts "edge supply shapes removed $removed_vias"

# ================================================================== legalize

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ================================================================== reports

estimate_parasitics -placement
report_stage "repaired, placement parasitics" 4_2_repair

save_top_stage 4_2_repair
