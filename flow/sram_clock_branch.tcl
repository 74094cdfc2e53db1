# SRAM clock branch with the clock advance

# The SRAM clock pins, detached before the tree was built, get a branch of
# their own from the trunk: one buffer in the middle of each macro row's pin
# edge, fed from the trunk's root or junction, and one leaf buffer beside
# each macro's clock pins. Every hub is then delayed, a buffer at a time,
# until hold at each macro's own inputs keeps its allowance at slow and at
# fast (specification, Clock plan for release 1.1).
source $::env(PELOTAS_FLOW_DIR)/clock_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(PELOTAS_MACRO_HALO)

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc add_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# macros by row, with their clock pins
set rows [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin
    set inst [$block findInst $inst_name]
    set box [$inst getBBox]
    set pin_box [[$inst findITerm $pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
        set leaf_y [expr {[$box yMin] / double($dbu) - $halo - 2.0}]
    } else {
        set leaf_y [expr {[$box yMax] / double($dbu) + $halo + 2.0}]
    }
    set key [$box yMin]
    foreach {field value} [list pins $pin xs $pin_x] {
        set old {}
        if {[dict exists $rows $key $inst_name $field]} {
            set old [dict get $rows $key $inst_name $field]
        }
        dict set rows $key $inst_name $field [linsert $old end $value]
    }
    dict set rows $key $inst_name y $leaf_y
}

# row and leaf buffers
set leaves {}
set row_index 0
foreach row_y [lsort -integer [dict keys $rows]] {
    set macros [dict get $rows $row_y]
    set xs {}
    dict for {inst_name info} $macros {
        lappend xs {*}[dict get $info xs]
        set y [dict get $info y]
    }
    set row_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    # Channel B's rows are nearer the port than the junction is, so they
    # start at the root.
    if {[um $y] < $::trunk_split_y} {
        lassign $::trunk_root feed_net feed_xy
        set feed root
    } else {
        lassign $::trunk_junction feed_net feed_xy
        set feed junction
    }
    set row_xy [list [um $row_x] [um $y]]
    set length [expr {abs([lindex $row_xy 0] - [lindex $feed_xy 0]) + abs([lindex $row_xy 1] - [lindex $feed_xy 1])}]
    set stages [expr {max(0, int(ceil($length / double([um $::trunk_spacing]))) - 1)}]
    # A feed buffer at the root or junction carries the route, so that the
    # register side's net there sees one buffer input instead of the route's
    # first span (about 500 um of Metal5, some 110 fF at slow). Without it the
    # registers' mean moved from 2.40 ns to 2.52 ns at slow when the rows were
    # hung on (run r49's first tree).
    lassign $feed_xy feed_x feed_y
    set feed_buffer [add_cell sg13g2_buf_16 sram_clk_feed$row_index \
        [expr {$feed_x / double($dbu)}] [expr {$feed_y / double($dbu)}]]
    set feed_out [add_clock_net sram_clk_feed${row_index}_net]
    [$feed_buffer findITerm A] connect $feed_net
    [$feed_buffer findITerm X] connect $feed_out
    set net [trunk_route $feed_out $feed_xy $row_xy $stages sram_clk_route$row_index]
    set row_buffer [add_cell sg13g2_buf_16 sram_clk_row$row_index $row_x $y]
    set row_net [add_clock_net sram_clk_row${row_index}_net]
    [$row_buffer findITerm A] connect $net
    [$row_buffer findITerm X] connect $row_net
    dict for {inst_name info} $macros {
        set xs [dict get $info xs]
        set leaf_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        regsub -all {[^A-Za-z0-9]+} [regsub {\.u_macro$} $inst_name ""] _ short
        set leaf [add_cell sg13g2_buf_4 sram_clk_leaf_$short $leaf_x [dict get $info y]]
        set leaf_net [add_clock_net sram_clk_leaf_${short}_net]
        [$leaf findITerm A] connect $row_net
        [$leaf findITerm X] connect $leaf_net
        foreach pin [dict get $info pins] {
            [[$block findInst $inst_name] findITerm $pin] connect $leaf_net
        }
        lappend leaves [list $leaf [dict get $info pins] $inst_name]
    }
    utl::report [format "SRAM clock branch: row %d, %.1f um from the %s with a feed buffer and %d repeaters" \
        $row_index [expr {$length / double($dbu)}] $feed $stages]
    incr row_index
}
global_connect
detailed_placement
utl::report "SRAM clock branch: $row_index row and [llength $leaves] leaf buffers"

# Arrival of a leaf's macro clock, the latest of its pins, at one corner
proc leaf_arrival {leaf corner} {
    lassign $leaf inst pins inst_name
    set latest {}
    foreach pin $pins {
        set vertex [lindex [[sta::find_pin $inst_name/$pin] vertices] 0]
        set times [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $times clk $corner]} {
            utl::error FLW 943 "$inst_name/$pin has no clk arrival at the $corner corner."
        }
        lappend latest [dict get $times clk $corner]
    }
    return [tcl::mathfunc::max {*}$latest]
}

