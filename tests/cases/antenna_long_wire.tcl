# ------------------------------------------------------------------
# antenna_long_wire.tcl
# Database copy with one long Metal2 wire
# ------------------------------------------------------------------

foreach name {ANTENNA_DB ANTENNA_BAD_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "antenna_long_wire: $name is not set" }
}
read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Probe buffer at the middle of the die
set master [[ord::get_db] findMaster sg13g2_buf_1]
set probe [odb::dbInst_create $block $master antenna_probe]
set die [$block getDieArea]
$probe setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]
$probe setPlacementStatus PLACED
set net [odb::dbNet_create $block antenna_probe]
set input [$probe findITerm A]
$input connect $net

# A 170 um Metal2 run from the input pin gives a cumulative ratio near
# 190 against the kit's 200. check_antennas passes it, the 10% margin must not.
set pin [$input getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal1] ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia Via1_YY]
$encoder addPoint $x [expr {$y + 170 * [$block getDbUnitsPerMicron]}]
$encoder end

write_db $::env(ANTENNA_BAD_DB)
