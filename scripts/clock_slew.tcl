# ------------------------------------------------------------------
# clock_slew.tcl
# Clock network slew against its limits
# ------------------------------------------------------------------

sta::set_thread_count 3

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "clock_slew: $name is not set"
    }
    return [string trim $::env($name)]
}

proc optional {name} {
    if {![info exists ::env($name)]} { return "" }
    return [string trim $::env($name)]
}

set level      [setting SLEW_LEVEL]
set corner     [setting SLEW_CORNER]
set role       [setting SLEW_ROLE]
set netlists   [setting SLEW_NETLIST]
set spef       [setting SLEW_SPEF]
set libraries  [setting SLEW_LIBERTY]
set sdc        [setting SLEW_SDC]
set typ_limit  [setting SLEW_TYP_LIMIT]
set instances  [optional SLEW_INSTANCES]
set part_spef  [expr {[llength $instances] ? [setting SLEW_PART_SPEF] : ""}]
if {$role ni {slow typ fast}} { error "clock_slew: SLEW_ROLE is '$role', not slow, typ or fast" }
foreach path [list {*}$netlists $spef {*}$part_spef {*}$libraries $sdc] {
    if {![file readable $path]} { error "clock_slew: cannot read $path" }
}

puts "clock slew of $level at $corner ($role), mode func"
puts [format "  %-12s %s" netlists $netlists]
puts [format "  %-12s %s" parasitics [concat $spef $part_spef]]
puts [format "  %-12s %s" constraints $sdc]

# ================================================================== design

foreach library $libraries {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $level

# The partition's parasitics are read once for each of its instances, under
# the timer's own '/' divider (see flat_timing.tcl).
proc read_parasitics {} {
    read_spef $::spef
    foreach instance $::instances {
        read_spef -path $instance $::part_spef
    }
}
read_parasitics

# ================================================================== Liberty limits

# The timer's max_transition for one pin of every library cell in use.
# It is asked before the constraints are read, so that the limit it gives
# is the Liberty one alone and no SDC limit is folded in. Inputs without a
# max_transition of their own have no Liberty limit, since the library's
# default_max_transition applies to outputs only.
proc limits_on_net {net} {
    sta::redirect_string_begin
    set failed [catch {report_check_types -max_slew -verbose -net [get_full_name $net] -max_count 1000000 -digits 6} message]
    set text [sta::redirect_string_end]
    if {$failed} { error "clock_slew: no slew check on [get_full_name $net]: $message" }
    set limits {}
    set pin ""
    foreach line [split $text "\n"] {
        if {[regexp {^Pin (\S+) [\^v]$} $line -> pin]} {
        } elseif {[regexp {^max slew\s+(\S+)$} $line -> limit]} {
            if {$pin eq ""} { error "clock_slew: limit without a pin in the report on [get_full_name $net]" }
            dict set limits $pin $limit
        } elseif {[regexp {^(max slew|slew\s+\S+|-+|Slack\s+\S+ \((MET|VIOLATED)\)|\s*)$} $line]} {
        } else {
            error "clock_slew: unparsed slew check line '$line'"
        }
    }
    return $limits
}

set sample_pins {}
set pending {}
foreach cell [get_cells -hierarchical *] {
    if {![$cell is_leaf]} continue
    set ref [get_property $cell ref_name]
    if {[dict exists $pending $ref] && [dict get $pending $ref] == 0} continue
    set pins [get_pins -of_objects $cell]
    if {![dict exists $pending $ref]} { dict set pending $ref [llength $pins] }
    foreach pin $pins {
        set key $ref/[get_property $pin lib_pin_name]
        if {[dict exists $sample_pins $key] || [$pin net] eq "NULL"} continue
        dict set sample_pins $key $pin
        dict incr pending $ref -1
    }
}

set liberty_limits {}
foreach key [dict keys $sample_pins] {
    set pin [dict get $sample_pins $key]
    set limits [limits_on_net [$pin net]]
    set name [get_full_name $pin]
    dict set liberty_limits $key [expr {[dict exists $limits $name] ? [dict get $limits $name] : "none"}]
}

# ================================================================== constraints

set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Loads set by the SDC are timed wrongly until the parasitics are read again.
read_parasitics

# A bad input for the check's own failure test
if {[optional SLEW_EXTRA] ne ""} {
    source [optional SLEW_EXTRA]
}

# ================================================================== SDC limits

# The timer applies set_max_transition -clock_path only to ideal clocks, so
# the limits are read back from the constraints as the timer holds them and
# applied here to the propagated clock network.
set handle [file tempfile sdc_copy .sdc]
close $handle
write_sdc $sdc_copy
set handle [open $sdc_copy]
set sdc_lines [split [read $handle] "\n"]
close $handle
file delete $sdc_copy

set design_limits {}
set clock_limits {}
set sdc_notes {}
foreach line $sdc_lines {
    if {[regexp {^set_clock_transition } $line]} {
        lappend sdc_notes "$line (ideal clocks only)"
    }
    if {![regexp {^set_max_transition } $line]} continue
    if {![regexp {^set_max_transition((?: -\w+)*) ([0-9.eE+-]+) \[(current_design|get_clocks|get_ports) ?(?:\{([^\}]*)\})?\]$} \
              $line -> flags value kind objects]} {
        error "clock_slew: unparsed SDC limit '$line'"
    }
    set edges [lsearch -all -inline -regexp $flags {^-(rise|fall)$}]
    if {![llength $edges]} { set edges {-rise -fall} }
    if {$kind eq "current_design"} {
        foreach edge $edges { lappend design_limits [string range $edge 1 end] $value }
        lappend sdc_notes $line
    } elseif {$kind eq "get_clocks" && "-data_path" ni $flags} {
        foreach clock $objects {
            foreach edge $edges { lappend clock_limits [list $clock [string range $edge 1 end] $value] }
        }
        lappend sdc_notes $line
    } else {
        lappend sdc_notes "$line (not on clock network pins)"
    }
}

