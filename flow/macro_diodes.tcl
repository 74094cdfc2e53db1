# Antenna diodes at the SRAMs' pins and at the gates that the SRAMs drive
#
# check_antennas judges an SRAM pin only by what its LEF states, and the
# block's own antenna repair (repair_antennas) leaves nets across an SRAM's
# edge over the rule in the GDS, where the SRAM's own wire and gates count
# too: on 1.3's layout five SRAM address inputs read 228 to 243 on Metal3
# against the technology LEF's 200, with the metal summed up the layers and
# a driver counted only from the metal that joins it. A diode near the pin
# is joined by the pin's own branch, before the long wires.
#
# Every SRAM input, and every gate that an SRAM output drives, needs a
# diffusion on its net within reach: an antenna cell (sg13g2_antennanp), or
# the output of a standard cell (a tie cell or a buffer driving the pin).
# Reach, as a Manhattan distance between pin centres, is the halo plus 40 um
# for an SRAM pin and 30 um for a gate. Of the rule's 200, an SRAM input's
# own wire takes up to 41% (its LEF's ANTENNAMAXAREACAR, 74 for an address
# pin of the 512x16 macro, over a gate of 0.2 um2); 80 um of 0.2 um wide
# wire between the pin and its diode adds 80 more, so even a path that joins
# the diode only at its top layer stays under the bar. A gate of a standard
# cell has 0.1 um2 or more, and 30 um of wire adds 60 at most.
#
# The rows start at the halo's edge, and the logic there is dense: in 1.3's
# placement the rows in front of u_eq0 were 95 to 98% full, diodes legalised
# into them after placement moved up to 85 um, and a tie cell driving an
# SRAM pin stood up to 75 um from it. So:
#   pelotas_macro_diode_rows  before global placement, one diode for every
#       SRAM input, fixed (FIRM) on the free site nearest to the pin in the
#       first four rows outside the halo, so that the placer packs the logic
#       behind them (flow/pre_gpl.tcl);
#   pelotas_macro_diodes  on a placed database, a diode for each point that
#       has no diffusion in reach, on the free site nearest to the point
#       within reach, else (before detailed routing) fixed on the nearest
#       site that no fixed cell takes, the movable cells there to be moved
#       by detailed_placement, else at the point for it to legalise;
#       the flow calls it before global routing (gates and changed inputs),
#       after the pre-route rounds, and in both ECOs;
#   pelotas_macro_diodes_missing  the points left without a diffusion in
#       reach (the own check make check-macro-diodes).
# A pin on a vertical macro edge stops the run: the SRAMs here have all of
# theirs on one horizontal edge.

proc pelotas_diode_um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pelotas_pin_reach {} {
    return [expr {[pelotas_diode_um $::env(PELOTAS_MACRO_HALO)] + [pelotas_diode_um 40]}]
}

proc pelotas_gate_reach {} {
    return [pelotas_diode_um 30]
}

# centre of an instance pin, in database units
proc pelotas_iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# true if the net has a diffusion within reach (database units, Manhattan)
# of the point: an antenna cell's pin, or a standard cell's output
proc pelotas_diode_near {net x y reach} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master getType] ne "CORE_ANTENNACELL" && [$iterm getIoType] ne "OUTPUT"} continue
        if {![$inst isPlaced]} continue
        lassign [pelotas_iterm_centre $iterm] px py
        if {abs($px - $x) + abs($py - $y) <= $reach} { return 1 }
    }
    return 0
}

# the sites that placed standard cells take (fixed ones only, if asked),
# as ::pelotas_taken(ROW,SITE), and those of fixed cells as
# ::pelotas_fixed(ROW,SITE)
proc pelotas_site_map {fixed_only} {
    set block [ord::get_db_block]
    array unset ::pelotas_taken
    array set ::pelotas_taken {}
    array unset ::pelotas_fixed
    array set ::pelotas_fixed {}
    set ::pelotas_rows_at [dict create]
    foreach row [$block getRows] {
        dict lappend ::pelotas_rows_at [[$row getBBox] yMin] $row
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {$fixed_only && ![$inst isFixed]} continue
        pelotas_take_sites $inst
    }
}

proc pelotas_take_sites {inst} {
    set fixed [$inst isFixed]
    set box [$inst getBBox]
    if {![dict exists $::pelotas_rows_at [$box yMin]]} return
    foreach row [dict get $::pelotas_rows_at [$box yMin]] {
        set rbox [$row getBBox]
        if {[$box xMax] <= [$rbox xMin] || [$box xMin] >= [$rbox xMax]} continue
        set site_w [[$row getSite] getWidth]
        set origin [$rbox xMin]
        for {set s [expr {([$box xMin] - $origin) / $site_w}]} {$s * $site_w + $origin < [$box xMax]} {incr s} {
            set ::pelotas_taken([$row getName],$s) 1
            if {$fixed} { set ::pelotas_fixed([$row getName],$s) 1 }
        }
    }
}

