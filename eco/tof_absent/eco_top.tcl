# ------------------------------------------------------------------
# eco_top.tcl
# TOF-absent ECO on the routed release 1.3 top
# ------------------------------------------------------------------

set flow_scripts $::env(HPB_ROOT)/flow/scripts
source $flow_scripts/load_top.tcl
source $flow_scripts/back_top.tcl
source $flow_scripts/extracted.tcl
source $flow_scripts/antenna_rounds.tcl
source $flow_scripts/antenna_diodes.tcl

# ================================================================== start

# The release's routed top before fill, timed with the extracted
# parasitics of its final database, whose signal wiring is the same.
load_top_stage 5_7_margin
set_thread_count 4
read_corners $::env(ECO_START_SPEF)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_timing_summary "release 1.3, extracted, before the ECO"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Gates whose outputs reach no pin, before and after the edit
proc dead_gates {} {
    set dead {}
    foreach inst [[ord::get_db_block] getInsts] {
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            incr loads [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {$other ne $iterm && [$other isInputSignal]} { incr loads }
            }
        }
        if {$outputs && !$loads} { lappend dead [$inst getName] }
    }
    return $dead
}
set dead_before [dead_gates]

global_route -start_incremental

# ================================================================== netlist step

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

# Registers of one bus, bit by bit: the flops whose names carry NAME[bit]
proc bus_registers {name} {
    set found [dict create]
    set pattern "^[string map {. \\.} $name]"
    append pattern {\\\[(\d+)\\\]}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName] -> bit] && [[$inst getMaster] findMTerm Q] ne "NULL"} {
            if {[dict exists $found $bit]} { error "two registers for $name\[$bit\]" }
            dict set found $bit $inst
        }
    }
    return $found
}

proc register_bit {registers name bit} {
    if {![dict exists $registers $bit]} { error "no register for $name\[$bit\]" }
    return [dict get $registers $bit]
}

proc add_gate {master name inputs output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot create $name" }
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set out [odb::dbNet_create $block ${name}_net]
    [$inst findITerm [lindex $output 0]] connect $out
    lappend ::added $inst
    return $out
}

# A -4096 detect on each lane's raw TOF field (word bits 27 to 15), and a
# zero force on every bit of the decode's TOF output at its register. The
# keep signal is 0 for -4096 and comes in two copies to stay within the
# fanout limit of 8.
set added {}
set gained {}
foreach {lane word tof} {0 u_intake.slot_word0 u_geometry.s2_tof0 1 u_intake.slot_word1 u_geometry.s2_tof1} {
    set source [bus_registers $word]
    set raw {}
    for {set bit 0} {$bit < 13} {incr bit} {
        set net [net_of [register_bit $source $word [expr {$bit + 15}]] Q]
        lappend raw $net
        lappend gained $net
    }
    set prefix tof_absent${lane}
    set low {}
    for {set group 0} {$group < 4} {incr group} {
        lassign [lrange $raw [expr {3 * $group}] [expr {3 * $group + 2}]] a b c
        lappend low [add_gate sg13g2_nor3_1 ${prefix}_low$group [list A $a B $b C $c] Y]
    }
    set sign [add_gate sg13g2_and3_1 ${prefix}_sign [list A [lindex $raw 12] B [lindex $low 0] C [lindex $low 1]] X]
    set keep_low  [add_gate sg13g2_nand3_1 ${prefix}_keep_low  [list A $sign B [lindex $low 2] C [lindex $low 3]] Y]
    set keep_high [add_gate sg13g2_nand3_1 ${prefix}_keep_high [list A $sign B [lindex $low 2] C [lindex $low 3]] Y]

    set target [bus_registers $tof]
    for {set bit 0} {$bit < 13} {incr bit} {
        set register [register_bit $target $tof $bit]
        set data [$register findITerm D]
        set decoded [$data getNet]
        if {$decoded eq "NULL"} { error "[$register getName]/D is not connected" }
        $data disconnect
        set keep [expr {$bit < 7 ? $keep_low : $keep_high}]
        set forced [add_gate sg13g2_and2_1 ${prefix}_force$bit [list A $decoded B $keep] X]
        $data connect $forced
        lappend gained $decoded
    }
}
puts "eco netlist step: [llength $added] cells added"

