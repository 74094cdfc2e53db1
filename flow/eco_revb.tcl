# revision-B functional ECO on the routed base database

# Runs in the flow variant "revb", on 6_0_base.odb and .sdc (copies of the base
# routed database) and on the revision-B netlist 1_2_yosys.v of the same
# folder. scripts/eco_patch.py finds the patch, and this script splits the
# nets that the patch takes over the fanout limit, places and routes it, and
# writes 6_1_fill.odb for the stock final report and GDS steps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set work $::env(OBJECTS_DIR)/eco_revb
file mkdir $work

# pins and cell positions of every net, to find the nets that the patch touches
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Cells of the base keep their places: they are locked around every step
# that legalizes, and placed again after it.
proc lock_base_cells {block placed_before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![dict exists $placed_before $name]} continue
        if {[dict get $placed_before $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock {cells} {
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
}

remove_fillers

# base netlist and cell locations for the patch
write_verilog $work/base.v
set handle [open $work/locations.txt w]
foreach inst [$block getInsts] {
    puts $handle "[string map {\\[ [ \\] ]} [$inst getName]] [join [$inst getLocation]]"
}
close $handle

set patch_log [open $work/eco_patch.out w]
set status [catch {
    exec python3 $::env(PELOTAS_FLOW_DIR)/../scripts/eco_patch.py \
        --base $work/base.v --revised $::env(RESULTS_DIR)/1_2_yosys.v \
        --locations $work/locations.txt --patch $work/patch.tcl --work $work >@ $patch_log 2>@ $patch_log
} message]
close $patch_log
set handle [open $work/eco_patch.out]
puts [read $handle]
close $handle
if {$status} {
    error "eco_patch.py failed: $message"
}
source $work/patch.tcl

# Guides of the base routing are in the database, so the incremental global
# route starts from them and reroutes only the nets that change below.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set before [net_signatures $block]
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [[$inst getMaster] getName]
}

# Instance names in the database keep the netlist's bracket escapes.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\[ [ \\] ]} [$inst getName]] $inst
}

proc find_net {block instances reference} {
    lassign $reference kind name pin
    switch $kind {
        new { return [$block findNet $name] }
        port { return [[$block findBTerm $name] getNet] }
        pin { return [[[dict get $instances $name] findITerm $pin] getNet] }
    }
}

# new cells and nets
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    dict set instances $name $inst
    lappend new_cells $inst
}
foreach connection $eco_connections {
    set reference [lindex $connection end]
    if {[lindex $reference 0] eq "new" && [$block findNet [lindex $reference 1]] eq "NULL"} {
        odb::dbNet_create $block [lindex $reference 1]
    }
}

