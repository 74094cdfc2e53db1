# nets whose stored global routes miss one of their pins

# The global router takes a pin's position from the access points that
# pin_access found before the routes were made, and sizing does not renew
# it. A net on a pin that moved with its cell's new master can keep a route
# to the old position, in the neighbouring tile (r80: 45 nets after the
# pre-route rounds, r88: 22). Detailed routing reaches such a pin off its
# guides, but a repair that builds buffer trees from global routes stops on
# it (RSZ-0074). Pin access and a full global route renew every position;
# after the pre-route rounds that also undid their gains (r88's first
# attempt: +0.198 ns after the rounds, -0.866 ns after the new route), so
# only the timing ECO, which builds buffer trees, does it (runs r87, r88).
proc pelotas_stray_pins {} {
    set stray {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set guides [$net getGuides]
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set covered 0
            foreach guide $guides {
                set rect [$guide getBox]
                if {[$rect xMin] <= [$box xMax] && [$rect xMax] >= [$box xMin] &&
                    [$rect yMin] <= [$box yMax] && [$rect yMax] >= [$box yMin]} {
                    set covered 1
                    break
                }
            }
            if {!$covered} { lappend stray $iterm }
        }
    }
    return $stray
}

proc pelotas_stray_names {stray} {
    set names {}
    foreach iterm [lrange $stray 0 9] {
        lappend names [[$iterm getNet] getName]:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [join $names { }]
}

# pin access and a full global route, where any pin lies outside its guides
proc pelotas_route_stray_pins {tag} {
    set stray [pelotas_stray_pins]
    if {![llength $stray]} {
        utl::report "route guides, $tag: every pin inside its net's guides"
        return
    }
    utl::report "route guides, $tag: [llength $stray] pins outside their net's guides\
 ([pelotas_stray_names $stray]), pin access and global route again"

    set access_args {}
    append_env_var access_args dbProcessNode -db_process_node 1
    append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    pin_access {*}$access_args
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_route_guides.rpt

    set left [pelotas_stray_pins]
    if {[llength $left]} {
        utl::error FLW 964 "route guides, $tag: [llength $left] pins left outside their net's guides: [pelotas_stray_names $left]"
    }
    utl::report "route guides, $tag: every pin inside its net's guides"
}

proc pelotas_report_stray_pins {tag} {
    set stray [pelotas_stray_pins]
    utl::report "route guides, $tag: [llength $stray] pins outside their net's guides\
 [pelotas_stray_names $stray]"
}
