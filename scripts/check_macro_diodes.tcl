# Every SRAM input and every gate that an SRAM drives has a diffusion in
# reach on its net (flow/macro_diodes.tcl): an antenna diode, or a standard
# cell's output. Exit 1 with the list otherwise.
#   DIODE_CHECK_ODB=6_final.odb DIODE_CHECK_REPORT=FILE PELOTAS_FLOW_DIR=flow \
#     PELOTAS_MACRO_HALO=40 openroad -exit -no_init scripts/check_macro_diodes.tcl
read_db $::env(DIODE_CHECK_ODB)
source $::env(PELOTAS_FLOW_DIR)/macro_diodes.tcl
set missing [pelotas_macro_diodes_missing $::env(DIODE_CHECK_REPORT)]
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match macro_diode_* [$inst getName]]} { incr diodes }
}
puts "check-macro-diodes: $diodes macro diodes in $::env(DIODE_CHECK_ODB)"
if {$missing} {
    puts "check-macro-diodes: FAIL: $missing points without a diffusion in reach ($::env(DIODE_CHECK_REPORT))"
    exit 1
}
puts "check-macro-diodes: PASS"
