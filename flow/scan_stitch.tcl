# scan chain stitching by location

# This runs after the first global placement, where every flop has a
# location, and before port buffering and the second global placement, which
# then see the chain wires. Chains keep to one clock root, so they need no
# lockup latch.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_plan {clk {0 1 2 3 4 5 6 7} hclk {8}}

# clock root of a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm roots_name} {
    upvar 1 $roots_name roots
    set net [$iterm getNet]
    set path {}
    set root ""
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $roots $name]} {
            set root [dict get $roots $name]
            break
        }
        lappend path $name
        if {[llength $path] > 64} break
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            set root $port
            break
        }
        set next "NULL"
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set driver [$pin getInst]
            set master [[$driver getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set next [[$driver findITerm A] getNet]
            } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
                set next [[$driver findITerm CLK] getNet]
            }
        }
        set net $next
    }
    foreach name $path {
        dict set roots $name $root
    }
    return $root
}

# clock gate in front of a clock pin, or "free" for the ungated tree
proc scan_clock_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getIoType] ne "OUTPUT"} continue
            set driver [$pin getInst]
            set master [[$driver getMaster] getName]
            if {[regexp {^sg13g2_s?lgcp} $master]} {
                return [$driver getName]
            }
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    return free
}

proc scan_sync_first_stage {inst} {
    return [regexp {(^|\.)u_[A-Za-z0-9_]*sync\.stage1\$} [$inst getName]]
}

# Serpentine over horizontal bands, upward or downward. The band height
# balances the horizontal sweeps against the zigzag inside a band.
proc scan_serpentine {records direction row_height} {
    if {[llength $records] < 2} {
        return $records
    }
    set xs [lmap record $records {lindex $record 0}]
    set ys [lmap record $records {lindex $record 1}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set band [expr {max($row_height,
                        sqrt(3.0 * ($x_max - $x_min + 1) * ($y_max - $y_min + 1) / [llength $records]))}]
    set keyed {}
    foreach record $records {
        lassign $record x y
        set index [expr {int(($y - $y_min) / $band)}]
        if {$direction eq "down"} {
            set index [expr {int(($y_max - $y) / $band)}]
        }
        set sweep [expr {$index % 2 ? -$x : $x}]
        lappend keyed [list $index $sweep $record]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# Within a stretch of a chain, the flops behind each clock gate are taken
# together, gate by gate in the direction of travel, so that the chain
# changes tree branch a few times rather than at every band. Run r10 missed
# hold by 0.22 ns on shift paths from the correlator's gated branch into the
# ungated one, and needed 586 hold buffers after the tree.
proc scan_stretch {records direction row_height} {
    set gates [dict create]
    foreach record $records {
        dict lappend gates [lindex $record 3] $record
    }
    set keyed {}
    dict for {gate members} $gates {
        set ys [lmap record $members {lindex $record 1}]
        lappend keyed [list [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] $members]
    }
    set keyed [lsort -real -index 0 $keyed]
    if {$direction eq "down"} {
        set keyed [lreverse $keyed]
    }
    set order {}
    foreach item $keyed {
        lappend order {*}[scan_serpentine [lindex $item 1] $direction $row_height]
    }
    return $order
}

# Flops are split by x into equal groups, one a chain. Each chain climbs the
# left half of its group and comes down the right half, so that both of its
# ends lie at the south edge, next to the scan ports.
proc scan_order {records count row_height} {
    set records [lsort -real -index 0 $records]
    set total [llength $records]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        set group [lrange $records $start [expr {$start + $size - 1}]]
        incr start $size
        set half [expr {$size / 2}]
        set order [concat \
            [scan_stretch [lrange $group 0 [expr {$half - 1}]] up $row_height] \
            [scan_stretch [lrange $group $half end] down $row_height]]
        lappend chains [lmap record $order {lindex $record 2}]
    }
    return $chains
}

# scan flops by clock root
set roots [dict create]
set domains [dict create clk {} hclk {}]
set strays {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set root [scan_clock_root [$inst findITerm CLK] roots]
    if {![dict exists $domains $root]} {
        lappend strays "[$inst getName] ($root)"
        continue
    }
    set box [$inst getBBox]
    dict lappend domains $root [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                     [expr {([$box yMin] + [$box yMax]) / 2}] $inst \
                                     [scan_clock_gate [$inst findITerm CLK]]]
}
if {[llength $strays]} {
    utl::error FLW 941 "[llength $strays] scan flops reach neither clk nor hclk, first: [lindex $strays 0]"
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set scan_enable [[$block findBTerm scan_en] getNet]

# stitch
set stitched 0
dict for {domain ports} $chain_plan {
    set chains [scan_order [dict get $domains $domain] [llength $ports] $row_height]
    foreach port $ports chain $chains {
        # A synchronizer's first stage must not drive the scan output, so
        # the last other flop is moved to the end in its place.
        set index [expr {[llength $chain] - 1}]
        while {$index > 0 && [scan_sync_first_stage [lindex $chain $index]]} {
            incr index -1
        }
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]

        set net [[$block findBTerm "scan_in\[$port\]"] getNet]
        set wire 0
        set changes 0
        set previous ""
        foreach inst $chain {
            foreach pin {SCD SCE} {
                set iterm [$inst findITerm $pin]
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
            }
            [$inst findITerm SCD] connect $net
            [$inst findITerm SCE] connect $scan_enable
            set q [$inst findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_q_$stitched"]
                $q connect $net
            }
            if {$previous ne ""} {
                if {[scan_clock_gate [$previous findITerm CLK]] ne [scan_clock_gate [$inst findITerm CLK]]} {
                    incr changes
                }
                lassign [$previous getLocation] x0 y0
                lassign [$inst getLocation] x1 y1
                set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set previous $inst
            incr stitched
        }

        # the last Q drives scan_out in place of the RTL's tie cell
        set output [$block findBTerm "scan_out\[$port\]"]
        set tied [$output getNet]
        $output disconnect
        if {$tied ne "NULL"} {
            foreach iterm [$tied getITerms] {
                set cell [$iterm getInst]
                if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
                    odb::dbInst_destroy $cell
                }
            }
            if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
                odb::dbNet_destroy $tied
            }
        }
        $output connect $net

        utl::report [format "Scan chain %d (%s): %d flops, %.0f um between flops, %d clock gate changes, ends on %s" \
            $port $domain [llength $chain] [expr {$wire / double($dbu)}] $changes [[lindex $chain end] getName]]
    }
}
utl::report "Scan stitching: $stitched flops on [llength [concat {*}[dict values $chain_plan]]] chains"
