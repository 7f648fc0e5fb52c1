# ------------------------------------------------------------------
# clock_slew_weak_leaf.tcl
# Weak leaf buffer on a dr_data register
# ------------------------------------------------------------------

# The leaf buffer that clocks dr_data[0] becomes the weakest buffer with
# 50 fF more on its net, about 0.3 ns of slew at typical.
set sink {}
foreach pin [get_pins -hierarchical u_drain/output_data*/CLK] {
    if {[string match {u_drain/output_data\[0\]*} [get_full_name $pin]]} { lappend sink $pin }
}
if {[llength $sink] != 1} { error "clock_slew_weak_leaf: [llength $sink] dr_data\[0\] registers found, not 1" }
set net [get_nets -of_objects $sink]
set driver [get_pins -of_objects $net -filter "direction == output"]
replace_cell [get_cells -of_objects $driver] sg13g2_buf_1
set_load 0.05 $net
