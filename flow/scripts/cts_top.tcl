# ------------------------------------------------------------------
# cts_top.tcl
# Clock trees of clk_core and clk_rd
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load_top.tcl]
source [file join [file dirname [info script]] back_top.tcl]
load_top_stage 3_3_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================== table SRAMs off the tree

# The tree builder puts SRAMs on the macro tree with the partitions, whose
# pins it clocks about a partition's latency before the registers. The
# tables' clock pins are taken off the net here and hung on the register
# tree once it is built.
set tables [instances_of $table_sram]
foreach inst $tables {
    [$inst findITerm A_CLK] disconnect
}

# ================================================================== tree

estimate_parasitics -placement
repair_clock_inverters

# The Liberty fanout limit of 8 binds clock nets too. The trunk from the
# south edge to the partition pins at the middle is buffered every 150 um
# with sg13g2_buf_16 and the leaves are sg13g2_buf_8; every buffer is then
# sized to its own load below. Non-default rules stay off, since
# repair_timing stopped on them, and so do dummy loads, for which the
# builder finds no master here (CTS-0118).
clock_tree_synthesis \
    -root_buf                      sg13g2_buf_16 \
    -buf_list                      sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size          8 \
    -sink_clustering_max_diameter  60 \
    -macro_clustering_size         4 \
    -distance_between_buffers      150 \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -apply_ndr                     none

set_propagated_clock [all_clocks]

# ================================================================== tree plan

# Sizes and balance of clk_core at the slow corner. The queue entries'
# gates are balanced to the other registers, ahead of the gate. Trunk nets
# keep 0.06 ns of slew: at 0.12 ns the trunk to the partition pins took
# 2.2 ns, and the tree builder, which balances the top's registers to the
# partitions' 2.3 ns of internal latency, put them up to 5.04 ns from the
# pin against the 5.1 ns cap.
source [file join [file dirname [info script]] clock_plan.tcl]

move_tree_off_macros 6
detailed_placement
estimate_parasitics -placement
report_tree_cells "built"
tree_structure clk_core
size_tree 0.25 0.06
balance_tree 0.05 0.25 0.06 3
trim_extremes 0.40 0.25 0.06 300

# Each partition's registers are brought to the top registers' median,
# the partition's pin leading it by the view's latency, with buffers ahead
# of the pin.
set inside [partition_latency]
set arrivals [register_arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
foreach inst [instances_of hpb_part] {
    set name [$inst getName]
    set added 0
    while {$added < 12 && [late_arrival [get_pins $name/clk_core]] + $inside < $median - 0.1} {
        incr added
        insert_tree_buffer $name clk_core clkbuf_${name}_$added
        estimate_parasitics -placement
    }
    puts [format "partition %s: %d buffers ahead of clk_core, pin %.3f ns, registers %.3f ns to the top's %.3f ns" \
        $name $added [late_arrival [get_pins $name/clk_core]] [expr {[late_arrival [get_pins $name/clk_core]] + $inside}] $median]
}
detailed_placement
estimate_parasitics -placement
report_tree_cells "planned"

# ================================================================== table SRAM clocks

# Each table is clocked from the latest register-tree net that reaches it
# 0.1 ns ahead of the earliest register that captures its read data, so
# the read path keeps its margin and the address inputs gain hold.
# Registers on a net, through repair buffers
proc net_registers {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend found {*}[net_registers [[$inst findITerm X] getNet]]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

proc capture_arrival {inst} {
    set arrivals {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach register [net_registers [$iterm getNet]] {
            lappend arrivals [late_arrival [get_pins [$register getName]/CLK]]
        }
    }
    tcl::mathfunc::min {*}$arrivals
}

# Nets of the ungated register tree with room for one more load
proc tree_nets {} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {[llength [$net getITerms]] > 8} continue
        if {![string match *clk_core_regs* [$net getName]]} continue
        lappend nets [list [late_arrival [get_pins [$inst getName]/X]] $net $inst]
    }
    lsort -real -index 0 $nets
}

set candidates [tree_nets]
foreach inst $tables {
    set wanted [expr {[capture_arrival $inst] - 0.1}]
    set chosen ""
    foreach candidate $candidates {
        lassign $candidate arrival net driver
        if {$arrival > $wanted - 0.05} break
        set box [$driver getBBox]
        set distance [expr {abs([$box xMin] - [[$inst getBBox] xMin]) + abs([$box yMin] - [[$inst getBBox] yMin])}]
        if {$distance > 400 * $dbu} continue
        set chosen $candidate
    }
    if {$chosen eq ""} {
        error "no clk_core tree net near [$inst getName] early enough for [format %.3f $wanted] ns"
    }
    lassign $chosen arrival net driver
    [$inst findITerm A_CLK] connect $net
    set candidates [lsearch -all -inline -not -exact $candidates $chosen]
    puts [format "table %-32s capture from %.3f ns, on %s (%.3f ns)" [$inst getName] \
        [expr {$wanted + 0.1}] [$net getName] $arrival]
}
estimate_parasitics -placement

# ================================================================== legalize

detailed_placement
check_placement -verbose
global_connect

# ================================================================== reports

estimate_parasitics -placement
report_clock_summary "tree, placement parasitics"
report_clock_latency -clocks {clk_core clk_rd} -include_internal_latency -digits 3 > $report_dir/4_1_cts_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_1_cts_electrical.rpt

save_top_stage 4_1_cts
