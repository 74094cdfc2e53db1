# floorplan and scan targets on a placed or final database

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# inputs, which CHECK_ODB and CHECK_CONFIG override
set odb_file [env_or CHECK_ODB build/flow/results/ihp-sg13g2/pelotas_dse/base/3_place.odb]
set config_file [env_or CHECK_CONFIG flow/config.mk]

set utilization_target 56.0
set utilization_band 1.0
set aspect_target 1.5
set aspect_band 0.02
set scan_chains_planned 9
set channel_min 100.0

# Each item prints one PASS or FAIL line. The script exits 1 on any FAIL and
# 2 when an input can't be read.
set failures 0
proc item {name passed text} {
    puts [format "%-18s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $text]
    if {!$passed} {
        incr ::failures
    }
}

proc give_up {text} {
    puts [format "%-18s FAIL  %s" inputs $text]
    exit 2
}

# inputs
if {![file readable $config_file]} {
    give_up "cannot read $config_file"
}
set config [dict create]
set handle [open $config_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set config $key $value
    }
}
close $handle

if {![file readable $odb_file]} {
    give_up "cannot read $odb_file"
}
if {[catch {read_db $odb_file} message]} {
    give_up "cannot load $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$odb_file holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    return [expr {$value / $::dbu}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore] && ![$master isFiller]} {
        lappend cells $inst
    }
}

# starting utilization
# Buffers and inverters that the flow inserted carry the source type TIMING.
# The tie cells that the floorplan step spreads carry it too, but they come
# before any buffering, so they count. Antenna diodes from routing, and the
# repeaters of the SRAM clock branch (built by hand, on CLOCK nets), carry no
# source type, so they are left out by cell class and net type instead.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$inst getSourceType] eq "TIMING" && ![string match *tie* [$master getName]]} {
        continue
    }
    if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] && [drives_clock $inst]} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
if {$row_area <= 0.0} {
    item utilization 0 "no placement rows"
} else {
    set utilization [expr {100.0 * $cell_area / $row_area}]
    item utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
        [format "%.2f %% (%.0f +/- %.0f), cells %.0f um2 over rows %.0f um2" \
            $utilization $utilization_target $utilization_band $cell_area $row_area]
}

# outline
lassign $die x0 y0 x1 y1
set aspect [expr {double($x1 - $x0) / ($y1 - $y0)}]
item outline_ratio [expr {abs($aspect - $aspect_target) <= $aspect_band}] \
    [format "%.3f (%.1f +/- %.2f), die %.2f x %.2f um" $aspect $aspect_target $aspect_band \
        [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]

# macros
item macro_count [expr {[llength $macros] == 13}] "[llength $macros] macros (13 planned)"

set rotated {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} {
        lappend rotated "[$inst getName] [$inst getOrient]"
    }
}
item macro_orient [expr {![llength $rotated]}] \
    [expr {[llength $rotated] ? "not R0 or MX: [join $rotated {, }]" : "all R0 or MX"}]

set clashes {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [lindex $macros $i]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [lindex $macros $j]
        if {[overlaps [box_list [$a getBBox]] [box_list [$b getBBox]]]} {
            lappend clashes "[$a getName] / [$b getName]"
        }
    }
}
item macro_overlap [expr {![llength $clashes]}] \
    [expr {[llength $clashes] ? "overlapping: [join $clashes {, }]" : "no macro overlaps another"}]

if {![dict exists $config PELOTAS_MACRO_HALO]} {
    item macro_halo 0 "PELOTAS_MACRO_HALO not set in $config_file"
} else {
    set halo [expr {round([dict get $config PELOTAS_MACRO_HALO] * $dbu)}]
    set intruders 0
    set example ""
    foreach inst $macros {
        lassign [box_list [$inst getBBox]] mx0 my0 mx1 my1
        set zone [list [expr {$mx0 - $halo}] [expr {$my0 - $halo}] [expr {$mx1 + $halo}] [expr {$my1 + $halo}]]
        foreach cell $cells {
            if {[overlaps $zone [box_list [$cell getBBox]]]} {
                incr intruders
                if {$example eq ""} {
                    set example " (first: [$cell getName] at [$inst getName])"
                }
            }
        }
    }
    item macro_halo [expr {$intruders == 0}] \
        "$intruders standard cells inside a [dict get $config PELOTAS_MACRO_HALO] um macro halo$example"
}

# Each macro's signal pins lie along one long edge. The strip of channel_min
# in front of that edge must stay inside the core and free of other macros.
set blocked {}
foreach inst $macros {
    lassign [box_list [$inst getBBox]] mx0 my0 mx1 my1
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set box [$iterm getBBox]
        lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $pin_y]} {
        lappend blocked "[$inst getName] has no signal pins"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$pin_y] / double([llength $pin_y])}]
    set reach [expr {round($channel_min * $dbu)}]
    if {$mean < ($my0 + $my1) / 2} {
        set strip [list $mx0 [expr {$my0 - $reach}] $mx1 $my0]
        set side south
    } else {
        set strip [list $mx0 $my1 $mx1 [expr {$my1 + $reach}]]
        set side north
    }
    if {![inside $strip $core]} {
        lappend blocked "[$inst getName] faces the core edge ($side)"
        continue
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $strip [box_list [$other getBBox]]]} {
            lappend blocked "[$inst getName] faces [$other getName] ($side)"
        }
    }
}
item macro_pin_edge [expr {![llength $blocked]}] [expr {[llength $blocked]
    ? [join $blocked {, }] : "every pin edge faces $channel_min um of open core"}]

# ports
proc planned_edge {name} {
    if {[regexp {^s_(def|ref)_} $name]} {
        return {west Metal3}
    }
    if {[regexp {^m_rec_} $name]} {
        return {east Metal3}
    }
    return {south Metal2}
}

