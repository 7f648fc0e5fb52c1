# ------------------------------------------------------------------
# cts_part.tcl
# Clock tree of clk_core
# ------------------------------------------------------------------

source $::env(HPB_ROOT)/flow/scripts/setup.tcl
source $::env(HPB_ROOT)/flow/scripts/back_part.tcl
load_stage 3_3_place

# ================================================================== tree

estimate_parasitics -placement
repair_clock_inverters

# The Liberty fanout limit of 8 binds clock nets too, so no cluster holds
# more than 8 sinks. The builder's trunk is sg13g2_buf_16 and its leaves
# sg13g2_buf_8; every buffer is then sized to its own load below.
# Non-default rules stay off, since repair_timing stopped on them (ODB-0445),
# and so do dummy loads, which are drawn from cells below the tree's drive
# of 4 and cost power that the balancing below does not need.
clock_tree_synthesis \
    -root_buf                     sg13g2_buf_16 \
    -buf_list                     sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size         8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers     200 \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -apply_ndr                    none

set_propagated_clock [all_clocks]

# ================================================================== tree plan

source $::env(HPB_ROOT)/flow/scripts/clock_plan.tcl

move_tree_off_macros 20
detailed_placement
estimate_parasitics -placement
report_tree_cells "built"
report_clock_summary "built, placement parasitics"

# ================================================================== SRAM clock gates

# The tree builder balances the gates' CLK pins against the registers, so an
# SRAM behind a gate is clocked a gate and a subtree later than the registers
# that capture its read data, which eats the read path's margin. Each such
# gate is moved onto the register tree's net that clocks the SRAM by the
# bank clock lead ahead of its earliest capture register, or onto the
# earliest net where none is that early, and the delay buffers that fed it
# are removed.
proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc capture_arrival {macro} {
    set arrivals {}
    foreach data [get_pins -of_objects $macro -filter "name =~ B_DOUT*"] {
        foreach load [get_pins -of_objects [get_nets -of_objects $data] -filter "direction == input"] {
            set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $load]]/CLK]
            if {[llength $clock_pin]} { lappend arrivals [late_arrival $clock_pin] }
        }
    }
    tcl::mathfunc::min {*}$arrivals
}

# Macros clocked through a pin's net and the tree buffers below it
proc clocked_macros {iterm} {
    set macros {}
    foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal]} continue
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        } elseif {[string match clkbuf_* [$inst getName]]} {
            lappend macros {*}[clocked_macros [$inst findITerm X]]
        }
    }
    lsort -unique $macros
}

set tree_drivers {}
foreach cell [get_cells clkbuf_*clk_core_regs*] {
    lappend tree_drivers [get_pins [get_full_name $cell]/X]
}

foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    set gate_name [get_full_name $gate]
    set macros {}
    foreach inst [clocked_macros [sta::sta_to_db_pin [get_pins $gate_name/GCLK]]] {
        lappend macros [get_cells [$inst getName]]
    }
    if {![llength $macros]} continue

    set target [expr {1e9}]
    set latest 0.0
    foreach macro $macros {
        set target [expr {min($target, [capture_arrival $macro])}]
        set latest [expr {max($latest, [late_arrival [get_pins [get_full_name $macro]/B_CLK]])}]
    }
    set clock_pin [get_pins $gate_name/CLK]
    set wanted [expr {[late_arrival $clock_pin] - ($latest - $target + $bank_clock_lead)}]

    # Latest tree net that is early enough, allowing 0.1 ns for the new wire
    set best ""
    set best_arrival -1.0
    set earliest ""
    set earliest_arrival 1e9
    foreach driver $tree_drivers {
        set arrival [late_arrival $driver]
        if {$arrival <= $wanted - 0.1 && $arrival > $best_arrival} {
            set best $driver
            set best_arrival $arrival
        }
        if {$arrival < $earliest_arrival} {
            set earliest $driver
            set earliest_arrival $arrival
        }
    }
    if {$best eq ""} {
        puts [format "gate %s: no tree net by %.3f ns, earliest taken" $gate_name [expr {$wanted - 0.1}]]
        set best $earliest
        set best_arrival $earliest_arrival
    }

    set gate_iterm [sta::sta_to_db_pin $clock_pin]
    set old_net [$gate_iterm getNet]
    $gate_iterm disconnect
    $gate_iterm connect [[sta::sta_to_db_pin $best] getNet]
    puts [format "gate %-40s SRAM %.3f, capture from %.3f, now on %s (%.3f)" $gate_name $latest $target \
        [get_full_name [get_nets -of_objects $best]] $best_arrival]

    # Delay buffers left without a load
    while {[llength [$old_net getITerms]] == 1} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        if {![string match delaybuf_* [$driver getName]]} break
        set next_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $next_net
    }
}
estimate_parasitics -placement

# ================================================================== tree sizes and balance

# Sizes and balance at the slow corner. A slew of 0.25 ns there keeps the
# register clock pins near 0.15 ns at typical; trunk nets keep 0.15 ns.
tree_structure clk_core
size_tree 0.25 0.15
balance_tree 0.04 0.25 0.15 4
trim_extremes 0.30 0.25 0.15 120
detailed_placement
estimate_parasitics -placement
report_tree_cells "planned"

# ================================================================== legalize

detailed_placement
check_placement -verbose
global_connect

# ================================================================== reports

estimate_parasitics -placement
report_clock_summary "tree, placement parasitics"
report_clock_latency -clock clk_core -digits 3 > $report_dir/4_1_cts_latency.rpt
report_clock_skew -digits 3 > $report_dir/4_1_cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_1_cts_electrical.rpt

save_stage 4_1_cts
