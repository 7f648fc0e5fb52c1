# ------------------------------------------------------------------
# bank_paths.tcl
# Bank clock leads and SRAM path slacks of a flow stage
# ------------------------------------------------------------------

# Run by 'make bank-paths' in the flow's environment, on one stage database
# of the partition with estimated wires (placement parasitics).

source $::env(HPB_ROOT)/flow/scripts/setup.tcl
source $::env(HPB_ROOT)/flow/scripts/back_part.tcl
load_tree_stage $::env(BANK_STAGE) -placement

proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

# A path found by find_timing_paths is valid only until the next search, so
# its slack is read at once.
proc least {worst paths} {
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# ================================================================== banks

set banks [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*"]
if {[llength $banks] != 4} { error "bank_paths: [llength $banks] banks found, not 4" }

puts "bank paths at $::env(BANK_STAGE), slow corner, estimated wires"
foreach bank $banks {
    set name [get_full_name $bank]
    set sram_clock [late_arrival [get_pins $name/B_CLK]]

    set captures {}
    set read_slack ""
    foreach data [get_pins -of_objects $bank -filter "name =~ B_DOUT*"] {
        foreach endpoint [get_fanout -from $data -endpoints_only -flat] {
            set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
            if {[llength $clock_pin]} { lappend captures [late_arrival $clock_pin] }
        }
        set read_slack [least $read_slack [find_timing_paths -through $data -path_delay max -scenes slow]]
    }
    if {![llength $captures]} { error "bank_paths: no capture register behind $name" }
    set capture [tcl::mathfunc::min {*}$captures]

    set inputs {}
    foreach {label pattern} {read_address B_ADDR* read_enable B_?EN write_address A_ADDR* write_enable A_?EN write_data A_DIN*} {
        set slack ""
        foreach pin [get_pins -of_objects $bank -filter "name =~ $pattern"] {
            set slack [least $slack [find_timing_paths -to $pin -path_delay max -scenes slow]]
        }
        lappend inputs [format "%s %.3f" $label $slack]
    }
    puts [format "%-46s SRAM %.3f capture %.3f lead %.3f read %.3f | %s" $name $sram_clock $capture \
        [expr {$capture - $sram_clock}] $read_slack [join $inputs ", "]]
}

# ================================================================== worst read path

report_checks -path_delay max -scenes slow -through [get_pins -of_objects $banks -filter "name =~ B_DOUT*"] \
    -fields {slew cap fanout} -digits 3