if {[llength $sdc_notes]} {
    puts "SDC slew settings as read"
    foreach note $sdc_notes { puts "  $note" }
}
if {![llength $design_limits] && ![llength $clock_limits]} {
    puts "SDC clock transition limit: none set, so the Liberty max_transition of each pin applies alone"
}

proc sdc_limit {clocks edge} {
    set limit ""
    foreach {side value} $::design_limits {
        if {$side eq $edge && ($limit eq "" || $value < $limit)} { set limit $value }
    }
    foreach entry $::clock_limits {
        lassign $entry clock side value
        if {$clock in $clocks && $side eq $edge && ($limit eq "" || $value < $limit)} { set limit $value }
    }
    return $limit
}

# ================================================================== clock network

# Every leaf pin that the clock reaches, on a net. Outputs that drive no
# net (dummy loads) are left out. In a flat top the partition's clk_core
# pin is hierarchical, so the pins of its net are counted instead.
set register_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}

proc unit {name} {
    foreach instance $::instances {
        if {[string match $instance/* $name]} { return $instance }
    }
    return $::level
}

set network {}
set missing {}
set drivers {}
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_hierarchical]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    if {[$pin net] eq "NULL"} continue
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
        set kind driver
        dict set drivers $name 1
    } elseif {[dict exists $register_pins $name]} {
        set kind [expr {[string match RM_IHPSG13_* $ref] ? "sram" : "register"}]
    } elseif {[get_property $cell is_clock_gate]} {
        set kind gate
    } elseif {[[$cell liberty_cell] is_buffer] || [[$cell liberty_cell] is_inverter]} {
        set kind buffer
    } else {
        set kind other
    }

    set key $ref/[get_property $pin lib_pin_name]
    if {![dict exists $liberty_limits $key]} { error "clock_slew: no Liberty limit was looked up for $key" }
    set clock_names [lmap clock $clocks {get_full_name $clock}]

    set slews {}
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} {
            lappend missing $name
            set slews {}
            break
        }
        lappend slews $slew
    }
    if {![llength $slews]} continue
    dict set network $name [dict create kind $kind ref $ref unit [unit $name] clocks $clock_names \
        slews $slews slew [tcl::mathfunc::max {*}$slews] liberty [dict get $liberty_limits $key]]
}
if {![dict size $network]} { error "clock_slew: no pin of $level carries a clock" }

# Register clock pins that the clock does not reach
set unclocked {}
foreach name [dict keys $register_pins] {
    if {![dict exists $network $name] && $name ni $missing} { lappend unclocked $name }
}

# A loaded clock driver without parasitics is timed as an ideal wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        if {[dict exists $drivers $name]} { lappend bare $name }
    } elseif {$section eq "" || ($section eq "partial" && [regexp {^ } $line]) || [string trim $line] eq ""} {
        continue
    } else {
        error "clock_slew: unparsed annotation line '$line'"
    }
}

# ================================================================== limits

set over_typ {}
set over_liberty {}
set over_sdc {}
dict for {name entry} $network {
    set slew [dict get $entry slew]
    if {$role eq "typ" && [dict get $entry kind] in {register sram} && $slew > $typ_limit} {
        lappend over_typ [list $name $slew $typ_limit]
    }
    set liberty [dict get $entry liberty]
    if {$liberty ne "none" && $slew > $liberty} {
        lappend over_liberty [list $name $slew $liberty]
    }
    foreach edge {rise fall} slew_edge [dict get $entry slews] {
        set limit [sdc_limit [dict get $entry clocks] $edge]
        if {$limit ne "" && $slew_edge > $limit} {
            lappend over_sdc [list $name $slew_edge $limit]
            break
        }
    }
}

# ================================================================== report

proc select {field value} {
    dict keys [dict filter $::network script {name entry} {expr {[dict get $entry $field] eq $value}}]
}

proc worst {names} {
    set found ""
    foreach name $names {
        if {$found eq "" || [dict get $::network $name slew] > [dict get $::network $found slew]} { set found $name }
    }
    return $found
}

proc slew_of {name} {
    if {$name eq ""} { return - }
    return [format %.4f [dict get $::network $name slew]]
}

puts ""
puts "clock network pins, slew_max of rise and fall in ns"
puts [format "  %-26s %6s %8s %8s  %s" kind pins worst Liberty "worst pin"]
foreach {kind label} {buffer "buffer and inverter inputs" gate "clock gate inputs" register "register clock pins"
                      sram "SRAM clock pins" other "other inputs" driver "driver outputs" all all} {
    set names [expr {$kind eq "all" ? [dict keys $network] : [select kind $kind]}]
    set name [worst $names]
    set liberty [expr {$name eq "" ? "-" : [dict get $network $name liberty]}]
    puts [format "  %-26s %6d %8s %8s  %s" $label [llength $names] [slew_of $name] $liberty $name]
}

# Each level's worst pin, and its worst register or SRAM clock pin
if {[llength $instances]} {
    puts ""
    puts [format "  %-26s %6s %8s %8s  %s" level pins worst register "worst pin"]
    foreach unit [concat $level $instances] {
        set names [select unit $unit]
        set registers [lmap name $names {
            expr {[dict get $network $name kind] in {register sram} ? $name : [continue]}
        }]
        set name [worst $names]
        puts [format "  %-26s %6d %8s %8s  %s" $unit [llength $names] [slew_of $name] [slew_of [worst $registers]] $name]
    }
}

set worst_pin [worst [dict keys $network]]
set worst_entry [dict get $network $worst_pin]
set worst_sdc {}
foreach edge {rise fall} {
    set limit [sdc_limit [dict get $worst_entry clocks] $edge]
    if {$limit ne ""} { lappend worst_sdc "$limit $edge" }
}
set worst_sdc [expr {[llength $worst_sdc] ? [join $worst_sdc ", "] : "none"}]
puts ""
puts [format "worst pin       %8.4f ns  %s (%s), Liberty max_transition %s, SDC limit %s" \
    [dict get $worst_entry slew] $worst_pin [dict get $worst_entry ref] [dict get $worst_entry liberty] $worst_sdc]
set worst_register [worst [select kind register]]
if {$worst_register ne ""} {
    puts [format "worst register  %8.4f ns  %s, Liberty max_transition %s" \
        [dict get $network $worst_register slew] $worst_register [dict get $network $worst_register liberty]]
}
if {$role eq "typ"} {
    puts [format "typical limit   %8.4f ns  register and SRAM clock pins" $typ_limit]
}

# ================================================================== verdict

proc list_pins {label entries} {
    foreach entry [lrange [lsort -real -decreasing -index 1 $entries] 0 19] {
        lassign $entry name slew limit
        puts [format "  %-14s %8.4f ns over %s ns  %s" $label $slew $limit $name]
    }
    if {[llength $entries] > 20} { puts "  $label: [expr {[llength $entries] - 20}] more" }
}

puts ""
list_pins typical $over_typ
list_pins Liberty $over_liberty
list_pins SDC $over_sdc
foreach name [lrange [lsort $missing] 0 19] { puts "  no slew at $name" }
foreach name [lrange [lsort $unclocked] 0 19] { puts "  no clock at $name" }
foreach name [lrange [lsort $bare] 0 19] { puts "  no parasitics on the net of $name" }

set faults {}
foreach {entries text} [list $over_typ "over the typical limit" $over_liberty "over Liberty max_transition" \
                            $over_sdc "over the SDC limit" $missing "without a slew" \
                            $unclocked "register clock pins without a clock" $bare "drivers without parasitics"] {
    if {[llength $entries]} { lappend faults "[llength $entries] $text" }
}
set summary [format "%d pins, worst %.4f ns" [dict size $network] [dict get $worst_entry slew]]
if {[llength $faults]} {
    puts "clock_slew $level $corner: FAIL, [join $faults {, }]; $summary"
    exit 1
}
puts "clock_slew $level $corner: PASS, $summary"
