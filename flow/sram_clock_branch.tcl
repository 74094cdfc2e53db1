# SRAM clock branch with the clock advance

# The SRAM clock pins, detached before the tree was built, get a branch of
# their own from the trunk: one buffer in the middle of each macro row's pin
# edge, fed from the trunk's root or junction, and one leaf buffer beside
# each macro's clock pins. Every hub is then delayed until the latest macro
# is a full advance ahead of the mean register clock, and delay cells in
# front of the other leaves bring each macro into the advance window of the
# specification (Clock plan for release 1.1), at slow and at fast.
source $::env(PELOTAS_FLOW_DIR)/clock_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(PELOTAS_MACRO_HALO)
set ::sram_advance_min [dict create slow 1.15e-9 fast 0.50e-9]
set ::sram_advance_max [dict create slow 1.45e-9]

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
    set net [trunk_route $feed_net $feed_xy $row_xy $stages sram_clk_route$row_index]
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
    utl::report [format "SRAM clock branch: row %d, %.1f um from the %s with %d repeaters" \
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

# register side later until the latest macro has its full advance
# Each round puts one cell in front of every region's register buffer.
set margin 0.05e-9
set padded 0
for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set advances [leaf_advances $leaves]
    set deficit [dict create]
    foreach corner {slow fast} {
        set least [tcl::mathfunc::min {*}[lmap {name values} $advances {dict get $values $corner}]]
        dict set deficit $corner [expr {[dict get $::sram_advance_min $corner] + $margin - $least}]
    }
    if {[dict get $deficit slow] <= 0 && [dict get $deficit fast] <= 0} break
    # Buffers keep about half their slow delay at fast, delay cells only 0.4,
    # and the fast bound is the one that binds.
    clock_trunk_delay_registers sg13g2_buf_8
    incr padded
}
utl::report "SRAM clock branch: $padded buffers in front of each hub"

# delay trim, a cell a round in front of each leaf that is still early
# At slow, dlygate4sd3 gives about 0.6 ns, dlygate4sd1 about 0.25 ns and a
# buf_2 about 0.12 ns, and at fast less than half of that. A cell goes in
# only where the macro keeps its minimum advance at both corners afterwards.
# The buf_2 step is there because the window is only 0.3 ns wide at slow.
set cell_delay [dict create \
    sg13g2_dlygate4sd3_1 [dict create slow 0.62e-9 fast 0.30e-9] \
    sg13g2_dlygate4sd1_1 [dict create slow 0.25e-9 fast 0.13e-9] \
    sg13g2_buf_2         [dict create slow 0.12e-9 fast 0.05e-9]]
set added 0
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set advances [leaf_advances $leaves]
    set inserted 0
    foreach leaf $leaves {
        set advance [dict get $advances [lindex $leaf 2]]
        if {[dict get $advance slow] <= [dict get $::sram_advance_max slow]} continue
        foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
            set fits 1
            foreach corner {slow fast} {
                if {[dict get $advance $corner] - [dict get $cell_delay $master $corner] < [dict get $::sram_advance_min $corner]} {
                    set fits 0
                }
            }
            if {$fits} {
                trunk_delay_before [[lindex $leaf 0] findITerm A] $master sram_clk_delay$added
                incr added
                incr inserted
                break
            }
        }
    }
    if {!$inserted} break
    global_connect
    detailed_placement
}
utl::report "SRAM clock branch: $added delay cells in front of the leaves in $round rounds"
estimate_parasitics -placement

# every macro inside the window, or the run stops
proc sram_advance_check {leaves} {
    set outside {}
    dict for {name advance} [leaf_advances $leaves] {
        set line [format "%s slow %.3f fast %.3f" $name [expr {1e9 * [dict get $advance slow]}] [expr {1e9 * [dict get $advance fast]}]]
        utl::report "SRAM clock advance: $line ns"
        if {[dict get $advance slow] < [dict get $::sram_advance_min slow]
            || [dict get $advance slow] > [dict get $::sram_advance_max slow]
            || [dict get $advance fast] < [dict get $::sram_advance_min fast]} {
            lappend outside $line
        }
    }
    if {[llength $outside]} {
        utl::error FLW 944 "SRAM clock advance outside its window (slow [format %.2f [expr {1e9 * [dict get $::sram_advance_min slow]}]] to [format %.2f [expr {1e9 * [dict get $::sram_advance_max slow]}]] ns, fast from [format %.2f [expr {1e9 * [dict get $::sram_advance_min fast]}]] ns): [join $outside {; }]"
    }
}
sram_advance_check $leaves
