# ------------------------------------------------------------------
# clock_plan.tcl
# Tree buffer placement, sizing and balance
# ------------------------------------------------------------------

# Tree buffers by size, smallest first
set ::tree_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc tree_buffers {{clock ""}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] && ![string match delaybuf_* $name]} continue
        if {[lsearch -exact $::tree_sizes [[$inst getMaster] getName]] < 0} continue
        if {$clock ne ""} {
            set clocks [lmap item [get_property [get_pins $name/X] clocks] {get_property $item name}]
            if {[lsearch -exact $clocks $clock] < 0} continue
        }
        lappend found $inst
    }
    return $found
}

# ================================================================== placement

# The builder puts branch points where the H-tree puts them, on the macros
# too, and the legalizer then moves such a buffer to the nearest free row,
# often hundreds of microns off its branch. Each one is moved instead to the
# side of the macro, at the same height or column, nearest to its driver
# and loads in sum, before legalizing.
proc net_distance {inst x y} {
    set total 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [[$other getInst] getLocation] other_x other_y
            incr total [expr {abs($other_x - $x) + abs($other_y - $y)}]
        }
    }
    return $total
}

proc move_tree_off_macros {halo} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set margin [expr {round($halo * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set moved 0
    foreach inst [concat [tree_buffers] [get_clock_loads]] {
        lassign [$inst getLocation] x y
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
            set best ""
            foreach candidate [list [list [expr {$x0 - $width}] $y] [list $x1 $y] \
                                    [list $x [expr {$y0 - $height}]] [list $x $y1]] {
                lassign $candidate cx cy
                if {$cx < [$core xMin] || $cx + $width > [$core xMax] || \
                    $cy < [$core yMin] || $cy + $height > [$core yMax]} continue
                set cost [net_distance $inst $cx $cy]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $cx $cy] }
            }
            if {$best ne ""} {
                $inst setLocation [lindex $best 1] [lindex $best 2]
                incr moved
            }
            break
        }
    }
    puts "tree cells moved off macros: $moved"
}

proc get_clock_loads {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkload* [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# ================================================================== structure

# Registers and tree buffers below every tree buffer of one clock, through
# clock gates
proc tree_structure {{clock ""}} {
    array unset ::tree_children
    array unset ::tree_registers
    array unset ::tree_level
    set ::tree_clock $clock
    set buffers [tree_buffers $clock]
    set names {}
    foreach inst $buffers { lappend names [$inst getName] }
    foreach inst $buffers {
        set name [$inst getName]
        set ::tree_children($name) {}
        set ::tree_registers($name) {}
        set pending [list [[$inst findITerm X] getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set load [$iterm getInst]
                set load_name [$load getName]
                set master [[$load getMaster] getName]
                if {[lsearch -exact $names $load_name] >= 0} {
                    lappend ::tree_children($name) $load_name
                } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pending [[$load findITerm GCLK] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$load getMaster] isBlock]} {
                    lappend ::tree_registers($name) "$load_name/CLK"
                }
            }
        }
    }
    # Levels from the roots down
    set parents {}
    foreach name [array names ::tree_children] {
        foreach child $::tree_children($name) { dict set parents $child $name }
    }
    foreach name [array names ::tree_children] {
        set level 0
        set node $name
        while {[dict exists $parents $node]} {
            set node [dict get $parents $node]
            incr level
        }
        set ::tree_level($name) $level
    }
}

# Registers anywhere below a buffer
proc subtree_registers {name} {
    set found $::tree_registers($name)
    foreach child $::tree_children($name) {
        lappend found {*}[subtree_registers $child]
    }
    return $found
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} { return "" }
    expr {$sum / $count}
}

proc register_arrivals {} {
    set arrivals {}
    foreach name [array names ::tree_registers] {
        foreach pin $::tree_registers($name) {
            set arrival [get_property [get_pins $pin] arrival_max_rise]
            if {$arrival ne ""} { lappend arrivals $arrival }
        }
    }
    lsort -real $arrivals
}

# Worst slew at the loads of a buffer's output net, so a long wire counts
proc load_slew {name} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} { return "" }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