# Every net is looked up before any pin moves, since a reference names a
# driver and the net behind it.
set resolved {}
foreach connection $eco_connections {
    lappend resolved [find_net $block $instances [lindex $connection end]]
}
foreach connection $eco_connections net $resolved {
    if {[lindex $connection 0] eq "port"} {
        set bterm [$block findBTerm [lindex $connection 1]]
        $bterm disconnect
        $bterm connect $net
    } else {
        set iterm [[dict get $instances [lindex $connection 0]] findITerm [lindex $connection 1]]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

# removed cells, and the nets left without pins
set emptied {}
foreach name $eco_removed {
    set inst [dict get $instances $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend emptied [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}
set dropped 0
foreach net [lsort -unique $emptied] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dropped
    }
}
utl::report "ECO: [llength $eco_cells] cells added, [llength $eco_removed] removed, $dropped nets dropped"

# New cells start where the gate stood whose loads they take over, and the
# legalizer finds them the nearest free sites.
foreach place $eco_places {
    lassign $place name x y
    set inst [dict get $instances $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "ECO: no place for [$inst getName]"
    }
}

# The patch reuses base nets as the new cells' inputs, whatever their loads,
# and on the first 1.3 layout (r69) three of them went over the Liberty's
# default_max_fanout of 8: fanout9279/X with 10 loads, input7532/X and
# input7533/X with 9. Each net that the patch connects and that now has
# n > 8 loads gives n - 7 of them to a new sg13g2_buf_4 on the net: the new
# cells' pins first, then the base pins nearest to those. The net keeps 7
# loads and the buffer. Antenna diodes are no loads, as sign-off counts them.
# A clock net, a net driven by a port, or more than 15 loads stops the ECO.
set max_fanout 8
set fanout_buffer sg13g2_buf_4
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lappend loads $iterm
    }
    return $loads
}
proc centre {iterms default} {
    if {[llength $iterms] == 0} {
        return $default
    }
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
set patched_nets {}
foreach net $resolved {
    if {$net ne "NULL" && ![$net isSpecial]} {
        lappend patched_nets $net
    }
}
set split 0
set moved 0
foreach net [lsort -unique $patched_nets] {
    set loads [signal_loads $net]
    set outputs 0
    set driver_port 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr outputs
        } else {
            set driver_port 1
        }
    }
    set count [expr {[llength $loads] + $outputs}]
    if {$count <= $max_fanout} continue
    if {$driver_port || $count > 2 * $max_fanout - 1 || [$net getSigType] eq "CLOCK"} {
        error "ECO: net [$net getName] has $count loads, over the limit of $max_fanout, and is not split here"
    }
    set driver_location {0 0}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_location [[$iterm getInst] getLocation]
        }
    }
    set take [expr {$count - $max_fanout + 1}]
    set new_loads {}
    set base_loads {}
    foreach iterm $loads {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            error "ECO: net [$net getName] has $count loads, a clock pin among them"
        }
        if {[dict exists $new_names [[$iterm getInst] getName]]} {
            lappend new_loads $iterm
        } else {
            lappend base_loads $iterm
        }
    }
    set chosen [lrange $new_loads 0 [expr {$take - 1}]]
    if {[llength $chosen] < $take} {
        # base pins nearest to the centre of the new ones
        lassign [centre $chosen $driver_location] cx cy
        set ranked {}
        foreach iterm $base_loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend ranked [list [expr {abs($x - $cx) + abs($y - $cy)}] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
        }
        foreach entry [lsort -integer -index 0 [lsort -index 1 $ranked]] {
            if {[llength $chosen] >= $take} break
            lappend chosen [lindex $entry 2]
        }
    }
    set name revb_eco_fanout_$split
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $fanout_buffer] $name]
    set out_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    lassign [centre $chosen $driver_location] cx cy
    foreach iterm $chosen {
        $iterm disconnect
        $iterm connect $out_net
    }
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    utl::report "ECO: [$net getName] had $count loads; $name takes $take of them"
    incr split
    incr moved $take
}
utl::report "ECO: $split nets over the fanout limit of $max_fanout split, $moved loads moved"
global_connect

# only new cells move
set locked [lock_base_cells $block $placed_before]
detailed_placement
unlock $locked

# an SRAM input or a gate that an SRAM drives on a patched net gets its
# antenna diode in reach as in the base, once the new cells are legal
# (flow/macro_diodes_eco.tcl)
source $::env(PELOTAS_FLOW_DIR)/macro_diodes_eco.tcl
set diodes_missing [pelotas_eco_diodes $::env(REPORTS_DIR)/macro_diodes_revb.rpt]
check_placement -verbose
if {$diodes_missing} {
    utl::warn FLW 963 "ECO: SRAM pins or gates left without a diffusion in reach ($::env(REPORTS_DIR)/macro_diodes_revb.rpt)"
}

# rip up every net whose pins changed or moved
set ripped 0
set after [net_signatures $block]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr ripped
}
utl::report "ECO: $ripped nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_revb_congestion.rpt
source $::env(PELOTAS_FLOW_DIR)/route_guides.tcl
pelotas_report_stray_pins "revision B"

write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_revb_route_drc.rpt \
    -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args

# antenna repair and routing again, up to three rounds
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    set locked [lock_base_cells $block $placed_before]
    repair_antennas
    unlock $locked
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_revb_antennas.log
if {![design_is_routed]} {
    error "ECO: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
