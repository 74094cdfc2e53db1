# SRAM diodes in the ECOs (flow/eco_timing.tcl, flow/eco_revb.tcl), once the
# new cells are legal (flow/macro_diodes.tcl has the procedures and the
# reach).
#
# A hold or slew buffer that an ECO puts in front of an SRAM input takes the
# pin onto a new net and leaves the fixed diode in front of the pin on the
# buffer's input net, where no SRAM pin needs it. The rows there are full,
# and with the base cells locked a new diode can't be put in reach (r80:
# three address inputs of u_pl). So the diode in reach of the pin whose net
# has no SRAM pin left is moved over to the pin's net, where it stands; the
# buffer's input net is an ordinary net of standard cells, which the ECO's
# check_antennas judges. Then pelotas_macro_diodes adds a diode for any
# point still without a diffusion in reach, on a free site, and a diode that
# found none is legalised alone, with every other cell locked.
source $::env(PELOTAS_FLOW_DIR)/macro_diodes.tcl

proc pelotas_reconnect_diodes {} {
    set block [ord::get_db_block]
    set reach [pelotas_pin_reach]
    set diodes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && [$inst isPlaced]} {
            lappend diodes $inst
        }
    }
    set moved 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm getIoType] ne "INPUT"} continue
            lassign [pelotas_iterm_centre $iterm] x y
            if {[pelotas_diode_near $net $x $y $reach]} continue
            set best ""
            set best_distance 0
            foreach diode $diodes {
                set pin [$diode findITerm A]
                lassign [pelotas_iterm_centre $pin] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance > $reach || ($best ne "" && $distance >= $best_distance)} continue
                set old [$pin getNet]
                if {$old ne "NULL"} {
                    set serves 0
                    foreach other [$old getITerms] {
                        if {[[[$other getInst] getMaster] isBlock]} { set serves 1; break }
                    }
                    if {$serves} continue
                }
                set best $diode
                set best_distance $distance
            }
            if {$best eq ""} continue
            set pin [$best findITerm A]
            set old [$pin getNet]
            $pin disconnect
            $pin connect $net
            utl::report "ECO: [$best getName] moved from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]\
 ([$macro getName]/[[$iterm getMTerm] getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um)"
            incr moved
        }
    }
    return $moved
}

# the ECO's diode step; returns the number of points left without a
# diffusion in reach, listed in the report
proc pelotas_eco_diodes {report} {
    set block [ord::get_db_block]
    set moved [pelotas_reconnect_diodes]
    set new_diodes [pelotas_macro_diodes]
    if {[llength $new_diodes]} {
        global_connect
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || $inst in $new_diodes} continue
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
    }
    utl::report "ECO: $moved diodes moved to SRAM input nets, [llength $new_diodes] added"
    return [pelotas_macro_diodes_missing $report]
}
