# overflow check of the route stage

# The stock stage repairs design and timing on global-route parasitics and
# reroutes what changed. Further repair rounds run before detailed routing,
# in the detailed-route stage's own session (flow/pre_drt.tcl), since the
# same rounds inside this stage's session lost their gains to their reroute
# (run r23: -0.86 ns here against -0.114 ns in a new session, cause not
# found).
#
# The stage's incremental routes run with -allow_congestion, since r13
# stopped on three tiles one track over after the repair. This incremental
# round without it ends the run on any overflow left, as r13's did.
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