proc resize_tree_buffer {name step} {
    set inst   [[ord::get_db_block] findInst $name]
    set index  [lsearch -exact $::tree_sizes [[$inst getMaster] getName]]
    set wanted [expr {$index + $step}]
    if {$wanted < 0 || $wanted >= [llength $::tree_sizes]} { return 0 }
    replace_cell [get_cells $name] [lindex $::tree_sizes $wanted]
    return 1
}

# ================================================================== sizing

# Resizing drops the wire parasitics of the nets it touches, so every
# batch of changes is followed by a fresh estimate.
proc tree_names_at {level} {
    set names {}
    foreach name [array names ::tree_level] {
        if {$::tree_level($name) == $level} { lappend names $name }
    }
    return $names
}

proc deepest_level {} {
    set deepest 0
    foreach name [array names ::tree_level] { set deepest [expr {max($deepest, $::tree_level($name))}] }
    return $deepest
}

# A trunk buffer drives only other buffers and gates
proc is_trunk {name} {
    expr {[llength $::tree_children($name)] > 0 && [llength $::tree_registers($name)] == 0}
}

proc slew_bound {name leaf_slew trunk_slew} {
    expr {[is_trunk $name] ? $trunk_slew : $leaf_slew}
}

# Each buffer is made the smallest size whose slew at its loads stays
# within the bound at the corner being timed, leaves first, so a trunk
# buffer sees the input pins of its resized children. Trunk nets get the
# tighter bound, because their wires are long and every sink shares them.
proc size_tree {leaf_slew trunk_slew} {
    set changed 0
    for {set level [deepest_level]} {$level >= 0} {incr level -1} {
        set names [tree_names_at $level]
        foreach name $names {
            if {[[[ord::get_db_block] findInst $name] getMaster] ne [[ord::get_db] findMaster sg13g2_buf_4]} {
                replace_cell [get_cells $name] sg13g2_buf_4
                incr changed
            }
        }
        estimate_parasitics -placement
        for {set pass 0} {$pass < 2} {incr pass} {
            set grown 0
            foreach name $names {
                set slew [load_slew $name]
                if {$slew eq "" || $slew > [slew_bound $name $leaf_slew $trunk_slew]} {
                    incr grown [resize_tree_buffer $name 1]
                }
            }
            if {!$grown} break
            estimate_parasitics -placement
        }
    }
    set trunk 0
    foreach name [array names ::tree_children] { incr trunk [is_trunk $name] }
    puts "tree buffers sized to their load: $changed changed, $trunk on the trunk"
}

# ================================================================== balance

# Level by level from the root, a buffer whose registers arrive on average
# more than tolerance after the median of all register clock pins is made
# one size larger, and one that arrives that much before it one size
# smaller, within the slew bound. The builder balances by wire length and
# buffer count, which leaves the slow corner's arrivals 0.5 ns apart here.
proc balance_tree {tolerance leaf_slew trunk_slew rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set changed 0
        for {set level 0} {$level <= [deepest_level]} {incr level} {
            set arrivals [register_arrivals]
            set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
            set smaller {}
            foreach name [tree_names_at $level] {
                set registers [subtree_registers $name]
                if {![llength $registers]} continue
                set mean [mean_arrival $registers]
                if {$mean eq ""} continue
                if {$mean > $median + $tolerance} {
                    incr changed [resize_tree_buffer $name 1]
                } elseif {$mean < $median - $tolerance} {
                    if {[resize_tree_buffer $name -1]} {
                        lappend smaller $name
                        incr changed
                    }
                }
            }
            estimate_parasitics -placement
            set undone 0
            foreach name $smaller {
                set slew [load_slew $name]
                if {$slew eq "" || $slew > [slew_bound $name $leaf_slew $trunk_slew]} { incr undone [resize_tree_buffer $name 1] }
            }
            if {$undone} {
                estimate_parasitics -placement
                incr changed -$undone
            }
        }
        set arrivals [register_arrivals]
        puts [format "balance round %d: %d buffers resized, register arrivals %.3f to %.3f ns" \
            $round $changed [lindex $arrivals 0] [lindex $arrivals end]]
        if {!$changed} break
    }
}

# ================================================================== extremes

