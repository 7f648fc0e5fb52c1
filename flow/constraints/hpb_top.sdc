# ------------------------------------------------------------------
# hpb_top.sdc
# Top-level constraints for the func and shift modes
# ------------------------------------------------------------------

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The flow runs without it and
# leaves scan_en and test_mode free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set hpb_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set hpb_mode $::env(SIGNOFF_MODE)
} else {
    set hpb_mode flow
}

# ================================================================== clk_core

# The one layout is signed off at two grades of clk_core, 118 MHz (8.47 ns)
# and 125 MHz (8.00 ns). Each sign-off configuration gives its grade's
# period in CORE_PERIOD; the flow builds the layout for the faster grade.
# Every figure below that follows the period is derived from it.
if {[info exists ::CORE_PERIOD]} {
    set grade_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set grade_period $::env(CORE_PERIOD)
} elseif {$hpb_mode eq "flow"} {
    set grade_period 8.00
} else {
    error "hpb_top.sdc: CORE_PERIOD is not set for mode $hpb_mode"
}
if {![string is double -strict $grade_period] || $grade_period <= 0.0} {
    error "hpb_top.sdc: CORE_PERIOD '$grade_period' is not a period in ns"
}
set core_period [expr {$hpb_mode eq "shift" ? 40.0 : double($grade_period)}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ================================================================== clk_rd

set rd_func_period 10.0
set rd_period [expr {$hpb_mode eq "shift" ? 40.0 : $rd_func_period}]

create_clock -name clk_rd -period $rd_period [get_ports clk_rd]
set_clock_uncertainty -setup 0.30 [get_clocks clk_rd]
set_clock_uncertainty -hold  0.05 [get_clocks clk_rd]

# ================================================================== crossings

# clk_core and clk_rd are asynchronous. Their only paths are the readout
# FIFO's Gray pointers, the flush handshake and the reset synchronizers,
# each into a two-flop synchronizer. Bound each such path to the shorter
# period, so that a pointer settles within one cycle of its reader, and
# drop its hold check, which has no meaning between unrelated clocks.
set crossing_bound [expr {min(double($grade_period), $rd_func_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rd]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_rd] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rd]
set_false_path -hold -from [get_clocks clk_rd] -to [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# Data-net transition
# The library's delay tables are characterised for input transitions up to
# 2.51 ns, with their last points at 0.64, 1.26 and 2.51 ns, and the bank
# SRAMs' inputs up to 1.0 ns. Every net is held to an eighth of the
# functional period, at most 1.0 ns, at every corner, so that no net runs
# beyond the SRAMs' range or into the tables' sparse end (1.0 ns at both
# grades). The clock network's own, tighter limit is the specification's.
set data_transition [expr {min(0.125 * double($grade_period), 1.0)}]
set_max_transition $data_transition [current_design]

# ================================================================== test mode

# Functional operation holds both test inputs low.
if {$hpb_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Scan shift enables every chain and bypasses resets and clock gates.
if {$hpb_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# The flow leaves both test inputs free only so that the shift paths get
# hold repair. Each is a constant in both sign-off modes above, so its
# setup paths, which reach the queue entry gates' test enables a gate
# ahead of the registers' clock, are not repaired.
if {$hpb_mode eq "flow"} {
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ================================================================== port loads

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ================================================================== port budgets

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set rd_outside   [at_mean_arrival clk_rd]

# Event lanes
set lane_delay [expr {$hpb_mode eq "shift" ? 0.25 * $core_period : 3.4}]
set_input_delay  {*}$core_outside -max $lane_delay [get_ports {ev0_valid ev0_data[*] ev1_valid ev1_data[*]}]
set_input_delay  {*}$core_outside -min 0.0         [get_ports {ev0_valid ev0_data[*] ev1_valid ev1_data[*]}]
set_output_delay {*}$core_outside -max $lane_delay [get_ports {ev0_ready ev1_ready}]
set_output_delay {*}$core_outside -min 0.0         [get_ports {ev0_ready ev1_ready}]

# Readout stream
set readout_delay [expr {$hpb_mode eq "shift" ? 0.25 * $rd_period : 4.5}]
set_output_delay {*}$rd_outside -max $readout_delay [get_ports {ro_valid ro_data[*] ro_last}]
set_output_delay {*}$rd_outside -min 0.0            [get_ports {ro_valid ro_data[*] ro_last}]
set_input_delay  {*}$rd_outside -max $readout_delay [get_ports ro_ready]
set_input_delay  {*}$rd_outside -min 0.0            [get_ports ro_ready]

# Scan chains
# Chains 0 to 10 are clocked by clk_core and chain 11 by clk_rd.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_in
set_input_delay  {*}$core_outside -min 0.0                          $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0                          $core_scan_out
set_input_delay  {*}$rd_outside   -max [expr {0.25 * $rd_period}]   [get_ports {scan_in[11]}]
set_input_delay  {*}$rd_outside   -min 0.0                          [get_ports {scan_in[11]}]
set_output_delay {*}$rd_outside   -max [expr {0.25 * $rd_period}]   [get_ports {scan_out[11]}]
set_output_delay {*}$rd_outside   -min 0.0                          [get_ports {scan_out[11]}]

# Scan enable and test mode reach registers of both clocks.
set_input_delay  {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside -min 0.0                          [get_ports {scan_en test_mode}]
set_input_delay  {*}$rd_outside   -max [expr {0.25 * $rd_period}]   [get_ports {scan_en test_mode}] -add_delay
set_input_delay  {*}$rd_outside   -min 0.0                          [get_ports {scan_en test_mode}] -add_delay

# ================================================================== resets

# rst_core_n and rst_rd_n are asynchronous. Each is asserted straight into
# the reset pins of its synchronizers in both clock domains and released by
# them. Bound the wire from each pin to those flops so that assertion
# reaches both domains within one clk_core period, and drop the hold
# (removal) check, which has no meaning for an unclocked input.
set reset_bound [expr {double($grade_period)}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_rd_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rd_n}]
