# nets whose stored global routes miss one of their pins

# The global router takes a pin's position from the access points that
# pin_access found before the routes were made, and sizing does not renew
# it. A net on a pin that moved with its cell's new master can keep a route
# to the old position, in the neighbouring tile (r80: 45 nets after the
# pre-route rounds, r88: 22). Detailed routing reaches such a pin off its
# guides, but a repair that builds buffer trees from global routes stops on
# it (RSZ-0074). Pin access and a full global route renewed every position
# before detailed routing but undid the pre-route rounds' gains, and on the
# routed database they renewed none (runs r87, r88), so the flow reports
# such pins and the timing ECO keeps their nets out of its repair.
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

proc pelotas_report_stray_pins {tag} {
    set stray [pelotas_stray_pins]
    utl::report "route guides, $tag: [llength $stray] pins outside their net's guides\
 [pelotas_stray_names $stray]"
}
