# Test of the antenna diodes' insertion on a placed database, in memory
# (nothing is written back). The completeness check of flow/macro_diodes.tcl
# must find points without a diode there, since the flow adds the gates'
# diodes only before global routing. The flow's own hook,
# flow/macro_diodes_grt.tcl, then runs as it does in the route stage, and
# must leave no point without a diffusion in reach, legally placed.
#   DIODE_TEST_ODB=3_place.odb PELOTAS_FLOW_DIR=flow PELOTAS_MACRO_HALO=40 \
#     CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0 REPORTS_DIR=DIR \
#     openroad -exit -no_init scripts/test_macro_diodes.tcl
read_db $::env(DIODE_TEST_ODB)
source $::env(PELOTAS_FLOW_DIR)/macro_diodes.tcl
proc diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { incr count }
    }
    return $count
}
set failed 0
set before [pelotas_macro_diodes_missing]
if {$before == 0} {
    puts "test-macro-diodes: FAIL: the check finds no point without a diode on a database that has none"
    set failed 1
}
set diodes_before [diode_count]
file mkdir $::env(REPORTS_DIR)
source $::env(PELOTAS_FLOW_DIR)/macro_diodes_grt.tcl
puts "test-macro-diodes: $before points without a diode before, [expr {[diode_count] - $diodes_before}] diodes added by the hook"
if {[catch {check_placement -verbose} message]} {
    puts "test-macro-diodes: FAIL: check_placement: $message"
    set failed 1
}
set after [pelotas_macro_diodes_missing]
if {$after != 0} {
    puts "test-macro-diodes: FAIL: $after points left without a diffusion in reach"
    set failed 1
}
if {$failed} { puts "test-macro-diodes: FAIL"; exit 1 }
puts "test-macro-diodes: PASS"
