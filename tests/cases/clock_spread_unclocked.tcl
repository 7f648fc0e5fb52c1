# ------------------------------------------------------------------
# clock_spread_unclocked.tcl
# One clock buffer disabled
# ------------------------------------------------------------------

# The buffer that clocks dr_data[0] passes no clock, so its registers
# have no arrival.
set sink [get_pins -hierarchical u_drain/output_data\[0\]*/CLK]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_disable_timing [get_cells -of_objects $driver]
