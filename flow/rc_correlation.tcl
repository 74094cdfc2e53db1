# Global-route parasitic estimate against sign-off extraction, net by net
# env: CORR_ODB (a 5_1_grt.odb), CORR_SDC, CORR_SPEF, CORR_NETS (file of net names),
#      CORR_RC (layer RC script), CORR_OUT
foreach lib [glob $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib] {
    read_liberty $lib
}
read_db $::env(CORR_ODB)
read_sdc $::env(CORR_SDC)
source $::env(CORR_RC)
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(PELOTAS_FLOW_DIR)/fastroute.tcl
set_propagated_clock [all_clocks]

global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

proc net_figures {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set net [get_nets -quiet $pattern]
    if {$net == ""} { return "- -" }
    set text [exec_report [list report_net -digits 4 $pattern]]
    regexp {Wire capacitance: *([0-9.e]+)} $text -> wire
    regexp {Total capacitance: *([0-9.e]+)} $text -> total
    return "$wire $total"
}

proc exec_report {command} {
    sta::redirect_string_begin
    eval $command
    return [sta::redirect_string_end]
}

set names {}
set stream [open $::env(CORR_NETS)]
while {[gets $stream line] >= 0} {
    if {[string trim $line] ne ""} { lappend names [lindex $line 0] }
}
close $stream

set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    lappend endpoints [get_property $path endpoint]
}

set estimate {}
foreach name $names { dict set estimate $name [net_figures $name] }
set estimate_slack {}
foreach pin $endpoints {
    dict set estimate_slack [get_full_name $pin] [format %.3f [get_property $pin slack_max]]
}

read_spef $::env(CORR_SPEF)

set out [open $::env(CORR_OUT) w]
puts $out "net grt_wire_pF spef_wire_pF ratio grt_total_pF spef_total_pF"
foreach name $names {
    lassign [dict get $estimate $name] grt_wire grt_total
    lassign [net_figures $name] spef_wire spef_total
    set ratio -
    if {[string is double -strict $grt_wire] && [string is double -strict $spef_wire] && $grt_wire > 0} {
        set ratio [format %.2f [expr {$spef_wire / $grt_wire}]]
    }
    puts $out "$name $grt_wire $spef_wire $ratio $grt_total $spef_total"
}
puts $out ""
puts $out "endpoint grt_slack_ns spef_slack_ns"
foreach pin $endpoints {
    set name [get_full_name $pin]
    puts $out "$name [dict get $estimate_slack $name] [format %.3f [get_property $pin slack_max]]"
}
close $out
