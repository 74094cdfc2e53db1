# timing repair after the clock tree

# The port budgets count from the mean clock arrival, which exists only now,
# so the SDC is read again before repair. ORFS has unset SDC_FILE by this
# stage, hence the project's own PELOTAS_SDC.
set ::clock_tree_built 1
set ::flow_sdc 1
source $::env(PELOTAS_SDC)
source $::env(PELOTAS_FLOW_DIR)/sram_clock_branch.tcl
source $::env(PELOTAS_FLOW_DIR)/rebuffer_chains.tcl
estimate_parasitics -placement

# A second pass after removing rebuffer chains leaves setup buffering out,
# since that is what strings the chains.
repair_timing_helper
if {[remove_chains]} {
    estimate_parasitics -placement
    repair_timing_helper -sequence "unbuffer,sizeup,swap,clone,split"
}
detailed_placement

# Legalizing the hold buffers moved cells by up to 275 um in r09, taking
# setup from +0.05 to -0.50 ns. Setup-only passes on the legal placement
# win most of that back without touching hold.
foreach sequence {"" "unbuffer,sizeup,swap,clone,split" "unbuffer,sizeup,swap,clone,split"} {
    estimate_parasitics -placement
    if {[worst_slack -max] >= 0} break
    if {$sequence eq ""} {
        repair_timing_helper -setup
    } else {
        repair_timing_helper -setup -sequence $sequence
    }
    detailed_placement
}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# clock arrivals for the run record
clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt
