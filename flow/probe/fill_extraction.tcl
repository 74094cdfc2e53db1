# Probe: which added metal sign-off's extraction sees beside one routed net
# (flow/probe/fill_extraction.sh runs it for each kind of shape)
set odb_file $::env(PROBE_ODB)
set net_name $::env(PROBE_NET)
set shapes $::env(PROBE_SHAPES)
set spef_file $::env(PROBE_SPEF)
# fill for dbFill objects, special for special wires of a floating net of
# type GROUND, none for the reference
if {$shapes ni {fill special none}} {
    error "PROBE_SHAPES must be fill, special or none, not $shapes"
}

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "no routed net $net_name"
}

# the net's wire segments
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set segments {}
$paths begin [$net getWire]
while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
}

# 5 um squares 0.42 um from each side of every segment, 1 um apart along it
set dbu [$block getDbUnitsPerMicron]
set side [expr {round(5.0 * $dbu)}]
set gap [expr {round(0.42 * $dbu)}]
set step [expr {$side + round(1.0 * $dbu)}]
set candidates {}
foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
        for {set x $x0} {$x + $side <= $x1} {incr x $step} {
            lappend candidates [list $layer $x [expr {$y1 + $gap}] [expr {$x + $side}] [expr {$y1 + $gap + $side}]]
            lappend candidates [list $layer $x [expr {$y0 - $gap - $side}] [expr {$x + $side}] [expr {$y0 - $gap}]]
        }
    } else {
        for {set y $y0} {$y + $side <= $y1} {incr y $step} {
            lappend candidates [list $layer [expr {$x1 + $gap}] $y [expr {$x1 + $gap + $side}] [expr {$y + $side}]]
            lappend candidates [list $layer [expr {$x0 - $gap - $side}] $y [expr {$x0 - $gap}] [expr {$y + $side}]]
        }
    }
}

# what a square must keep clear of
# Squares go only where they meet nothing else: no macro, no other net's wire
# or special wire on the layer and no square already taken, all within 0.42 um.
# A square that shorts to a neighbour would change that net instead.
proc near {box other gap} {
    lassign $box x0 y0 x1 y1
    lassign $other u0 v0 u1 v1
    expr {$x0 < $u1 + $gap && $u0 < $x1 + $gap && $y0 < $v1 + $gap && $v0 < $y1 + $gap}
}
set area {}
foreach candidate $candidates {
    lassign $candidate layer x0 y0 x1 y1
    if {![llength $area]} {
        set area [list $x0 $y0 $x1 $y1]
    }
    lassign $area u0 v0 u1 v1
    set area [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
}
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {[near $box $area 0]} {
        lappend blocked [list * {*}$box]
    }
}
foreach other [$block getNets] {
    if {$other eq $net} continue
    foreach swire [$other getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[near $box $area 0]} {
                lappend blocked [list [[$sbox getTechLayer] getName] {*}$box]
            }
        }
    }
    set wire [$other getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[near $box $area 0]} {
                lappend blocked [list [[$shape getTechLayer] getName] {*}$box]
            }
        }
    }
}
set squares {}
foreach candidate $candidates {
    set layer [lindex $candidate 0]
    set free 1
    foreach other [concat $blocked $squares] {
        if {[lindex $other 0] in [list * $layer] && [near [lrange $candidate 1 4] [lrange $other 1 4] $gap]} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend squares $candidate
    }
}
if {![llength $squares]} {
    error "no free place for a square beside $net_name"
}

# the added metal
if {$shapes eq "fill"} {
    foreach square $squares {
        lassign $square layer x0 y0 x1 y1
        odb::dbFill_create $block 0 0 [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
} elseif {$shapes eq "special"} {
    set fill_net [odb::dbNet_create $block PROBE_FILL]
    $fill_net setSpecial
    $fill_net setSigType GROUND
    set swire [odb::dbSWire_create $fill_net ROUTED]
    foreach square $squares {
        lassign $square layer x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 FILLWIRE
    }
}
foreach square $squares {
    lassign $square layer x0 y0 x1 y1
    utl::report [format "square %-9s %10.3f %10.3f %10.3f %10.3f" $layer \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
utl::report "$shapes: [llength $squares] squares of [llength $candidates] places beside $net_name, [llength [$block getFills]] fill objects in the block"
if {[info exists ::env(PROBE_DB_OUT)] && $::env(PROBE_DB_OUT) ne ""} {
    write_db $::env(PROBE_DB_OUT)
}

# extraction as sign-off runs it
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef_file
