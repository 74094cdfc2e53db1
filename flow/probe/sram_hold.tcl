# Probe (run r39): the worst SRAM data-input hold path of r29's layout (the
# base of the timing ECO), read on the global-route estimate that the pre-route repair rounds
# use, at slow and fast. r29's 5_1_grt_rounds.odb and 5_1_grt.sdc go into
# WORK/results/ihp-sg13g2/pelotas_dse/base, then:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=WORK \
#     NUM_CORES=4 RUN_SCRIPT=$PWD/flow/probe/sram_hold.tcl \
#     RUN_LOG_NAME_STEM=probe_sram_hold run
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt_rounds.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_checks -path_delay min -to u_rp.u_macro/A_DIN[21] -corner slow -format full_clock_expanded -fields {cap slew fanout}
report_checks -path_delay min -to u_rp.u_macro/A_DIN[21] -corner fast -format full_clock_expanded
