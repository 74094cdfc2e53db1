# setup repair on the legal placement

# The stock flow repairs no timing before the clock tree, and high-fanout
# enables then leave several nanoseconds of buffer trees in the placed view.
# A second pass after removing rebuffer chains leaves buffering out, since
# that is what strings the chains.
source $::env(LAYER_PARASITICS_FILE)
source $::env(PELOTAS_FLOW_DIR)/rebuffer_chains.tcl
estimate_parasitics -placement
repair_timing_helper -setup
if {[remove_chains]} {
    estimate_parasitics -placement
    repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone,split"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
