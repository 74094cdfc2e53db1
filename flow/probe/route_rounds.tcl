# Probe (run r22): repair rounds with incremental routing open while
# repair_timing runs, on the database that flow/probe/route_steps.tcl wrote.
# Its DIR/5_1_grt_steps.odb and build/flow's 5_1_grt.sdc go into
# WORK/results/ihp-sg13g2/pelotas_dse/base, then:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=WORK \
#     NUM_CORES=8 RUN_SCRIPT=$PWD/flow/probe/route_rounds.tcl \
#     RUN_LOG_NAME_STEM=probe_route_rounds run
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt_steps.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
proc snap {tag} {
  estimate_parasitics -global_routing
  puts "SNAP $tag wns [format %.3f [expr 1e9*[sta::worst_slack_cmd max]]] tns [format %.2f [expr 1e9*[sta::total_negative_slack_cmd max]]] hold [format %.3f [expr 1e9*[sta::worst_slack_cmd min]]]"
}
snap r0
for {set r 1} {$r <= 3} {incr r} {
  global_route -start_incremental
  repair_timing -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100
  snap r${r}_rt
  detailed_placement
  global_route -end_incremental -allow_congestion
  snap r${r}_reroute
}
