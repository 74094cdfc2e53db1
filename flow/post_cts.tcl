# timing repair after the clock tree

# The port budgets count from the mean clock arrival, which exists only now,
# so the SDC is read again before repair. ORFS has unset SDC_FILE by this
# stage, hence the project's own PELOTAS_SDC.
set ::clock_tree_built 1
set ::flow_sdc 1
source $::env(PELOTAS_SDC)
clock_trunk_balance
source $::env(PELOTAS_FLOW_DIR)/sram_clock_branch.tcl

source $::env(PELOTAS_FLOW_DIR)/rebuffer_chains.tcl

# registers left on branch nets
# The tree builder hangs a few registers on the nets between its branch
# buffers, which can run for hundreds of microns (r10: 44 registers, one at
# 404 ps of clock slew on a 550 um branch wire). Each moves to the nearest
# leaf with a free fanout slot. With leaves built full (clusters of 8, the
# Liberty fanout limit), r23 found the nearest free leaf 650 um from one
# register (u_closing.cl_x[8], 153.87 ps at typ, limit 150 ps). Leaves are
# now built with clusters of 7 (flow/config.mk), so every leaf has a slot,
# and the longest move is reported. A register whose nearest free leaf is
# over 200 um away stays where the builder put it, to bound the wire that a
# move hangs on a sg13g2_buf_4 leaf (r51's 25 moves were 158 um at most).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set move_limit [expr {200 * $dbu}]
set leaf_nets {}
set branch_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
    set branch 0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
        set name [[$iterm getInst] getName]
        if {[string match clkbuf_* $name] || [string match delaybuf_* $name]} {
            set branch 1
        } elseif {![string match clkload* $name] && [[$iterm getMTerm] getName] eq "CLK"
                  && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend sinks $iterm
        }
    }
    if {$branch} {
        lappend branch_sinks {*}$sinks
    } elseif {[string match clknet_leaf_* [$net getName]]} {
        lappend leaf_nets $net
    }
}
set moved 0
set longest_move 0
set longest_name none
foreach iterm $branch_sinks {
    if {[string match *_icg [[$iterm getInst] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    set best {}
    set best_distance {}
    set domain [regsub {^clknet_.*_([a-z]*clk[a-z_]*)$} [[$iterm getNet] getName] {\1}]
    foreach net $leaf_nets {
        if {![string match *_$domain [$net getName]] || [llength [$net getITerms]] > 8} continue
        foreach driver [$net getITerms] {
            if {[[$driver getMTerm] getIoType] ne "OUTPUT"} continue
            lassign [[$driver getInst] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} continue
    if {$best_distance > $move_limit} {
        utl::warn FLW 901 "[[$iterm getInst] getName] stays on its branch net, its nearest free leaf is [format %.1f [expr {double($best_distance) / $dbu}]] um away"
        continue
    }
    if {$best_distance > $longest_move} {
        set longest_move $best_distance
        set longest_name [[$iterm getInst] getName]
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
}
utl::report "Registers moved from branch nets to leaves: $moved of [llength $branch_sinks]"
utl::report "Longest move to a leaf driver: [format %.1f [expr {double($longest_move) / $dbu}]] um ($longest_name)"
estimate_parasitics -placement

# A second pass after removing rebuffer chains leaves setup buffering out,
# since that is what strings the chains.
repair_timing_helper
if {[remove_chains]} {
    estimate_parasitics -placement
    repair_timing_helper -sequence "unbuffer,sizeup,swap,clone,split"
}
detailed_placement

# Legalizing the hold buffers moved cells by up to 275 um in r09, taking
# setup from +0.05 to -0.50 ns. Setup-only passes on the legal placement
# win most of that back without touching hold.
foreach sequence {"" "unbuffer,sizeup,swap,clone,split" "unbuffer,sizeup,swap,clone,split"} {
    estimate_parasitics -placement
    if {[worst_slack -max] >= 0} break
    if {$sequence eq ""} {
        repair_timing_helper -setup
    } else {
        repair_timing_helper -setup -sequence $sequence
    }
    detailed_placement
}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# clock arrivals for the run record
clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt
