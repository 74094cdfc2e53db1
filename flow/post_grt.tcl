# overflow check at the end of the route stage

# The incremental routes after each repair of the route stage run with
# -allow_congestion, since r13 stopped on three tiles one track over after
# the repair. An incremental round without it is meant to end the run on any
# overflow left, as r13's did; no run has yet reached it with overflow. It
# replaces a full route of every net, which r16 and r19 ran here.
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
