# clk trunk along the floorplan

# Below TopMetal1 nothing crosses the macro rows north to south, so the
# trunk climbs the east column, where both channels open, and turns west
# along each channel. A root buffer by the port drives a junction in the
# east column at the height between the channels. The junction drives one
# hub for each region (channel A, channel B, the east column), the channel
# hubs equally far from it, and every hub drives routes, all with the same
# number of repeaters, to the group roots: the five clock gates, moved to the
# centre of their registers, and one buffer for each region's ungated
# registers. The tree builder works only below the group roots (CTS_ARGS
# -clk_nets). The SRAM rows hang on the root (the two southern rows) and on
# the junction (flow/sram_clock_branch.tcl), ahead of the hubs, so that the
# delay which gives them their clock advance sits on the register side alone.
#
# Repeaters are sg13g2_buf_16 at most trunk_spacing apart. At slow, one
# drives 600 um of Metal5 (130 fF at 0.217 fF/um) and the next input
# (16 fF) in about 0.13 ns with a transition near 0.15 ns.

set ::trunk_spacing 600.0
set ::trunk_route_stages 2

proc trunk_um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc trunk_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc trunk_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc clock_trunk_region {x y} {
    if {$x >= $::trunk_east_x} {
        return east
    }
    return [expr {$y >= $::trunk_split_y ? "a" : "b"}]
}

# Repeaters from a driver's location to a target, up or down first at the
# driver's x and then along the target's row, which keeps the route in the
# east column and in one channel. Returns the net that reaches the target.
proc trunk_route {net from to stages name} {
    lassign $from x0 y0
    lassign $to x1 y1
    set rise [expr {abs($y1 - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / double($stages + 1)}]
        if {$along <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
            set y $y1
        }
        set repeater [trunk_cell sg13g2_buf_16 ${name}_rep$stage $x $y]
        set next [trunk_net ${name}_rep${stage}_net]
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $next
        set net $next
    }
    return $net
}