proc register_mean {corner} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        lappend times [dict get $corners $corner]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc leaf_advances {leaves} {
    set advances {}
    foreach corner {slow fast} {
        set mean [register_mean $corner]
        foreach leaf $leaves {
            dict set advances [lindex $leaf 2] $corner [expr {$mean - [leaf_arrival $leaf $corner]}]
        }
    }
    return $advances
}

# Hold at each macro's own inputs, worst pin a corner, from the registers
# that really launch into it (design review, case 6), on the placement
# estimate. The allowance counts from the SDC's own 0.05 ns of hold
# uncertainty, so the flow's margin at the macro clock pins is added back.
proc macro_hold_slacks {leaves} {
    set slacks [dict create]
    foreach leaf $leaves {
        set inst_name [lindex $leaf 2]
        set pins {}
        foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && ![regexp {^[AB]_CLK$} $name] && [$iterm getNet] ne "NULL"} {
                lappend pins [sta::find_pin $inst_name/$name]
            }
        }
        if {![llength $pins]} {
            utl::error FLW 946 "$inst_name has no connected input pins to time."
        }
        foreach corner {slow fast} {
            set path [lindex [find_timing_paths -path_delay min -to $pins -corner $corner \
                -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path eq ""} {
                utl::error FLW 947 "$inst_name: no hold path to its inputs at the $corner corner."
            }
            set slack [expr {[get_property $path slack] + $::env(PELOTAS_MACRO_HOLD_MARGIN)}]
            dict set slacks $inst_name $corner [expr {1e-9 * $slack}]
        }
    }
    return $slacks
}

# register side later until every macro keeps its hold allowance
# The allowance is what hold at a macro input is expected to lose between
# this estimate and sign-off's extraction of the routed layout (design
# review, case 7): release 1.0 lost 0.28 ns at slow on its worst SRAM input
# between the global-route estimate and sign-off (run r39), over 25 register
# stages and 10 SRAM stages; this tree has about 16 and 6, and the fast
# corner's delays are less than half the slow corner's. A macro with less
# slack than its allowance at either corner gets a buffer in front of every
# hub, one round at a time, which moves all registers later; the run stops
# (FLW-0944) if twenty rounds do not bring it there. PELOTAS_SRAM_HOLD_ALLOWANCE
# ("slow fast", in ns) replaces the allowance, to show the stop.
set ::sram_hold_allowance [dict create slow 0.25e-9 fast 0.12e-9]
if {[info exists ::env(PELOTAS_SRAM_HOLD_ALLOWANCE)]} {
    lassign $::env(PELOTAS_SRAM_HOLD_ALLOWANCE) slow fast
    set ::sram_hold_allowance [dict create slow [expr {$slow * 1e-9}] fast [expr {$fast * 1e-9}]]
}
proc sram_hold_short {slacks} {
    set short {}
    dict for {name values} $slacks {
        foreach corner {slow fast} {
            if {[dict get $values $corner] < [dict get $::sram_hold_allowance $corner]} {
                lappend short [format "%s %s %.3f ns" $name $corner [expr {1e9 * [dict get $values $corner]}]]
            }
        }
    }
    return $short
}
set padded 0
for {set round 0} {1} {incr round} {
    estimate_parasitics -placement
    set slacks [macro_hold_slacks $leaves]
    set short [sram_hold_short $slacks]
    if {![llength $short]} break
    if {$round == 20} {
        utl::error FLW 944 "SRAM inputs short of their hold allowance (slow [format %.2f [expr {1e9 * [dict get $::sram_hold_allowance slow]}]] ns, fast [format %.2f [expr {1e9 * [dict get $::sram_hold_allowance fast]}]] ns) after $padded buffers in front of each hub: [join $short {; }]"
    }
    # Buffers keep about half their slow delay at fast, delay cells only 0.4,
    # and the fast corner is the one that binds.
    clock_trunk_delay_registers sg13g2_buf_8
    incr padded
}
utl::report "SRAM clock branch: $padded buffers in front of each hub"

# No trim in front of the leaves: with each macro held to its own inputs'
# hold, a later macro clock would only take slack from its read paths.

# each macro's advance against the mean register clock and its hold slack
# The advance window of release 1.1's plan (1.15 ns at slow, 0.50 ns at fast
# against the mean, with the spread below the mean counted in) is reported
# beside it, as a check of the derivation, and does not stop the run.
proc sram_advance_report {leaves slacks} {
    set below 0
    dict for {name advance} [leaf_advances $leaves] {
        set slow [expr {1e9 * [dict get $advance slow]}]
        set fast [expr {1e9 * [dict get $advance fast]}]
        utl::report [format "SRAM clock advance: %s slow %.3f fast %.3f ns, hold slack slow %.3f fast %.3f ns" \
            $name $slow $fast [expr {1e9 * [dict get $slacks $name slow]}] [expr {1e9 * [dict get $slacks $name fast]}]]
        if {$slow < 1.15 || $fast < 0.50} {
            incr below
        }
    }
    utl::report "SRAM clock advance: $below of [dict size $slacks] macros below the mean-based window of 1.15 ns at slow or 0.50 ns at fast"
}
estimate_parasitics -placement
sram_advance_report $leaves [macro_hold_slacks $leaves]
