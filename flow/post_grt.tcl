# final global route of every net

# The incremental routes after each repair of the route stage run no rip-up
# iterations, and r13 ended them with three tiles one track over, so the
# stage runs them with -allow_congestion. Every net is routed again here with
# the stage's iterations, and without -allow_congestion the run stops on any
# overflow that remains.
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
