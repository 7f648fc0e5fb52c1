# ------------------------------------------------------------------
# bank_clock.tcl
# Bank clocks against their capture registers
# ------------------------------------------------------------------
#
# sta -no_init -exit scripts/bank_clock.tcl, one corner a session, with the
# inputs in BANK_* variables from scripts/checks.mk. Every histogram bank's
# SRAM clock must arrive no later than the clock of the earliest register
# that its read data reach.

sta::set_thread_count 2

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "bank_clock: $name is not set"
    }
    return [string trim $::env($name)]
}

set corner  [setting BANK_CORNER]
set netlist [setting BANK_NETLIST]
set spef    [setting BANK_SPEF]
set sdc     [setting BANK_SDC]
foreach path [list $netlist $spef $sdc {*}[setting BANK_LIBERTY]] {
    if {![file readable $path]} { error "bank_clock: cannot read $path" }
}

# ================================================================== design

foreach library [setting BANK_LIBERTY] {
    read_liberty $library
}
read_verilog $netlist
link_design hpb_part
read_spef $spef

set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# A bad input for the check's own failure test
if {[info exists ::env(BANK_EXTRA)] && $::env(BANK_EXTRA) ne ""} {
    source $::env(BANK_EXTRA)
}

# ================================================================== banks

set banks [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_2P_*"]
if {[llength $banks] != 4} { error "bank_clock: [llength $banks] banks found, not 4" }

puts "bank clocks at $corner"
puts [format "  %-48s %8s %8s %8s" bank "SRAM" capture "lead"]
set misses 0
foreach bank $banks {
    set name [get_full_name $bank]
    set sram_clock 0.0
    foreach pin {A_CLK B_CLK} {
        set arrival [get_property [get_pins $name/$pin] arrival_max_rise]
        if {$arrival eq ""} { error "bank_clock: no clock arrival at $name/$pin" }
        set sram_clock [expr {max($sram_clock, $arrival)}]
    }

    set captures {}
    foreach data [get_pins -of_objects $bank -filter "name =~ B_DOUT*"] {
        foreach endpoint [get_fanout -from $data -endpoints_only -flat] {
            set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
            if {![llength $clock_pin]} continue
            set arrival [get_property $clock_pin arrival_max_rise]
            if {$arrival eq ""} { error "bank_clock: no clock arrival at [get_full_name $clock_pin]" }
            lappend captures $arrival
        }
    }
    if {[llength $captures] < 32} {
        error "bank_clock: only [llength $captures] capture registers behind $name"
    }
    set capture [tcl::mathfunc::min {*}$captures]
    set lead [expr {$capture - $sram_clock}]
    set verdict [expr {$lead >= 0.0 ? "PASS" : "FAIL"}]
    if {$lead < 0.0} { incr misses }
    puts [format "  %-48s %8.3f %8.3f %8.3f  %s" $name $sram_clock $capture $lead $verdict]
}
puts "bank_clock $corner: [expr {$misses ? "FAIL, $misses banks clocked after their capture registers" : "PASS"}]"
exit [expr {$misses > 0}]
