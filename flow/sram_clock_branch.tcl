# SRAM clock branch with the clock advance

# The SRAM clock pins, detached before the tree was built, get a branch of
# their own from the clk port: a root buffer by the port, one buffer for each
# macro row at the middle of its pin edge, and one leaf buffer beside each
# macro's clock pins. Delay cells in front of the leaves then bring every
# macro to the advance that the specification derives: the macro clock
# arrives 1.0 ns before the mean register clock at the slow corner, within
# advance_tolerance. The fast corner follows from the same cells.
source $::env(PELOTAS_FLOW_DIR)/clock_report.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(PELOTAS_MACRO_HALO)
set advance_target 1.0e-9
set advance_tolerance 0.15e-9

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

# Put a cell in front of a pin, on the pin's net
proc insert_before {iterm master name} {
    set inst [$iterm getInst]
    set old_net [$iterm getNet]
    set location [$inst getLocation]
    set cell [add_cell $master $name [expr {[lindex $location 0] / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
        [expr {[lindex $location 1] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    set new_net [add_clock_net ${name}_net]
    [$cell findITerm A] connect $old_net
    [$cell findITerm X] connect $new_net
    $iterm disconnect
    $iterm connect $new_net
    return $cell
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

# root buffer beside the clk port
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$core yMin] / double($dbu) + 10.0}]
set root [add_cell sg13g2_buf_16 sram_clk_root $root_x $root_y]
set trunk [add_clock_net sram_clk_trunk]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $trunk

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
    set row_buffer [add_cell sg13g2_buf_8 sram_clk_row$row_index $row_x $y]
    set row_net [add_clock_net sram_clk_row${row_index}_net]
    [$row_buffer findITerm A] connect $trunk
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
    incr row_index
}
# long trunk wires get repeaters, as the tree builder's own nets do
estimate_parasitics -placement
repair_clock_nets
global_connect
detailed_placement
utl::report "SRAM clock branch: 1 root, $row_index row and [llength $leaves] leaf buffers"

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

# delay trim, a cell a round in front of each leaf that is still early
# Delay cells at the slow corner: dlygate4sd3 about 0.6 ns, dlygate4sd1 about
# 0.25 ns, so a leaf never lands more than about 0.1 ns past the target.
# A cell is left out where it would take the fast-corner advance under the
# 0.28 ns that a bare register-to-pin path needs (0.30 ns with margin). The
# cells run at about half their slow delay at fast; r10 had one macro at
# 0.26 ns there with the slow trim alone.
set fast_minimum 0.30e-9
set fast_delay [dict create sg13g2_dlygate4sd3_1 0.30e-9 sg13g2_dlygate4sd1_1 0.13e-9]
set added 0
set held 0
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set target [expr {[register_mean slow] - $advance_target}]
    set fast_mean [register_mean fast]
    set inserted 0
    foreach leaf $leaves {
        set gap [expr {$target - [leaf_arrival $leaf slow]}]
        if {$gap <= $advance_tolerance} continue
        set master [expr {$gap > 0.45e-9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
        set fast_advance [expr {$fast_mean - [leaf_arrival $leaf fast]}]
        if {$fast_advance - [dict get $fast_delay $master] < $fast_minimum} {
            set master sg13g2_dlygate4sd1_1
            if {$fast_advance - [dict get $fast_delay $master] < $fast_minimum} {
                incr held
                continue
            }
        }
        insert_before [[lindex $leaf 0] findITerm A] $master sram_clk_delay$added
        incr added
        incr inserted
    }
    if {!$inserted} break
    global_connect
    detailed_placement
}
utl::report "SRAM clock branch: $added delay cells in $round rounds, $held held for the fast-corner advance"
estimate_parasitics -placement
