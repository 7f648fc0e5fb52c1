# ------------------------------------------------------------------
# bank_clock_part.tcl
# Bank clocks ahead of their capture registers
# ------------------------------------------------------------------

# Each bank's SRAM clock must lead the clock of its read-data capture
# registers by the bank clock lead. Each gate whose banks fall short on the
# extracted layout is fed from an earlier net of the ungated tree through a
# new buffer beside that net's driver, where the new net, buffer and wire
# clock the gate at least 0.1 ns earlier than its own net does. Tying the
# gate to the net itself put its long wire on the register tree's root,
# which moved every register 0.15 ns later, and a move onto the root's far
# end once clocked a pair 0.05 ns later than before. Setup is repaired here
# with buffering allowed before the changed nets are routed again.

source $::env(HPB_ROOT)/flow/scripts/setup.tcl
source $::env(HPB_ROOT)/flow/scripts/back_part.tcl
source $::env(HPB_ROOT)/flow/scripts/extracted.tcl
source [file join [file dirname [info script]] antenna_rounds.tcl]

set margin       $bank_clock_lead
set buffer_delay 0.20
set least_gain   0.10
set wire_delay   0.0002
set max_fanout   8

proc timed_stage {name} {
    load_stage $name
    read_corners $::build_dir/$name
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc $::env(HPB_SDC)
    set_propagated_clock [all_clocks]
}

proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

# Earliest clock among the registers that the bank's read data reach
proc capture_clock {bank} {
    set arrivals {}
    foreach data [get_pins -of_objects $bank -filter "name =~ B_DOUT*"] {
        foreach endpoint [get_fanout -from $data -endpoints_only -flat] {
            set register [get_full_name [get_cells -of_objects $endpoint]]
            set clock_pin [get_pins -quiet $register/CLK]
            if {[llength $clock_pin]} { lappend arrivals [late_arrival $clock_pin] }
        }
    }
    if {![llength $arrivals]} { error "no capture register behind [get_full_name $bank]" }
    tcl::mathfunc::min {*}$arrivals
}

proc bank_clock {bank} {
    set name [get_full_name $bank]
    tcl::mathfunc::max [late_arrival [get_pins $name/A_CLK]] [late_arrival [get_pins $name/B_CLK]]
}

# Banks behind a gate, through the tree buffers below it
proc gated_banks {gate} {
    set banks {}
    foreach load [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -endpoints_only -flat] {
        set cell [get_cells -of_objects $load]
        if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} { lappend banks $cell }
    }
    lsort -unique $banks
}

proc bank_table {title} {
    puts "bank clocks ($title)"
    set misses 0
    foreach bank [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*"] {
        set clock [bank_clock $bank]
        set capture [capture_clock $bank]
        set lead [expr {$capture - $clock}]
        if {$lead < 0.0} { incr misses }
        puts [format "  %-48s SRAM %.3f  capture from %.3f  lead %6.3f ns" [get_full_name $bank] $clock $capture $lead]
    }
    return $misses
}

# ================================================================== extraction

set stage_from 5_5_sram
set stage_to   5_6_clock

# Extraction alters the routed wires, which the router then refuses
# (DRT-1010), so the parasitics come from a session of their own.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    load_stage $stage_from
    extract_corners $::platform/IHP_rcx_patterns.rules $build_dir/$stage_from
    exit
}

timed_stage $stage_from
bank_table "routed, extracted, before"

# ================================================================== candidate nets

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nets of the ungated clk_core tree with room for one more load
set candidates {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match *gated_clk* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || ![string match *clk_core* [$net getName]]} continue
    if {[llength [$net getITerms]] > $max_fanout} continue
    lappend candidates [list [late_arrival [get_pins [$inst getName]/X]] $net $inst]
}

# ================================================================== gate moves

# Placement and master of every instance before the changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

global_route -start_incremental

set touched [dict create]
set added {}
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    set banks [gated_banks $gate]
    if {![llength $banks]} continue
    set latest 0.0
    set capture 1e9
    foreach bank $banks {
        set latest  [expr {max($latest, [bank_clock $bank])}]
        set capture [expr {min($capture, [capture_clock $bank])}]
    }
    if {$capture - $latest >= $margin} continue

    set gate_name [get_full_name $gate]
    set gate_pin  [sta::sta_to_db_pin [get_pins $gate_name/CLK]]
    set gate_inst [$gate_pin getInst]
    set old_net   [$gate_pin getNet]
    set wanted [expr {[late_arrival [get_pins $gate_name/CLK]] - ($latest - $capture + $margin)}]

    # Latest net that is early enough once a buffer and its wire to the
    # gate are allowed for
    set chosen ""
    set chosen_arrival -1.0
    lassign [$gate_inst getLocation] gate_x gate_y
    foreach candidate $candidates {
        lassign $candidate arrival net driver
        if {$net eq $old_net} continue
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $gate_x) + abs($driver_y - $gate_y)) / double($dbu)}]
        set estimate [expr {$arrival + $buffer_delay + $distance * $wire_delay}]
        if {$estimate > $wanted} continue
        if {[late_arrival [get_pins $gate_name/CLK]] - $estimate < $least_gain} continue
        if {$arrival > $chosen_arrival} {
            set chosen $candidate
            set chosen_arrival $arrival
        }
    }
    if {$chosen eq ""} {
        puts [format "gate %s: no ungated tree net reaches it by %.3f ns, left on %s" $gate_name $wanted [$old_net getName]]
        continue
    }
    lassign $chosen arrival net driver

    $gate_pin disconnect
    $gate_pin connect $net
    set name bank_clock_[llength $added]
    lassign [$driver getLocation] driver_x driver_y
    set inserted [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $gate_name/CLK] \
        -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu) + 4.0}]] \
        -buffer_name $name -net_name ${name}_net]
    set buffer [$block findInst [get_full_name $inserted]]
    if {$buffer eq "NULL"} { error "inserted buffer [get_full_name $inserted] not found" }
    [[$buffer findITerm X] getNet] setSigType CLOCK
    lappend added $buffer
    foreach touched_net [list $old_net $net [[$buffer findITerm X] getNet]] {
        dict set touched [$touched_net getName] $touched_net
    }
    puts [format "gate %-40s SRAM %.3f, capture from %.3f, from %s to %s (%.3f ns) through %s" $gate_name \
        $latest $capture [$old_net getName] [$net getName] $arrival [$buffer getName]]
}

# ================================================================== repair

repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -match_cell_footprint -skip_buffer_removal

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set touched [$net getName] $net
    }
}
puts "instances changed        $changed"

# ================================================================== routing

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion
puts "nets rerouted            [dict size $touched]"

set route_args [list -output_drc $report_dir/${stage_to}_drc.rpt -output_maze $build_dir/logs/${stage_to}_maze.log \
    -droute_end_iter 64 -verbose 1]
if {[dict size $touched]} {
    detailed_route {*}$route_args
    set round [antenna_rounds $route_args 10 3]
    puts "antenna rounds           $round"
}
check_antennas -report_file $report_dir/${stage_to}_antennas.rpt
global_connect
save_stage $stage_to

# ================================================================== check

extract_corners $::platform/IHP_rcx_patterns.rules $build_dir/$stage_to
read_corners $build_dir/$stage_to
set_propagated_clock [all_clocks]
set misses [bank_table "routed, extracted, after"]
report_timing_summary "routed, extracted, bank clocks moved"
if {$misses} {
    error "$misses banks are still clocked after their capture registers"
}
