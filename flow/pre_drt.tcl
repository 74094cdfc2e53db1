# repair rounds on global routes, in a new session ahead of detailed routing

# Sourced as the detailed-route stage's PRE hook, right after 5_1_grt.odb is
# read. Three rounds of repair with incremental routing open, so that each
# change is routed as it is made. r23 ran such rounds inside the route stage
# and reached -0.86 ns; the same rounds in a new session on that stage's
# database reached -0.114 ns (flow/probe/route_rounds.tcl, recorded in r23),
# which is why they run here.
#
# The setup margin covers what detailed routing and extraction add to the
# global-route estimate: r23's worst path read -0.86 ns at global route and
# -1.05 ns on the flow's extraction after routing. The layer parasitics
# already carry sign-off's corner scaling (flow/set_rc.tcl).
source $::env(FASTROUTE_TCL)
source $::env(PELOTAS_FLOW_DIR)/route_guides.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set ::pelotas_rounds_setup_margin 0.2
set ::pelotas_rounds_hold_margin 0.05

proc pelotas_rounds_report {tag} {
    estimate_parasitics -global_routing
    set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
    set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
    utl::report "pre-route round $tag: setup [format %.3f $setup] ns,\
 TNS [format %.2f [expr {1e9 * [sta::total_negative_slack_cmd max]}]] ns,\
 hold [format %.3f $hold] ns, [clock format [clock seconds] -format %H:%M:%S]"
    return [list $setup $hold]
}

pelotas_rounds_report start
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    # Slew and capacitance in every round: in r27, with repair_design in the
    # first round only, two SRAM pins were left at their slew limit on a net
    # that a later round's reroute lengthened.
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
    # Setup repair here sizes, swaps, clones and splits but does not buffer.
    # In the first build of release 1.1 (run r50, stopped) the first round
    # strung rebuffer cells in series on a correlator path and left it at
    # -1.24 ns after the reroute; the rounds ended at -0.91 ns. Taking the
    # chains out inside the incremental route (154 cells in chains of four or
    # more, in a rerun of that round) crashed the global router
    # (GlobalRouter::removeNet from remove_buffers), so the rounds no longer
    # make them: the rerun without buffering ended at +0.084 ns. Slew and
    # capacitance repair above and hold repair still insert buffers.
    repair_timing -setup_margin $::pelotas_rounds_setup_margin \
        -hold_margin $::pelotas_rounds_hold_margin -repair_tns 100 \
        -sequence "unbuffer,sizeup,swap,clone,split" -verbose
    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_drt_round$round.rpt
    lassign [pelotas_rounds_report $round] setup hold
    if {$setup >= $::pelotas_rounds_setup_margin && $hold >= 0} break
}

# The rounds may have buffered or moved pins of nets at the SRAMs: each SRAM
# input and each gate that an SRAM drives gets its diode again where it has
# none in reach (flow/macro_diodes.tcl), and any point left without one stops
# the run.
source $::env(PELOTAS_FLOW_DIR)/macro_diodes.tcl
global_route -start_incremental
for {set round 1} {$round <= 3} {incr round} {
    if {![llength [pelotas_macro_diodes 1]]} break
    global_connect
    detailed_placement
    if {![pelotas_macro_diodes_missing]} break
}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_drt_diodes.rpt
if {[pelotas_macro_diodes_missing $::env(REPORTS_DIR)/macro_diodes_pre_drt.rpt]} {
    utl::error FLW 961 "macro diodes: points left without a diffusion in reach ($::env(REPORTS_DIR)/macro_diodes_pre_drt.rpt)"
}

# Cells that the rounds sized can have pins outside their nets' guides,
# which detailed routing reaches off the guides (flow/route_guides.tcl).
pelotas_report_stray_pins "pre-route rounds"

# The rounds rerouted nets, and some may break the antenna rule again.
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_pre_drt.log

# No overflow may be left: this incremental round without -allow_congestion
# stops the run on any.
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_drt.rpt
pelotas_rounds_report final
report_check_types -max_slew -max_capacitance -violators \
    > $::env(REPORTS_DIR)/5_1_pre_drt_electrical.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
    > $::env(REPORTS_DIR)/5_1_pre_drt_max_ends.rpt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end \
    > $::env(REPORTS_DIR)/5_1_pre_drt_min_ends.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 \
    > $::env(REPORTS_DIR)/5_1_pre_drt_max.rpt
write_db $::env(RESULTS_DIR)/5_1_grt_rounds.odb
