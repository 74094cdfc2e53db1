# reset distribution tree for rst_n_sync

# The synchronized reset reaches about 1,500 registers across the die in one
# cycle. Left to the fanout repair, it became a buffer chain that crossed the
# die several times (r10: one sg13g2_buf_2 driving five buffers up to 1.6 mm
# apart, recovery -0.36 ns). The tree is built here instead, after global
# placement: sinks are split by recursive bisection into groups of at most
# eight, one buffer at the centre of each group, and the same again on the
# buffers up to a root beside the reset multiplexer.
set block [ord::get_db_block]
set reset_net [$block findNet rst_n_sync]

# Where synthesis buffered the test-mode multiplexer's output, floorplan's
# buffer removal keeps the multiplexer's own net and the name is gone. The
# net is then found from the synchronizer's last flop through that
# multiplexer.
if {$reset_net eq "NULL"} {
    set last_stage [$block findInst {u_cdc.u_reset_sync.u_sync.stage2$_DFF_PN0_}]
    if {$last_stage ne "NULL"} {
        foreach iterm [[[$last_stage findITerm Q] getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_mux2_* [$master getName]] && [[$iterm getMTerm] getName] eq "A0"} {
                set reset_net [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
}
if {$reset_net eq "NULL"} {
    utl::error FLW 951 "Reset tree: net rst_n_sync not found."
}
utl::info FLW 953 "Reset tree: net [$reset_net getName], [llength [$reset_net getITerms]] pins."
set group_size 8

proc tree_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# split {x y iterm} items into groups of at most size, along the longer side
proc bisect {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [bisect [lrange $sorted 0 [expr {$first - 1}]] $size] \
                   [bisect [lrange $sorted $first end] $size]]
}

set driver {}
set items {}
foreach iterm [$reset_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $x $y $iterm]
}
if {$driver eq ""} {
    utl::error FLW 952 "Reset tree: rst_n_sync has no driver."
}

set level 0
set total 0
while {[llength $items] > $group_size} {
    incr level
    set master [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 3) - 1}]]
    set next {}
    set index 0
    foreach group [bisect $items $group_size] {
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        set name reset_tree_${level}_$index
        set buffer [tree_cell $master $name $x $y]
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $net
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $reset_net
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
        incr total
    }
    set items $next
}

# root buffer beside the multiplexer, so that its weak output sees one short wire
lassign [[$driver getInst] getLocation] x y
set root [tree_cell sg13g2_buf_16 reset_tree_root $x $y]
set root_net [odb::dbNet_create $block reset_tree_root_net]
[$root findITerm X] connect $root_net
foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm A] connect $reset_net
incr total
global_connect
utl::report "Reset tree: $total buffers in [expr {$level + 1}] levels"
