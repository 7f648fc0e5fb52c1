# ------------------------------------------------------------------
# clock_slew_unclocked.tcl
# Leaf buffer of a dr_data register disabled
# ------------------------------------------------------------------

# No clock passes the leaf buffer that clocks dr_data[0], so its
# registers drop out of the clock network.
set sink {}
foreach pin [get_pins -hierarchical u_drain/output_data*/CLK] {
    if {[string match {u_drain/output_data\[0\]*} [get_full_name $pin]]} { lappend sink $pin }
}
if {[llength $sink] != 1} { error "clock_slew_unclocked: [llength $sink] dr_data\[0\] registers found, not 1" }
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_disable_timing [get_cells -of_objects $driver]
