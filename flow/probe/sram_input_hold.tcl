# Probe: worst hold slack at the SRAM inputs of a database, on the flow's
# global-route estimate, at slow and fast
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=WORK \
#     NUM_CORES=4 PROBE_ODB=5_1_grt.odb PROBE_SDC=5_1_grt.sdc \
#     RUN_SCRIPT=$PWD/flow/probe/sram_input_hold.tcl RUN_LOG_NAME_STEM=probe_sram_input_hold run
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design $::env(PROBE_ODB) $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ![regexp {^[AB]_CLK$} $name] && [$iterm getNet] ne "NULL"} {
            lappend pins [sta::find_pin [$inst getName]/$name]
        }
    }
}
puts "SRAM input pins: [llength $pins]"
foreach corner {slow fast} {
    report_checks -path_delay min -to $pins -corner $corner -group_path_count 5 -format end
}
