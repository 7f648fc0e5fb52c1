# ------------------------------------------------------------------
# clock_spread_late.tcl
# Drained-word output registers clocked late
# ------------------------------------------------------------------

# Each clock wire to the 32 dr_data registers is given 0.6 ns, against a
# few picoseconds on the layout, so that group arrives about 0.6 ns late.
set sinks [get_pins -hierarchical u_drain/output_data*/CLK]
if {[llength $sinks] != 32} { error "clock_spread_late: [llength $sinks] dr_data registers found, not 32" }
foreach sink $sinks {
    set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
    set_assigned_delay -net -max -from $driver -to $sink 0.6
}
