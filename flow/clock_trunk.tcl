# clk trunk along the floorplan

# The tree builder splits the die by geometry, and its branches cross the
# macro rows, which nothing below TopMetal1 can cross north to south, so the
# router detours them through the east opening (runs r14 and r15). The clk
# sinks are therefore split into three regions first: channel A north of the
# middle macro rows, channel B south of them, and the east column beside them.
# A root buffer by the clk port drives one tap buffer at the centre of each
# region, and the tree builder works only below the taps and the clock gates
# (CTS_ARGS -clk_nets). It balances none of those nets against each other,
# so clock_trunk_balance puts delay cells in front of the early ones after
# the tree is built.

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

proc clock_trunk_build {} {
    set block [ord::get_db_block]
    set halo [trunk_um $::env(PELOTAS_MACRO_HALO)]

    # middle macro rows: the macros that reach within 300 um of the die's middle
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set reach [trunk_um 300]
    set east 0
    set lower_top {}
    set upper_bottom {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMax] < $middle - $reach || [$box yMin] > $middle + $reach} continue
        set east [expr {max($east, [$box xMax] + $halo)}]
        if {([$box yMin] + [$box yMax]) / 2 < $middle} {
            lappend lower_top [$box yMax]
        } else {
            lappend upper_bottom [$box yMin]
        }
    }
    if {![llength $lower_top] || ![llength $upper_bottom]} {
        utl::error FLW 961 "Clock trunk: no macro rows at the middle of the die."
    }
    set ::trunk_east_x $east
    set ::trunk_split_y [expr {([tcl::mathfunc::max {*}$lower_top] + [tcl::mathfunc::min {*}$upper_bottom]) / 2}]

    # clk sinks by region
    set port [$block findBTerm clk]
    set port_net [$port getNet]
    set sinks [dict create a {} b {} east {}]
    foreach iterm [$port_net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend sinks [clock_trunk_region $x $y] $iterm
    }

    # root buffer by the port, one tap a region at its sinks' centre
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set root [trunk_cell sg13g2_buf_16 clk_trunk_root \
        [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMax] + [trunk_um 10]}]]
    set trunk [trunk_net clk_trunk]
    [$root findITerm X] connect $trunk
    set ::trunk_taps {}
    set tap_nets {}
    dict for {region iterms} $sinks {
        if {![llength $iterms]} continue
        set xs {}
        set ys {}
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set tap [trunk_cell sg13g2_buf_16 clk_tap_$region \
            [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
            [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
        set net [trunk_net clk_tap_${region}_net]
        [$tap findITerm A] connect $trunk
        [$tap findITerm X] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        lappend ::trunk_taps $tap
        lappend tap_nets [$net getName]
        utl::report "Clock trunk: tap $region with [llength $iterms] sinks"
    }
    [$root findITerm A] connect $port_net

    # the tree builder works below the taps, the clock gates and hclk
    set gated {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        lappend gated [[[$inst findITerm GCLK] getNet] getName]
    }
    set hclk [[[$block findBTerm hclk] getNet] getName]
    set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
        -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
        -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
        -clk_nets [concat $tap_nets $gated [list $hclk]]]
    global_connect
    utl::report [format "Clock trunk: east of %.1f um is the east column, channels split at %.1f um" \
        [expr {$::trunk_east_x / 1000.0}] [expr {$::trunk_split_y / 1000.0}]]
}

# The cell where a register's group starts: the clock gate above it, or,
# for the ungated registers of a tap, the root buffer of their tree just
# below the tap. Delay in front of either moves that group alone.
proc trunk_group {iterm} {
    set net [$iterm getNet]
    set below ""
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
            return [expr {$below eq "" ? "" : [list $below A]}]
        }
        set below $driver
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc trunk_group_means {} {
    set times [dict create]
    set heads [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set head [trunk_group [$inst findITerm CLK]]
        if {$head eq ""} continue
        set name [[lindex $head 0] getName]
        dict set heads $name $head
        dict lappend times $name [dict get $corners slow]
    }
    set means [dict create]
    dict for {name values} $times {
        dict set means $name [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [dict get $heads $name]]
    }
    return $means
}

# Delay cells in front of each group whose registers are early against the
# latest group, a cell a group a round.
proc clock_trunk_balance {} {
    set tolerance 0.08e-9
    set added 0
    for {set round 0} {$round < 12} {incr round} {
        estimate_parasitics -placement
        set means [trunk_group_means]
        set target [tcl::mathfunc::max {*}[lmap item [dict values $means] {lindex $item 0}]]
        set inserted 0
        dict for {name item} $means {
            lassign $item mean head
            lassign $head inst pin
            set gap [expr {$target - $mean}]
            if {$gap <= $tolerance} continue
            set master [expr {$gap > 0.45e-9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
            set iterm [$inst findITerm $pin]
            lassign [$inst getLocation] x y
            set cell [trunk_cell $master clk_trunk_delay$added $x $y]
            set net [trunk_net clk_trunk_delay${added}_net]
            [$cell findITerm A] connect [$iterm getNet]
            [$cell findITerm X] connect $net
            $iterm disconnect
            $iterm connect $net
            incr added
            incr inserted
        }
        if {!$inserted} break
        global_connect
        detailed_placement
    }
    estimate_parasitics -placement
    set lines {}
    dict for {name item} [trunk_group_means] {
        lappend lines [format "%s %.3f" $name [expr {1e9 * [lindex $item 0]}]]
    }
    utl::report "Clock trunk: $added delay cells; group means at slow (ns): [join $lines {, }]"
}
