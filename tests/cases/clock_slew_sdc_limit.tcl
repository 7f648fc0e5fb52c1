# ------------------------------------------------------------------
# clock_slew_sdc_limit.tcl
# Clock path transition limit of 0.1 ns
# ------------------------------------------------------------------

# Well under the slew at the tree's upper levels, so the buffer inputs
# there must fail against this limit although the timer leaves it out.
set_max_transition -clock_path 0.1 [get_clocks clk_core]