# A buffer ahead of an instance's clock input, beside it
proc insert_tree_buffer {name pin buffer} {
    set block  [ord::get_db_block]
    set target [$block findInst $name]
    set input  [$target findITerm $pin]
    set parent [$input getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $buffer]
    lassign [$target getLocation] x y
    if {[[$target getMaster] isBlock]} {
        lassign [[[$parent getFirstOutput] getInst] getLocation] x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_[string range $buffer 7 end]]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$inst findITerm A] connect $parent
    [$inst findITerm X] connect $net
}

# The clock gate that drives a tree buffer, if any
proc driving_gate {name} {
    set driver [[[[ord::get_db_block] findInst $name] findITerm A] getNet]
    set driver [$driver getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { return "" }
    return [$inst getName]
}

# Tree buffers on a register's clock path, from its leaf up
proc clock_path_buffers {pin} {
    set block [ord::get_db_block]
    set path {}
    set iterm [$block findITerm $pin]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[info exists ::tree_level([$inst getName])]} {
            lappend path [$inst getName]
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return $path
}

# The latest register is made earlier by upsizing the lowest buffer on its
# path that can grow and whose registers arrive late on average, or else its
# leaf or the leaf's driver, and the earliest later by downsizing the same
# way. Where that cannot help, one buffer more goes ahead of the highest
# branch whose registers all arrive before the median, or ahead of the
# clock gate that drives it, which gives the gate's enable more time.
proc trim_extremes {goal leaf_slew trunk_slew steps} {
    set inserted 0
    for {set step 1} {$step <= $steps} {incr step} {
        set arrivals {}
        foreach name [array names ::tree_registers] {
            foreach pin $::tree_registers($name) {
                set arrival [get_property [get_pins $pin] arrival_max_rise]
                if {$arrival ne ""} { lappend arrivals [list $arrival $pin] }
            }
        }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest early_pin
        lassign [lindex $arrivals end] latest late_pin
        set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]
        if {$latest - $earliest < $goal} break
        set moved 0
        if {$latest - $median > $median - $earliest} {
            set path [clock_path_buffers $late_pin]
            foreach name $path {
                if {[mean_arrival [subtree_registers $name]] <= $median} break
                if {[resize_tree_buffer $name 1]} { set moved 1; break }
            }
            foreach name [lrange $path 0 1] {
                if {$moved} break
                set moved [resize_tree_buffer $name 1]
            }
        } else {
            foreach name [clock_path_buffers $early_pin] {
                if {[mean_arrival [subtree_registers $name]] >= $median} break
                if {[resize_tree_buffer $name -1]} {
                    estimate_parasitics -placement
                    set slew [load_slew $name]
                    if {$slew ne "" && $slew <= [slew_bound $name $leaf_slew $trunk_slew]} { set moved 1; break }
                    resize_tree_buffer $name 1
                }
            }
            if {!$moved} {
                # Ahead of the highest buffer whose registers all arrive
                # early, or ahead of its gate when a gate drives it
                set path [clock_path_buffers $early_pin]
                if {![llength $path]} break
                set chosen [lindex $path 0]
                foreach name $path {
                    set registers [subtree_registers $name]
                    set latest_below 0.0
                    foreach pin $registers {
                        set latest_below [expr {max($latest_below, [get_property [get_pins $pin] arrival_max_rise])}]
                    }
                    if {$latest_below >= $median} break
                    set chosen $name
                }
                incr inserted
                set gate [driving_gate $chosen]
                if {$gate ne ""} {
                    insert_tree_buffer $gate CLK clkbuf_balance_$inserted
                } else {
                    insert_tree_buffer $chosen A clkbuf_balance_$inserted
                }
                tree_structure $::tree_clock
                set moved 1
            }
        }
        estimate_parasitics -placement
        if {!$moved} break
    }
    set arrivals [register_arrivals]
    puts [format "extremes trimmed in %d steps, %d buffers inserted: register arrivals %.3f to %.3f ns" \
        [expr {$step - 1}] $inserted [lindex $arrivals 0] [lindex $arrivals end]]
}

proc report_tree_cells {stage} {
    set counts [dict create]
    foreach inst [tree_buffers] { dict incr counts [[$inst getMaster] getName] }
    foreach inst [get_clock_loads] { dict incr counts "[[$inst getMaster] getName] (dummy load)" }
    puts "tree cells ($stage)"
    dict for {master count} $counts { puts [format "  %-32s %5d" $master $count] }
}
