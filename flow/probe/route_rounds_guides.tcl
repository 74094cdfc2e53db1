# the route stage's pre-route rounds (flow/pre_drt.tcl) on 5_1_grt.odb, with
# a count of nets whose stored guides miss a pin after each global route
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

proc guide_check {tag} {
    set missing 0
    set unguided 0
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set guides [$net getGuides]
        if {![llength $guides]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unguided }
            continue
        }
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set found 0
            foreach guide $guides {
                set g [$guide getBox]
                if {[$g xMin] <= [$box xMax] && [$g xMax] >= [$box xMin] &&
                    [$g yMin] <= [$box yMax] && [$g yMax] >= [$box yMin]} { set found 1; break }
            }
            if {!$found} {
                incr missing
                if {[llength $names] < 8} { lappend names [$net getName]:[[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
                break
            }
        }
    }
    utl::report "guide check $tag: $missing nets with a pin outside their guides, $unguided without guides [join $names { }]"
}

set handle [open [expr {[info exists ::env(PRE_DRT_SCRIPT)] ? $::env(PRE_DRT_SCRIPT) : "$::env(PELOTAS_FLOW_DIR)/pre_drt.tcl"}]]
set script [read $handle]
close $handle
set count 0
set instrumented {}
foreach line [split $script "\n"] {
    if {[string match "write_db *" [string trim $line]]} continue
    append instrumented $line "\n"
    if {[string match "*-congestion_report_file*" $line] && ![string match {*\\} $line]} {
        incr count
        append instrumented "guide_check \"after global route $count\"\n"
    }
    if {[regexp {^\s*repair_antennas} $line]} {
        append instrumented "guide_check \"after repair_antennas\"\n"
    }
}
guide_check start
eval $instrumented