# the free site nearest to (x, y), Manhattan between centres, among the
# given rows, within reach; {} if none: {cost row x y}. With map fixed, a
# site that only movable cells take counts as free.
proc pelotas_nearest_site {rows x y reach {map taken}} {
    upvar #0 ::pelotas_$map taken
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set best {}
    foreach row $rows {
        set rbox [$row getBBox]
        set dy [expr {abs(([$rbox yMin] + [$rbox yMax]) / 2 - $y)}]
        if {$dy > $reach} continue
        set site_w [[$row getSite] getWidth]
        set origin [$rbox xMin]
        set sites [expr {($width + $site_w - 1) / $site_w}]
        set last [expr {([$rbox xMax] - $origin) / $site_w - $sites}]
        set want [expr {round(double($x - $width / 2 - $origin) / $site_w)}]
        for {set step 0} {$dy + $step * $site_w <= $reach} {incr step} {
            if {$best ne "" && $dy + $step * $site_w >= [lindex $best 0]} break
            set found ""
            foreach s [list [expr {$want + $step}] [expr {$want - $step}]] {
                if {$s < 0 || $s > $last} continue
                set free 1
                for {set k 0} {$k < $sites} {incr k} {
                    if {[info exists taken([$row getName],[expr {$s + $k}])]} { set free 0; break }
                }
                if {$free} { set found $s; break }
            }
            if {$found ne ""} {
                set best [list [expr {$dy + $step * $site_w}] $row [expr {$origin + $found * $site_w}] [$rbox yMin]]
                break
            }
        }
    }
    return $best
}

# a new diode on the net: on the site if one is given (row x y), else at
# (x, y) for detailed_placement to legalise; status PLACED or FIRM
proc pelotas_new_diode {net x y {row ""} {status PLACED}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} { error "macro diodes: no sg13g2_antennanp in the libraries" }
    while {[$block findInst macro_diode_$::pelotas_diode_index] ne "NULL"} {
        incr ::pelotas_diode_index
    }
    set inst [odb::dbInst_create $block $master macro_diode_$::pelotas_diode_index]
    incr ::pelotas_diode_index
    if {$row ne ""} {
        $inst setOrient [$row getOrient]
    } else {
        set core [$block getCoreArea]
        set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    [$inst findITerm A] connect $net
    if {$row ne ""} { pelotas_take_sites $inst }
    return $inst
}

set ::pelotas_diode_index 0

# the rows near a point, within reach in y
proc pelotas_rows_near {y reach} {
    set rows {}
    dict for {row_y row_list} $::pelotas_rows_at {
        if {abs($row_y - $y) <= $reach} { lappend rows {*}$row_list }
    }
    return $rows
}

# Before global placement: a fixed diode in front of every SRAM input.
proc pelotas_macro_diode_rows {} {
    set block [ord::get_db_block]
    set halo [pelotas_diode_um $::env(PELOTAS_MACRO_HALO)]
    set reach [pelotas_pin_reach]
    pelotas_site_map 1
    set added 0
    set far 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        # the first four rows outside the halo on each horizontal side
        set below {}
        set above {}
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMax] <= [$box xMin] - $halo || [$rbox xMin] >= [$box xMax] + $halo} continue
            if {[$rbox yMax] <= [$box yMin] - $halo} {
                lappend below [list [expr {[$box yMin] - [$rbox yMax]}] $row]
            } elseif {[$rbox yMin] >= [$box yMax] + $halo} {
                lappend above [list [expr {[$rbox yMin] - [$box yMax]}] $row]
            }
        }
        set below [lmap pair [lrange [lsort -integer -index 0 $below] 0 3] {lindex $pair 1}]
        set above [lmap pair [lrange [lsort -integer -index 0 $above] 0 3] {lindex $pair 1}]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm getIoType] ne "INPUT"} continue
            lassign [pelotas_iterm_centre $iterm] x y
            set to_bottom [expr {$y - [$box yMin]}]
            set to_top [expr {[$box yMax] - $y}]
            set to_side [expr {min($x - [$box xMin], [$box xMax] - $x)}]
            if {$to_side < min($to_bottom, $to_top)} {
                error "macro diodes: [$macro getName]/[[$iterm getMTerm] getName] lies on a vertical edge"
            }
            set rows [expr {$to_bottom <= $to_top ? $below : $above}]
            set site [pelotas_nearest_site $rows $x $y $reach]
            if {$site eq ""} {
                # beyond reach: the nearest site within twice the reach, and
                # the later calls add one nearer if they can
                set site [pelotas_nearest_site $rows $x $y [expr {2 * $reach}]]
                incr far
            }
            if {$site eq ""} {
                error "macro diodes: no free site for [$macro getName]/[[$iterm getMTerm] getName]"
            }
            lassign $site cost row sx sy
            pelotas_new_diode $net $sx $sy $row FIRM
            incr added
        }
    }
    utl::report "macro diodes: $added fixed in front of SRAM inputs, $far of them beyond reach"
    return $added
}

