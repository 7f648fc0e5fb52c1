# ------------------------------------------------------------------
# back_part.tcl
# Shared steps and reports of the later stages
# ------------------------------------------------------------------

set report_dir $build_dir/reports
file mkdir $report_dir

# Each bank's SRAM clock leads the clock of its read-data capture registers
# by this much at the slow corner, so that the read path meets the 8.00 ns
# grade (specification, section 2.4).
set bank_clock_lead 0.72

# Loads a database that holds the clock tree. The port budgets count from
# the tree's mean arrival, so the constraints are read a second time once
# the clock is propagated and the wires are estimated.
proc load_tree_stage {name parasitics} {
    load_stage $name
    set_propagated_clock [all_clocks]
    estimate_parasitics $parasitics
    set ::clock_tree_built 1
    read_sdc $::env(HPB_SDC)
    set_propagated_clock [all_clocks]
}

proc standard_cell_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        if {[string match sg13g2_decap_* [$master getName]]} continue
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return [list $count $area]
}

# Hold buffers are the cells that repair_timing -hold names hold*.
proc hold_buffer_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set master [$inst getMaster]
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return [list $count $area]
}

# Clock arrival at every flop and SRAM clock pin, late at the slow corner
# and early at the fast one, with the derates of the constraints.
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin is_clock]} { lappend sinks $pin }
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"] {
        if {![string match *BIST* [get_full_name $pin]] && [lsearch -exact $sinks $pin] < 0} { lappend sinks $pin }
    }
    return $sinks
}

proc report_clock_summary {stage} {
    set late {}
    set early {}
    foreach pin [clock_sinks] {
        set max_arrival [get_property $pin arrival_max_rise]
        set min_arrival [get_property $pin arrival_min_rise]
        if {$max_arrival eq "" || $min_arrival eq ""} continue
        lappend late [list $max_arrival [get_full_name $pin]]
        lappend early [list $min_arrival [get_full_name $pin]]
    }
    set late  [lsort -real -index 0 $late]
    set early [lsort -real -index 0 $early]
    puts "clock summary ($stage)"
    puts [format "  sinks                   %6d" [llength $late]]
    puts [format "  insertion late min      %6.3f ns  %s" {*}[lindex $late 0]]
    puts [format "  insertion late max      %6.3f ns  %s" {*}[lindex $late end]]
    puts [format "  insertion early min     %6.3f ns  %s" {*}[lindex $early 0]]
    puts [format "  spread of late arrivals %6.3f ns" [expr {[lindex $late end 0] - [lindex $late 0 0]}]]

    # Each bank's read clock against its read-capture registers
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == B_CLK"] {
        set macro [get_full_name [get_cells -of_objects $pin]]
        set capture {}
        foreach data [get_pins $macro/B_DOUT*] {
            foreach load [get_pins -of_objects [get_nets -of_objects $data] -filter "direction == input"] {
                set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $load]]/CLK]
                if {![llength $clock_pin]} continue
                lappend capture [get_property $clock_pin arrival_max_rise]
            }
        }
        if {![llength $capture]} {
            puts [format "  %-50s no register at the read data" $macro]
            continue
        }
        set sram [get_property $pin arrival_max_rise]
        set first [tcl::mathfunc::min {*}$capture]
        puts [format "  %-50s B_CLK %6.3f  capture %6.3f to %6.3f  (%d flops, SRAM %s)" $macro $sram \
            $first [tcl::mathfunc::max {*}$capture] [llength $capture] \
            [expr {$sram <= $first ? "earlier" : "LATER"}]]
    }
    report_clock_skew -setup -digits 3
}

# Setup at the slow corner, hold at both
proc report_timing_summary {stage} {
    puts "timing summary ($stage)"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 3
    report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 3
    report_checks -path_delay min -scenes slow -group_path_count 3 -format end -digits 3
    lassign [standard_cell_area] count area
    lassign [hold_buffer_area] hold_count hold_area
    puts [format "  cells %d  area %.0f um2  hold buffers %d (%.0f um2, %.2f %%)" \
        $count $area $hold_count $hold_area [expr {100.0 * $hold_area / $area}]]
    puts "end of summary"
}
