# nets whose stored route guides miss one of their pins
# usage: openroad -exit -no_init flow/probe/guide_pins.tcl  (ODB=path [NETS=a,b])
read_db $::env(ODB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc covered {guides box} {
    foreach guide $guides {
        set g [$guide getBox]
        if {[$g xMin] <= [$box xMax] && [$g xMax] >= [$box xMin] &&
            [$g yMin] <= [$box yMax] && [$g yMax] >= [$box yMin]} {
            return 1
        }
    }
    return 0
}

set nets 0
set without 0
set missing 0
set examples {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms < 2} continue
    incr nets
    set guides [$net getGuides]
    if {![llength $guides]} {
        incr without
        if {[llength $examples] < 400} { lappend examples "[$net getName]: no guides" }
        continue
    }
    set lost {}
    foreach iterm [$net getITerms] {
        if {![covered $guides [$iterm getBBox]]} {
            lappend lost [[$iterm getInst] getName]/[[$iterm getMTerm] getName]([[[$iterm getInst] getMaster] getName])
        }
    }
    foreach bterm [$net getBTerms] {
        if {![covered $guides [$bterm getBBox]]} { lappend lost [$bterm getName] }
    }
    if {[llength $lost]} {
        incr missing
        if {[llength $examples] < 400} { lappend examples "[$net getName]: [join $lost { }]" }
    }
}
puts "guide-pins: $::env(ODB)"
puts "guide-pins: $nets nets of two or more pins, $without without guides, $missing with a pin outside their guides"
foreach line $examples { puts "  $line" }