# ================================================================== sweep

set swept 0
while {1} {
    set dead [lmap name [dead_gates] {expr {$name in $dead_before ? [continue] : $name}}]
    if {![llength $dead]} break
    foreach name $dead {
        odb::dbInst_destroy [$block findInst $name]
        incr swept
    }
}
puts "eco netlist step: $swept dead cells swept"

# ================================================================== placement

# Each new cell starts at the centre of the placed pins that it joins, in
# the order of the logic, then once more with every new cell placed. Only
# new cells move when the placement is legalised.
proc pin_centre {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
            set box [$owner getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {!$count} { error "[$inst getName] joins no placed cell" }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

foreach pass {first second} {
    foreach inst $added {
        lassign [pin_centre $inst] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

proc legalise_new {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}
legalise_new

# ================================================================== repair

# Every kept cell and every net that the edit left alone are held, so that
# the repairs add cells only on the new nets and on nets that gained loads.
set free_nets [dict create]
foreach net $gained { dict set free_nets [$net getName] 1 }
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set free_nets [$net getName] 1 }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]]} { $net setDoNotTouch 1 }
}
puts "eco repair: [dict size $free_nets] nets open to repair"

# The new nets have no extracted parasitics, so every net is estimated from
# the placement for the repairs. Without wires the slews of the detect's
# drive-1 gates passed repair and reached 1.13 ns in sign-off, and with the
# estimate and a 15% margin one still reached 1.03 ns once routed, so the
# margin is 40%.
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup -setup_margin 0.25 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

set added [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]
legalise_new

# ================================================================== reroute

# Nets whose pins changed lose their wires, and so does every net with a
# Metal1 or Metal2 shape or a Via1 over a new cell, since the free sites lie
# under wires of unrelated nets.
set touched [dict create]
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
set pin_nets [dict size $touched]

set spacing [expr {round(0.3 * $dbu)}]
set boxes {}
foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
}
set path_itr [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set shape    [odb::dbWirePathShape]
set crossed 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_itr begin $wire
    set hit 0
    while {!$hit && [$path_itr getNextPath $path]} {
        while {!$hit && [$path_itr getNextShape $shape]} {
            if {[[$shape cget -layer] getName] ni {Metal1 Metal2}} continue
            set s [$shape cget -shape]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$s xMax] > $x0 && [$s xMin] < $x1 && [$s yMax] > $y0 && [$s yMin] < $y1} { set hit 1; break }
            }
        }
    }
    if {$hit} {
        dict set touched [$net getName] $net
        incr crossed
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set counts [dict create]
foreach inst $added {
    dict incr counts [[$inst getMaster] getName]
}
puts "eco cells added          [llength $added]"
dict for {master count} $counts { puts [format "eco   %-22s %4d" $master $count] }
puts "eco cells removed        $swept"
puts "eco instances changed    $changed"
puts "eco nets rerouted        [dict size $touched] ($pin_nets with changed pins, $crossed crossing new cells)"

global_route -end_incremental -allow_congestion

set route_args [list -output_drc $report_dir/5_8_eco_drc.rpt -output_maze $build_dir/logs/5_8_maze.log \
    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# ================================================================== antennas

puts "eco antenna rounds       [antenna_rounds $route_args 10 3]"
puts "eco margin diodes        [margin_diode_rounds $route_args 10 3 $report_dir/5_8_margin_antennas]"
check_antennas -report_file $report_dir/5_8_antennas.rpt
global_connect
save_top_stage 5_8_eco
