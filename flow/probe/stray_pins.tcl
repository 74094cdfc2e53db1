# which step leaves pins outside their nets' global-route guides
# STRAY_MODE: null, sizeup, swap or unbuffer (one incremental global route
# around nothing or around setup repair with that move alone, on
# 5_1_grt.odb), full (a full global route on 5_1_grt_rounds.odb), or
# access (pin_access and then a full global route on 5_1_grt_rounds.odb)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PELOTAS_FLOW_DIR)/route_guides.tcl
set mode $::env(STRAY_MODE)
if {$mode in {null sizeup swap unbuffer}} {
    load_design 5_1_grt.odb 5_1_grt.sdc
} else {
    load_design 5_1_grt_rounds.odb 5_1_grt.sdc
}
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
utl::report "stray pins, $mode: [llength [pelotas_stray_pins]] before"

switch $mode {
    null -
    sizeup -
    swap -
    unbuffer {
        estimate_parasitics -global_routing
        global_route -start_incremental
        if {$mode ne "null"} {
            repair_timing -setup -setup_margin 0.2 -repair_tns 100 -sequence $mode -skip_last_gasp
        }
        global_route -end_incremental -allow_congestion
    }
    full {
        global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    }
    access {
        set access_args {}
        append_env_var access_args dbProcessNode -db_process_node 1
        append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
        append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
        pin_access {*}$access_args
        global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    }
    default { error "STRAY_MODE must be null, sizeup, swap, unbuffer, full or access" }
}

set stray [pelotas_stray_pins]
utl::report "stray pins, $mode: [llength $stray] after ([pelotas_stray_names $stray])"
if {$mode ne "access"} {
    grt::write_pin_locations $::env(REPORTS_DIR)/stray_pins_$mode.txt
}