# Nearest point outside every macro and its halo
proc trunk_free_point {x y} {
    set halo [trunk_um $::env(PELOTAS_MACRO_HALO)]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x_min [expr {[$box xMin] - $halo}]
        set x_max [expr {[$box xMax] + $halo}]
        set y_min [expr {[$box yMin] - $halo}]
        set y_max [expr {[$box yMax] + $halo}]
        if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
        set moves [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
                        [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc trunk_centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
                 [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

proc clock_trunk_build {} {
    set block [ord::get_db_block]
    set halo [trunk_um $::env(PELOTAS_MACRO_HALO)]
    set core [$block getCoreArea]
    set spacing [trunk_um $::trunk_spacing]

    # middle macro rows: the macros that reach within 300 um of the die's middle
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set reach [trunk_um 300]
    set east 0
    set middle_lower {}
    set middle_upper {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box yMin] [$box yMax]]
        if {[$box yMax] < $middle - $reach || [$box yMin] > $middle + $reach} continue
        set east [expr {max($east, [$box xMax] + $halo)}]
        if {([$box yMin] + [$box yMax]) / 2 < $middle} {
            lappend middle_lower [$box yMin] [$box yMax]
        } else {
            lappend middle_upper [$box yMin] [$box yMax]
        }
    }
    if {![llength $middle_lower] || ![llength $middle_upper]} {
        utl::error FLW 961 "Clock trunk: no macro rows at the middle of the die."
    }
    set ::trunk_east_x $east
    set lower_top [tcl::mathfunc::max {*}$middle_lower]
    set lower_bottom [tcl::mathfunc::min {*}$middle_lower]
    set upper_top [tcl::mathfunc::max {*}$middle_upper]
    set upper_bottom [tcl::mathfunc::min {*}$middle_upper]
    set ::trunk_split_y [expr {($lower_top + $upper_bottom) / 2}]

    # channel middles, between the middle rows and the outer rows
    set north_bottom [$core yMax]
    set south_top [$core yMin]
    foreach pair $boxes {
        lassign $pair bottom top
        if {$bottom > $upper_top} {
            set north_bottom [expr {min($north_bottom, $bottom)}]
        }
        if {$top < $lower_bottom} {
            set south_top [expr {max($south_top, $top)}]
        }
    }
    set hub_x [expr {($east + [$core xMax]) / 2}]
    set ::trunk_hub_points [dict create \
        a    [list $hub_x [expr {($upper_top + $north_bottom) / 2}]] \
        b    [list $hub_x [expr {($south_top + $lower_bottom) / 2}]] \
        east [list $hub_x $::trunk_split_y]]

    # clk sinks: registers by region, clock gates with their own registers
    set port [$block findBTerm clk]
    set port_net [$port getNet]
    set groups [dict create]
    set ungated [dict create]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            set loads {}
            foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[[$pin getMTerm] getIoType] eq "INPUT"} {
                    lappend loads $pin
                }
            }
            lassign [trunk_free_point {*}[trunk_centre $loads]] x y
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            dict set groups [$inst getName] [list gate $iterm [clock_trunk_region $x $y] [list $x $y]]
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend ungated [clock_trunk_region $x $y] $iterm
    }
    dict for {region iterms} $ungated {
        lassign [trunk_centre $iterms] x y
        dict set groups clk_tap_$region [list tap $iterms $region [list $x $y]]
    }

    # root by the port, junction in the east column
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set root_xy [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMax] + [trunk_um 10]}]]
    set root [trunk_cell sg13g2_buf_16 clk_trunk_root {*}$root_xy]
    set trunk [trunk_net clk_trunk]
    [$root findITerm X] connect $trunk
    set ::trunk_root [list $trunk $root_xy]
    set junction_xy [dict get $::trunk_hub_points east]
    set length [expr {abs([lindex $junction_xy 0] - [lindex $root_xy 0]) + abs([lindex $junction_xy 1] - [lindex $root_xy 1])}]
    set net [trunk_route $trunk $root_xy $junction_xy [expr {int(ceil($length / double($spacing))) - 1}] clk_trunk]
    set junction [trunk_cell sg13g2_buf_16 clk_junction {*}$junction_xy]
    [$junction findITerm A] connect $net
    set junction_net [trunk_net clk_junction_net]
    [$junction findITerm X] connect $junction_net

    # hubs
    set ::trunk_junction [list $junction_net $junction_xy]
    set ::trunk_hubs [dict create]
    foreach region {a b east} {
        set xy [dict get $::trunk_hub_points $region]
        set hub [trunk_cell sg13g2_buf_16 clk_hub_$region {*}$xy]
        [$hub findITerm A] connect $junction_net
        set hub_net [trunk_net clk_hub_${region}_net]
        [$hub findITerm X] connect $hub_net
        dict set ::trunk_hubs $region [list $hub_net $xy]
    }

    # group roots, each the same number of repeaters from its register buffer
    set tap_nets {}
    set gated_nets {}
    set longest 0
    dict for {name group} $groups {
        lassign $group kind pins region xy
        lassign [dict get $::trunk_hubs $region] hub_net hub_xy
        set length [expr {abs([lindex $xy 0] - [lindex $hub_xy 0]) + abs([lindex $xy 1] - [lindex $hub_xy 1])}]
        set longest [expr {max($longest, $length)}]
        set net [trunk_route $hub_net $hub_xy $xy $::trunk_route_stages clk_route_[regsub -all {\W} $name _]]
        if {$kind eq "gate"} {
            $pins disconnect
            $pins connect $net
            lappend gated_nets [[[[$pins getInst] findITerm GCLK] getNet] getName]
        } else {
            set tap [trunk_cell sg13g2_buf_16 $name {*}$xy]
            set tap_net [trunk_net ${name}_net]
            [$tap findITerm A] connect $net
            [$tap findITerm X] connect $tap_net
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $tap_net
            }
            lappend tap_nets [$tap_net getName]
        }
        utl::report [format "Clock trunk: %s (%s) in region %s at (%.1f, %.1f), %.1f um from its hub" \
            $name $kind $region [expr {[lindex $xy 0] / 1000.0}] [expr {[lindex $xy 1] / 1000.0}] [expr {$length / 1000.0}]]
    }
    if {$longest > ($::trunk_route_stages + 1) * $spacing} {
        utl::error FLW 962 [format "Clock trunk: a group root is %.1f um from its hub, more than %d repeater spans." \
            [expr {$longest / 1000.0}] [expr {$::trunk_route_stages + 1}]]
    }
    [$root findITerm A] connect $port_net

    # the tree builder works below the group roots and hclk
    set hclk [[[$block findBTerm hclk] getNet] getName]
    set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
        -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
        -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
        -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
        -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
        -clk_nets [concat $tap_nets $gated_nets [list $hclk]]]
    global_connect
    utl::report [format "Clock trunk: east of %.1f um is the east column, channels split at %.1f um" \
        [expr {$::trunk_east_x / 1000.0}] [expr {$::trunk_split_y / 1000.0}]]
}

