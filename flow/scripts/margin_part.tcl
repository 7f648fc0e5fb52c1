# ------------------------------------------------------------------
# margin_part.tcl
# Register clock spread and antenna margin on the routed partition
# ------------------------------------------------------------------

# Two fixes on the routed database, each followed by routing of the nets it
# touched only:
#
# - Register clock spread. The tree stage balances on estimated wires;
#   routed and extracted, the earliest registers (those behind one view
#   table gate) arrive 0.517 ns before the latest at the slow corner. A
#   buffer goes ahead of the clock gate, or the tree buffer, above the
#   earliest registers' branch, while the spread of late arrivals at the
#   slow corner, on this stage's extraction, is above the goal. A tree
#   buffer left with no load is removed.
# - Antenna margin. Gate pins within 10% of a required ratio get a diode
#   beside them (antenna_diodes.tcl), in rounds until none is left.

source $::env(HPB_ROOT)/flow/scripts/setup.tcl
source $::env(HPB_ROOT)/flow/scripts/back_part.tcl
source $::env(HPB_ROOT)/flow/scripts/extracted.tcl
source $::env(HPB_ROOT)/flow/scripts/antenna_rounds.tcl
source $::env(HPB_ROOT)/flow/scripts/antenna_diodes.tcl
source $::env(HPB_ROOT)/flow/scripts/clock_plan.tcl

set stage_from 5_8_cap
set stage_to   5_9_margin
set spread_goal    0.45
set antenna_margin 10

# Extraction alters the routed wires, so it runs in a session of its own
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    load_stage $stage_from
    extract_corners $platform/IHP_rcx_patterns.rules $build_dir/$stage_from
    exit
}

load_stage $stage_from
read_corners $build_dir/$stage_from
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HPB_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}

# The incremental router notes every net whose pins change from here on
global_route -start_incremental

# ================================================================== unloaded tree buffers

# Tree buffers inside a module (u_histogram/delaybuf_0_clk_core, left by
# the bank clock stage) keep the module's prefix in their names.
set removed 0
foreach inst [$block getInsts] {
    set leaf [lindex [split [$inst getName] /] end]
    if {![string match clkbuf_* $leaf] && ![string match delaybuf_* $leaf]} continue
    if {[lsearch -exact $::tree_sizes [[$inst getMaster] getName]] < 0} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    set input [[$inst findITerm A] getNet]
    puts "removed [$inst getName] ([[$inst getMaster] getName]), no load"
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    touch $input
    incr removed
}
puts "tree buffers removed     $removed"

# ================================================================== clock spread

# Arrivals are read once, from the extracted wires. Each inserted buffer
# delays every register below it by its own delay as timed with pin loads
# (its output wire is a few microns), and the spread is followed on those
# figures; the final stage's extraction and the sign-off check give the
# routed result.
tree_structure clk_core
set arrival [dict create]
foreach name [array names ::tree_registers] {
    foreach pin $::tree_registers($name) {
        set value [get_property [get_pins $pin] arrival_max_rise]
        if {$value ne ""} { dict set arrival $pin $value }
    }
}
proc spread_figures {} {
    set sorted [lsort -real -stride 2 -index 1 $::arrival]
    set count [expr {[llength $sorted] / 2}]
    list [lindex $sorted 0] [lindex $sorted 1] [lindex $sorted end-1] [lindex $sorted end] \
        [lindex $sorted [expr {($count / 2) * 2 + 1}]]
}
lassign [spread_figures] early_pin earliest late_pin latest median
puts [format "register clock spread before: %.3f ns (%.3f %s to %.3f %s, median %.3f)" \
    [expr {$latest - $earliest}] $earliest $early_pin $latest $late_pin $median]

set inserted 0
while {$inserted < 8} {
    lassign [spread_figures] early_pin earliest late_pin latest median
    if {$latest - $earliest <= $spread_goal} break
    if {$latest - $median > $median - $earliest} {
        puts "spread: the latest register is further from the median than the earliest; no buffer helps"
        break
    }
    # The highest branch above the earliest register whose registers all
    # arrive in the earlier half between the earliest and the median, so
    # that the branch moves as one and no later group moves with it
    set bound [expr {($earliest + $median) / 2.0}]
    set path [clock_path_buffers $early_pin]
    if {![llength $path]} break
    set chosen ""
    foreach name $path {
        set below [subtree_registers $name]
        set last 0.0
        foreach pin $below {
            if {[dict exists $arrival $pin]} { set last [expr {max($last, [dict get $arrival $pin])}] }
        }
        if {$last >= $bound} break
        set chosen $name
    }
    if {$chosen eq ""} {
        puts "spread: no branch above $early_pin arrives wholly before [format %.3f $bound] ns"
        break
    }
    incr inserted
    set buffer clkbuf_spread_$inserted
    set gate [driving_gate $chosen]
    if {$gate ne ""} {
        set target_inst $gate
        set target_pin CLK
    } else {
        set target_inst $chosen
        set target_pin A
    }
    set parent [[[$block findInst $target_inst] findITerm $target_pin] getNet]
    insert_tree_buffer $target_inst $target_pin $buffer
    touch $parent
    touch [[[$block findInst $buffer] findITerm X] getNet]
    set delay [expr {[get_property [get_pins $buffer/X] arrival_max_rise] - [get_property [get_pins $buffer/A] arrival_max_rise]}]
    set below [subtree_registers $chosen]
    foreach pin $below {
        if {[dict exists $arrival $pin]} { dict set arrival $pin [expr {[dict get $arrival $pin] + $delay}] }
    }
    puts [format "spread: %s ahead of %s/%s, %.3f ns, %d registers later" $buffer $target_inst $target_pin \
        $delay [llength $below]]
}
lassign [spread_figures] early_pin earliest late_pin latest median
puts [format "register clock spread expected: %.3f ns (%.3f %s to %.3f %s), %d buffers inserted" \
    [expr {$latest - $earliest}] $earliest $early_pin $latest $late_pin $inserted]

# The new buffers are legalized with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_spread_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets rerouted            [dict size $touched]"
global_route -end_incremental -allow_congestion

set route_args [list -output_drc $report_dir/${stage_to}_drc.rpt -output_maze $build_dir/logs/${stage_to}_maze.log \
    -droute_end_iter 64 -verbose 1]
if {[dict size $touched]} {
    detailed_route {*}$route_args
}

# ================================================================== antenna margin

puts "margin diodes            [margin_diode_rounds $route_args $antenna_margin 3 $report_dir/${stage_to}_antennas]"
puts "antenna rounds           [antenna_rounds $route_args 10 3]"
check_antennas -report_file $report_dir/${stage_to}_antennas.rpt
global_connect
save_stage $stage_to
