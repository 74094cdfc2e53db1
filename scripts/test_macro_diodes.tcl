# Test of flow/macro_diodes.tcl on a placed database, in memory (nothing is
# written back): the completeness check must find points without a diode
# there (the flow adds the diodes only before global routing), the insertion
# must then leave none, legally placed; the largest legalising move is reported.
#   DIODE_TEST_ODB=3_place.odb PELOTAS_FLOW_DIR=flow PELOTAS_MACRO_HALO=40 \
#     openroad -exit -no_init scripts/test_macro_diodes.tcl
read_db $::env(DIODE_TEST_ODB)
source $::env(PELOTAS_FLOW_DIR)/macro_diodes.tcl
set failed 0
set before [pelotas_macro_diodes_missing]
if {$before == 0} {
    puts "test-macro-diodes: FAIL: the check finds no point without a diode on a database that has none"
    set failed 1
}
# the rounds of flow/macro_diodes_grt.tcl: a diode fixed over movable cells
# can push the gate that it protects away
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set targets [dict create]
set_placement_padding -global -left 0 -right 0
set new {}
for {set round 1} {$round <= 3} {incr round} {
    set added [pelotas_macro_diodes 1]
    if {![llength $added]} break
    foreach inst $added { dict set targets [$inst getName] [$inst getLocation] }
    lappend new {*}$added
    detailed_placement
    if {![pelotas_macro_diodes_missing]} break
}
if {[catch {check_placement -verbose} message]} {
    puts "test-macro-diodes: FAIL: check_placement: $message"
    set failed 1
}
set worst 0
set worst_name ""
foreach inst $new {
    lassign [dict get $targets [$inst getName]] tx ty
    lassign [$inst getLocation] x y
    set moved [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]
    if {$moved > $worst} { set worst $moved; set worst_name [$inst getName] }
}
puts [format "test-macro-diodes: %d points without a diode before, %d diodes added, largest legalising move %.1f um (%s)" \
    $before [llength $new] $worst $worst_name]
set after [pelotas_macro_diodes_missing]
if {$after != 0} {
    puts "test-macro-diodes: FAIL: $after points left without a diffusion in reach"
    set failed 1
}
if {$failed} { puts "test-macro-diodes: FAIL"; exit 1 }
puts "test-macro-diodes: PASS"