set misplaced {}
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr port_count
    set name [$bterm getName]
    lassign [planned_edge $name] edge layer
    set found ""
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set shape [box_list $box]
            lassign $shape bx0 by0 bx1 by1
            set side ""
            if {$bx0 <= $x0} { set side west }
            if {$bx1 >= $x1} { set side east }
            if {$by0 <= $y0} { set side south }
            if {$by1 >= $y1} { set side north }
            set found [list $side [[$box getTechLayer] getName]]
        }
    }
    if {$found ne [list $edge $layer]} {
        lappend misplaced "$name ([expr {$found eq {} ? {unplaced} : $found}], planned $edge $layer)"
    }
}
item port_edges [expr {![llength $misplaced]}] [expr {[llength $misplaced]
    ? "[llength $misplaced] of $port_count off plan, first: [lindex $misplaced 0]"
    : "$port_count ports on their planned edges and layers"}]

# scan
set scan_flops 0
set plain_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain_flops [$inst getName]
    }
}
item scan_replaced [expr {$scan_flops > 0 && ![llength $plain_flops]}] [expr {[llength $plain_flops]
    ? "$scan_flops scan flops, [llength $plain_flops] plain flops left, first: [lindex $plain_flops 0]"
    : "$scan_flops scan flops, no plain flop left"}]

# A chain runs from scan_in[i] through SCD and Q pins to scan_out[i]. Buffers
# and inverters that the flow adds count as wire, with an even number of
# inverters. Every scan flop is on one chain, each chain keeps to one clock
# root, none ends on a synchronizer's first stage, and every SCE is on scan_en.
proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# scan pins and output ports behind a net, through repeaters
proc scan_loads {start_net} {
    set loads {}
    set queue [list [list $start_net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $master]} {
                set pin [[$iterm getMTerm] getName]
                if {$pin in {SCD SCE}} {
                    lappend loads [list $pin $inst $inverted]
                }
            } elseif {[is_repeater $master]} {
                lappend queue [list [output_net $inst] [expr {$inverted ^ [string match sg13g2_inv* $master]}]]
            }
        }
    }
    return $loads
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[is_repeater $master]} {
                set next [[$driver findITerm A] getNet]
            } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
                set next [[$driver findITerm CLK] getNet]
            }
        }
        set net $next
    }
    return unknown
}

# walk one chain: {flops end} on success, or {flops {} problem}
proc chain_walk {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set flops {}
    while 1 {
        set next {}
        foreach load [scan_loads $net] {
            lassign $load kind target
            if {$kind eq "SCD" || ($kind eq "port" && [string match scan_out* $target])} {
                lappend next $load
            }
        }
        set count [llength $next]
        if {$count != 1} {
            return [list $flops {} [expr {$count ? "branches to $count scan pins" : "stops"} ]]
        }
        lassign [lindex $next 0] kind target inverted
        if {$inverted} {
            return [list $flops {} "is inverted"]
        }
        if {$kind eq "port"} {
            return [list $flops $target]
        }
        if {$target in $flops} {
            return [list $flops {} "loops"]
        }
        lappend flops $target
        set net [[$target findITerm Q] getNet]
    }
}

set faults {}
set lengths {}
set chained [dict create]
set chains 0
for {set index 0} {$index < $scan_chains_planned} {incr index} {
    set port "scan_in\[$index\]"
    if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
        lappend faults "no port $port"
        continue
    }
    lassign [chain_walk $port] flops end problem
    set where "after [llength $flops] flops"
    if {$end eq ""} {
        lappend faults "$port $problem $where"
        continue
    }
    if {$end ne "scan_out\[$index\]"} {
        lappend faults "$port ends on $end"
        continue
    }
    if {![llength $flops]} {
        lappend faults "$port reaches $end through no flop"
        continue
    }
    set roots [lsort -unique [lmap inst $flops {clock_root $inst}]]
    if {[llength $roots] != 1 || $roots ni {clk hclk}} {
        lappend faults "$port mixes clock roots [join $roots {, }]"
    }
    if {[regexp {(^|\.)u_[A-Za-z0-9_]*sync\.stage1\$} [[lindex $flops end] getName]]} {
        lappend faults "$port ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    foreach inst $flops {
        dict incr chained [$inst getName]
    }
    incr chains
    lappend lengths "[llength $flops] ([lindex $roots 0])"
}
set twice [llength [dict filter $chained value 2*]]
if {$scan_flops != [dict size $chained] || $twice} {
    lappend faults "[dict size $chained] of $scan_flops scan flops on a chain, $twice on two"
}
set enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set enabled [llength [lsearch -all -index 0 [scan_loads $enable_net] SCE]]
if {$enabled != $scan_flops} {
    lappend faults "$enabled of $scan_flops SCE pins on scan_en"
}
item scan_chains [expr {$chains == $scan_chains_planned && ![llength $faults]}] [expr {[llength $faults]
    ? "$chains of $scan_chains_planned chains complete, [join $faults {, }]"
    : "$chains chains, lengths [join $lengths {, }], every SCE on scan_en"}]

# routing layers
set min_layer [expr {[dict exists $config MIN_ROUTING_LAYER] ? [dict get $config MIN_ROUTING_LAYER] : "unset"}]
set max_layer [expr {[dict exists $config MAX_ROUTING_LAYER] ? [dict get $config MAX_ROUTING_LAYER] : "unset"}]
item routing_layers [expr {$min_layer eq "Metal2" && $max_layer eq "Metal5"}] \
    "$min_layer to $max_layer in [file tail $config_file] (Metal2 to Metal5 planned)"

puts [expr {$failures ? "check_floorplan: $failures item(s) failed" : "check_floorplan: all items passed"}]
exit [expr {$failures ? 1 : 0}]
