# Probe (run r22): the route stage of flow/config.mk step by step, as the
# stock stage runs it, with the global-route slack after every step. The
# route stage of r19 closed with the overflow check alone, as here.
# Run from the checkout, with the CTS database in build/flow:
#   PROBE_OUT=DIR make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
#     WORK_HOME=build/flow NUM_CORES=8 RUN_SCRIPT=$PWD/flow/probe/route_steps.tcl \
#     RUN_LOG_NAME_STEM=probe_route_steps run
# It writes DIR/ends_STEP.rpt (200 worst endpoints), DIR/worst_STEP.rpt and
# DIR/5_1_grt_steps.odb for flow/probe/route_rounds.tcl.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
set O $::env(PROBE_OUT)
proc snap {tag} {
  global O
  estimate_parasitics -global_routing
  puts "SNAP $tag wns [format %.3f [expr 1e9*[sta::worst_slack_cmd max]]] tns [format %.2f [expr 1e9*[sta::total_negative_slack_cmd max]]] hold [format %.3f [expr 1e9*[sta::worst_slack_cmd min]]]"
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $O/ends_$tag.rpt
  report_checks -path_delay max -fields {cap slew fanout} -digits 3 > $O/worst_$tag.rpt
}
source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route -congestion_report_file $O/cong.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
snap a_grt
repair_design_helper
snap b_rd
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $O/cong_rd.rpt
snap c_rd_dpl
repair_timing_helper
snap d_rt
global_route -start_incremental
detailed_placement
snap e_rt_dpl_before_reroute
global_route -end_incremental -congestion_report_file $O/cong_rt.rpt
snap f_rt_dpl
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
snap g_ant
global_route -start_incremental
global_route -end_incremental -congestion_report_file $O/cong_final.rpt
snap h_post
orfs_write_db $O/5_1_grt_steps.odb
