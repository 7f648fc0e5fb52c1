# ------------------------------------------------------------------
# antenna_margin.tcl
# Verbose antenna ratios of listed nets
# ------------------------------------------------------------------

foreach name {ANTENNA_DB ANTENNA_NETS ANTENNA_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "antenna_margin: $name is not set" }
}
read_db $::env(ANTENNA_DB)

set source [open $::env(ANTENNA_NETS)]
set names [split [string trim [read $source]] \n]
close $source

set block [ord::get_db_block]
set report [open $::env(ANTENNA_REPORT) w]
foreach name $names {
    if {[$block findNet $name] eq "NULL"} { error "antenna_margin: no net $name" }
    set part [file rootname $::env(ANTENNA_REPORT)].net.rpt
    check_antennas -verbose -net $name -report_file $part
    set handle [open $part]
    puts -nonewline $report [read $handle]
    close $handle
    file delete $part
}
close $report
