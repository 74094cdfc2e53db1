# Probe: worst hold slack at the SRAM inputs of a database, at slow and fast,
# on the flow's global-route estimate or, with PROBE_SPEF_DIR, on sign-off's
# extraction (one SPEF a corner, as make eco-parasitics writes them)
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=WORK \
#     NUM_CORES=4 PROBE_ODB=5_1_grt.odb PROBE_SDC=5_1_grt.sdc \
#     RUN_SCRIPT=$PWD/flow/probe/sram_input_hold.tcl RUN_LOG_NAME_STEM=probe_sram_input_hold run
# The flow's SDC from the tree stage on carries 0.17 ns of hold uncertainty
# at the macro clock pins (PELOTAS_MACRO_HOLD_MARGIN). On sign-off's
# extraction the probe sets them back to the SDC's 0.05 ns, as sign-off
# times them; on the estimate it leaves the flow's figure, and says which it
# used.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design $::env(PROBE_ODB) $::env(PROBE_SDC)
set_propagated_clock [all_clocks]

source $::env(PELOTAS_FLOW_DIR)/macro_clock_pins.tcl
set clock_pins [macro_clock_pins]
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^[AB]_CLK$} $name] && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [sta::find_pin [$inst getName]/$name]
        }
    }
}
if {[info exists ::env(PROBE_SPEF_DIR)] && $::env(PROBE_SPEF_DIR) ne ""} {
    foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        set spef $::env(PROBE_SPEF_DIR)/$name.spef
        if {![file readable $spef]} { error "probe: no SPEF $spef" }
        read_spef -corner $corner $spef
    }
    set_clock_uncertainty -hold 0.05 $clock_pins
    puts "parasitics: sign-off extraction in $::env(PROBE_SPEF_DIR); hold uncertainty 0.05 ns at [llength $clock_pins] macro clock pins"
} else {
    estimate_parasitics -global_routing
    puts "parasitics: global-route estimate; hold uncertainty at the macro clock pins as the SDC gives it"
}
puts "SRAM input pins: [llength $pins]"
foreach corner {slow fast} {
    report_checks -path_delay min -to $pins -corner $corner -group_path_count 5 -format end
}
