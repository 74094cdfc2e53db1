# nets whose stored global routes miss one of their pins

# The global router takes a pin's position from the access points that
# pin_access found before the first global route. A cell that repair sizes
# later moves its pins with the new master, and the router keeps the old
# position, so the net's route and guides can end in the next tile. The
# pre-route rounds of the first build after release 1.3 (r80) left 45 such
# nets, and the timing ECO's repair, which builds buffer trees from global
# routes, stopped on them (RSZ-0074). A full global route alone left them
# as they were; pin access found again and then a full global route left
# none (run r87).
proc pelotas_stray_pins {} {
    set stray {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set guides [$net getGuides]
        if {![llength $guides]} continue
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

# a check only, where a full global route would drop the routes that
# detailed routing keeps
proc pelotas_check_stray_pins {tag} {
    set stray [pelotas_stray_pins]
    if {[llength $stray]} {
        utl::error FLW 965 "route guides, $tag: [llength $stray] pins outside their net's guides: [pelotas_stray_names $stray]"
    }
    utl::report "route guides, $tag: every pin inside its net's guides"
}

proc pelotas_report_stray_pins {tag} {
    set stray [pelotas_stray_pins]
    utl::report "route guides, $tag: [llength $stray] pins outside their net's guides\
 [pelotas_stray_names $stray]"
}
