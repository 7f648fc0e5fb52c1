# ------------------------------------------------------------------
# hpb_part.sdc
# Partition constraints for the func and shift modes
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
    error "hpb_part.sdc: CORE_PERIOD is not set for mode $hpb_mode"
}
if {![string is double -strict $grade_period] || $grade_period <= 0.0} {
    error "hpb_part.sdc: CORE_PERIOD '$grade_period' is not a period in ns"
}
set core_period [expr {$hpb_mode eq "shift" ? 40.0 : double($grade_period)}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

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
# setup paths, which reach the clock gates' test enables a gate ahead of
# the registers' clock, are not repaired.
if {$hpb_mode eq "flow"} {
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ================================================================== port loads

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ================================================================== port budgets

# The top keeps 60% of the period outside each pin, counted from the mean
# clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside    [at_mean_arrival clk_core]
set port_delay [expr {0.60 * $core_period}]

# Queue entries in
set_input_delay  {*}$outside -max $port_delay [get_ports {q_valid q_data[*]}]
set_input_delay  {*}$outside -min 0.0         [get_ports {q_valid q_data[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports q_ready]
set_output_delay {*}$outside -min 0.0         [get_ports q_ready]

# Drained words out
set_output_delay {*}$outside -max $port_delay [get_ports {dr_valid dr_data[*]}]
set_output_delay {*}$outside -min 0.0         [get_ports {dr_valid dr_data[*]}]
set_input_delay  {*}$outside -max $port_delay [get_ports dr_ready]
set_input_delay  {*}$outside -min 0.0         [get_ports dr_ready]

# Reset
# The top releases rst_core_n from its own clk_core synchronizer, so the
# pin is timed as a synchronous input, to the partition's local reset
# register (recovery and removal).
set_input_delay  {*}$outside -max $port_delay [get_ports rst_core_n]
set_input_delay  {*}$outside -min 0.0         [get_ports rst_core_n]

# Test ports
set_input_delay  {*}$outside -max $port_delay [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0.0         [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0         [get_ports {scan_out[*]}]