# The cell where a register's group starts: the clock gate above it, or,
# for the ungated registers of a region, their tap buffer. Delay in front of
# either moves that group alone.
proc trunk_group {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
            return [list $driver CLK]
        }
        if {[string match clk_tap_* [$driver getName]]} {
            return [list $driver A]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc trunk_group_means {corner} {
    set times [dict create]
    set heads [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set head [trunk_group [$inst findITerm CLK]]
        if {$head eq ""} continue
        set name [[lindex $head 0] getName]
        dict set heads $name $head
        dict lappend times $name [dict get $corners $corner]
    }
    set means [dict create]
    dict for {name values} $times {
        dict set means $name [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [dict get $heads $name]]
    }
    return $means
}

# Put a cell in front of a pin, on the pin's net
proc trunk_delay_before {iterm master name} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set cell [trunk_cell $master $name $x $y]
    set net [trunk_net ${name}_net]
    [$cell findITerm A] connect [$iterm getNet]
    [$cell findITerm X] connect $net
    $iterm disconnect
    $iterm connect $net
}

# Delay cells in front of each group whose registers are early against the
# latest group, a cell a group a round. This evens out what the matched
# routes leave: the groups' own tree depths and route lengths.
# A cell goes in only where it lands the group within the tolerance above
# the target. Without that rule a group that was 0.1 ns early took a whole
# dlygate4sd1, became the latest, and the others chased it round after round
# (a trial of this tree added 51 cells and 1.2 ns that way).
proc clock_trunk_balance {} {
    set tolerance 0.08e-9
    set steps {sg13g2_dlygate4sd3_1 0.62e-9 sg13g2_dlygate4sd1_1 0.25e-9 sg13g2_buf_2 0.12e-9}
    set added 0
    for {set round 0} {$round < 12} {incr round} {
        estimate_parasitics -placement
        set means [trunk_group_means slow]
        if {!$round} {
            set lines {}
            dict for {name item} $means {
                lappend lines [format "%s %.3f" $name [expr {1e9 * [lindex $item 0]}]]
            }
            utl::report "Clock trunk: group means at slow before balancing (ns): [join $lines {, }]"
        }
        # The target is the latest group before any cell goes in. Taken again
        # each round, it rose with every cell that landed inside the tolerance
        # above it, and the groups chased it: 2.30 ns before balancing ended
        # at 2.37 to 2.43 ns (run r49's first tree).
        if {!$round} {
            set target [tcl::mathfunc::max {*}[lmap item [dict values $means] {lindex $item 0}]]
        }
        set inserted 0
        dict for {name item} $means {
            lassign $item mean head
            lassign $head inst pin
            set gap [expr {$target - $mean}]
            if {$gap <= $tolerance} continue
            set master ""
            foreach {cell delay} $steps {
                if {$delay <= $gap + $tolerance} {
                    set master $cell
                    break
                }
            }
            if {$master eq ""} continue
            trunk_delay_before [$inst findITerm $pin] $master clk_trunk_delay$added
            incr added
            incr inserted
        }
        if {!$inserted} break
        global_connect
        detailed_placement
    }
    estimate_parasitics -placement
    set lines {}
    dict for {name item} [trunk_group_means slow] {
        lappend lines [format "%s %.3f" $name [expr {1e9 * [lindex $item 0]}]]
    }
    utl::report "Clock trunk: $added delay cells; group means at slow (ns): [join $lines {, }]"
}

# Delay in front of every region's hub, so that the register clock moves
# late against the SRAM rows on the junction
proc clock_trunk_delay_registers {master} {
    global trunk_register_delays
    if {![info exists trunk_register_delays]} {
        set trunk_register_delays 0
    }
    foreach region [dict keys $::trunk_hubs] {
        set hub [[ord::get_db_block] findInst clk_hub_$region]
        trunk_delay_before [$hub findITerm A] $master clk_regs_delay$trunk_register_delays
        incr trunk_register_delays
    }
    global_connect
    detailed_placement
}