# On a placed database: a diode for every point without a diffusion in reach.
# Where no free site is in reach: with push 1 (before detailed routing), the
# diode is fixed (FIRM) on the nearest site in reach that no fixed cell
# takes, and the caller's detailed_placement moves the movable cells it
# covers; with push 0 (the ECOs, where the base cells are locked), it is put
# at the point for detailed_placement to legalise.
proc pelotas_macro_diodes {{push 0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set halo [pelotas_diode_um $::env(PELOTAS_MACRO_HALO)]
    set pin_reach [pelotas_pin_reach]
    set gate_reach [pelotas_gate_reach]
    set width [$master getWidth]
    set height [$master getHeight]
    pelotas_site_map 0
    set added {}
    set at_pins 0
    set at_gates 0
    set unsited 0
    set pushed 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set direction [$iterm getIoType]
            if {$direction eq "INPUT"} {
                lassign [pelotas_iterm_centre $iterm] x y
                if {[pelotas_diode_near $net $x $y $pin_reach]} continue
                set site [pelotas_nearest_site [pelotas_rows_near $y $pin_reach] $x $y $pin_reach]
                if {$site eq "" && $push} {
                    set site [pelotas_nearest_site [pelotas_rows_near $y $pin_reach] $x $y $pin_reach fixed]
                    if {$site ne ""} { incr pushed }
                }
                if {$site ne ""} {
                    lassign $site cost row sx sy
                    lappend added [pelotas_new_diode $net $sx $sy $row [expr {$push ? "FIRM" : "PLACED"}]]
                } else {
                    # in front of the pin, just outside the halo
                    set dx [expr {$x - $width / 2}]
                    if {$y - [$box yMin] <= [$box yMax] - $y} {
                        set dy [expr {[$box yMin] - $halo - $height}]
                    } else {
                        set dy [expr {[$box yMax] + $halo}]
                    }
                    lappend added [pelotas_new_diode $net $dx $dy]
                    incr unsited
                }
                incr at_pins
            } elseif {$direction eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    if {[$load getIoType] ne "INPUT"} continue
                    set load_master [[$load getInst] getMaster]
                    if {[$load_master isBlock] || [$load_master getType] eq "CORE_ANTENNACELL"} continue
                    lassign [pelotas_iterm_centre $load] x y
                    if {[pelotas_diode_near $net $x $y $gate_reach]} continue
                    set site [pelotas_nearest_site [pelotas_rows_near $y $gate_reach] $x $y $gate_reach]
                    if {$site eq "" && $push} {
                        set site [pelotas_nearest_site [pelotas_rows_near $y $gate_reach] $x $y $gate_reach fixed]
                        if {$site ne ""} { incr pushed }
                    }
                    if {$site ne ""} {
                        lassign $site cost row sx sy
                        lappend added [pelotas_new_diode $net $sx $sy $row [expr {$push ? "FIRM" : "PLACED"}]]
                    } else {
                        lappend added [pelotas_new_diode $net [expr {$x - $width / 2}] [expr {$y - $height / 2}]]
                        incr unsited
                    }
                    incr at_gates
                }
            }
        }
    }
    utl::report "macro diodes: [llength $added] added, $at_pins at SRAM inputs, $at_gates at gates that SRAMs drive,\
 $pushed of them fixed over movable cells, $unsited left to detailed_placement"
    return $added
}

# the points without a diffusion in reach; their count (0 when all are
# protected), and a report file that lists them if one is named
proc pelotas_macro_diodes_missing {{report ""}} {
    set block [ord::get_db_block]
    set pin_reach [pelotas_pin_reach]
    set gate_reach [pelotas_gate_reach]
    set missing {}
    set points 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm getIoType] eq "INPUT"} {
                incr points
                lassign [pelotas_iterm_centre $iterm] x y
                if {![pelotas_diode_near $net $x $y $pin_reach]} {
                    lappend missing "[$macro getName]/[[$iterm getMTerm] getName] (net [$net getName])"
                }
            } elseif {[$iterm getIoType] eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    if {[$load getIoType] ne "INPUT"} continue
                    set load_master [[$load getInst] getMaster]
                    if {[$load_master isBlock] || [$load_master getType] eq "CORE_ANTENNACELL"} continue
                    incr points
                    lassign [pelotas_iterm_centre $load] x y
                    if {![pelotas_diode_near $net $x $y $gate_reach]} {
                        lappend missing "[[$load getInst] getName]/[[$load getMTerm] getName] (net [$net getName], driven by [$macro getName]/[[$iterm getMTerm] getName])"
                    }
                }
            }
        }
    }
    if {$report ne ""} {
        set handle [open $report w]
        puts $handle "points $points, without a diffusion in reach [llength $missing]"
        foreach line $missing { puts $handle $line }
        close $handle
    }
    utl::report "macro diodes: $points points, [llength $missing] without a diffusion in reach"
    return [llength $missing]
}
