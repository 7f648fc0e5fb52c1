# ------------------------------------------------------------------
# antenna_margin.tcl
# Verbose antenna ratios of every net
# ------------------------------------------------------------------

foreach name {ANTENNA_DB ANTENNA_REPORT ANTENNA_NETS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "antenna_margin: $name is not set" }
}
set partition [expr {[info exists ::env(ANTENNA_PARTITION)] ? $::env(ANTENNA_PARTITION) : ""}]

read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]

check_antennas -verbose -report_file $::env(ANTENNA_REPORT)

# ================================================================== nets

# One line a net: name, routed or not, terminal count and the partition
# pins it reaches. The report is read against this list.
set list [open $::env(ANTENNA_NETS) w]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
        set instance [$iterm getInst]
        if {$partition ne "" && [[$instance getMaster] getName] eq $partition} {
            lappend pins [$instance getName]/[[$iterm getMTerm] getName]
        }
    }
    set routed [expr {[$net getWire] ne "NULL"}]
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    puts $list [join [list net [$net getName] $routed $terminals {*}$pins] \t]
}

# ================================================================== partition pins

# The partition's pins as the database holds them, read from its LEF
if {$partition ne ""} {
    set master [[ord::get_db] findMaster $partition]
    if {$master eq "NULL"} { error "antenna_margin: no master $partition in $::env(ANTENNA_DB)" }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        puts $list [join [list pin [$mterm getName] [$mterm getIoType] [$mterm hasDefaultAntennaModel]] \t]
    }
}
close $list
