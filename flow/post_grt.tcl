# repair rounds on routed estimates, then the overflow check of the route stage

# The stock route stage repairs timing before it starts incremental routing,
# so the nets that repair_timing changes are judged on placement estimates,
# and the reroute after detailed_placement then reads worse. Run r22 probed
# the stage step by step on r19's tree (flow/probe/route_steps.tcl):
#   after repair_timing, before the reroute     setup -0.55 ns, 37 endpoints
#   after the reroute of the changed nets       setup -1.17 ns, 64 endpoints
# With incremental routing open while repair_timing runs, each change is
# routed as it is made. Three such rounds in a new session on that database
# took it from -1.17 to -0.12 ns (TNS -21.2 -> -0.40 ns), hold +0.05 ns
# (flow/probe/route_rounds.tcl). Inside the stage's own session, in run r23,
# the same rounds reached only -0.86 ns (TNS -1.98 ns): each repair ended
# near -0.1 ns and its reroute took it back to -0.8 ns; the cause is not
# found. The rounds end before the antenna repair and the overflow check.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_round$round.rpt
  estimate_parasitics -global_routing
  puts "route-stage round $round: setup [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]] ns,\
 TNS [format %.2f [expr {1e9 * [sta::total_negative_slack_cmd max]}]] ns,\
 hold [format %.3f [expr {1e9 * [sta::worst_slack_cmd min]}]] ns"
}

# The rounds rerouted nets, and some may break the antenna rule again.
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_rounds.log

# The incremental routes of the stage run with -allow_congestion, since r13
# stopped on three tiles one track over after the repair. This incremental
# round without it ends the run on any overflow left, as r13's did. It
# replaces a full route of every net, which r16 and r19 ran here.
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
