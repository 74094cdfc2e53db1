# how the timing ECO's repair judges its moves, on the routed base database
# (ECO_SPEF_DIR: sign-off's extraction of it)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
set ::flow_sdc 1
source $::env(PELOTAS_SDC)
set_thread_count $::env(NUM_CORES)

proc read_extracted {} {
    set names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get $names $corner].spef
    }
}
proc probe_report {tag} {
    utl::report "probe $tag: setup [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]] ns"
    report_checks -path_delay max -corner slow -through _101135_/Y -fields {cap slew} -digits 3
}
remove_fillers
global_route -start_incremental
# PROBE_MODE: spef (the ECO of r80), grt or placement (an estimate first)
switch $::env(PROBE_MODE) {
    spef {}
    grt {
        estimate_parasitics -global_routing
        probe_report "global-route estimate"
    }
    placement {
        estimate_parasitics -placement
        probe_report "placement estimate"
    }
    default { error "PROBE_MODE must be spef, grt or placement" }
}
read_extracted
probe_report "extracted"
unset -nocomplain ::env(MATCH_CELL_FOOTPRINT)
repair_timing -setup -setup_margin 0.4 -repair_tns 100 -verbose
probe_report "after repair, as the repair sees it"
