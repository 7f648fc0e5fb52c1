# ------------------------------------------------------------------
# bank_clock_late.tcl
# Pair 1 bank 0 clocked late
# ------------------------------------------------------------------

# The clock buffer that drives the bank's clock pins is derated to five
# times its late delay, about 0.4 ns more.
set sink [get_pins u_histogram/g_pair\[1\].g_bank\[0\].u_ram/u_macro/B_CLK]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_timing_derate -late -cell_delay 5.0 [get_cells -of_objects $driver]
