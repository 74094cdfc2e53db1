# timing ECO on the routed database

# Runs in the flow variant "eco", on a copy of the base variant's 6_final
# database, and writes 6_1_fill.odb there, so that the stock final report and
# GDS steps finish it. It is meant for the last few dozen endpoints that the
# route stage's repair leaves, on extracted parasitics. By default only the
# changed nets are routed again, with the whole block as the fallback (see
# the route below).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
set ::flow_sdc 1
source $::env(PELOTAS_SDC)
set_thread_count $::env(NUM_CORES)

# Parasitics come from sign-off's own extraction of the routed database, one
# SPEF a corner (signoff run --only parasitics, make eco-parasitics): the
# slow corner's is the nominal extraction with capacitance times 1.12, the
# fast one's times 0.88. r23's final report read the flow's nominal SPEF at
# -1.05 ns where sign-off read -1.75 ns. Extracting in this session would
# drop the router's patches from the wires, which the detailed router then
# refuses as non-orthogonal (DRT-1010).
proc read_extracted {} {
    set names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
    foreach corner $::env(CORNERS) {
        set spef $::env(ECO_SPEF_DIR)/[dict get $names $corner].spef
        if {![file readable $spef]} { error "ECO: no sign-off SPEF $spef" }
        read_spef -corner $corner $spef
    }
}

# The pins and cell positions of every net, to find the nets that the
# repair touched
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc report_eco {stage} {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_${stage}_electrical.rpt
    report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/eco_${stage}_max.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/eco_${stage}_min.rpt
    report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end \
        > $::env(REPORTS_DIR)/eco_${stage}_max_ends.rpt
    report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -format end \
        > $::env(REPORTS_DIR)/eco_${stage}_min_ends.rpt
}

remove_fillers

# Repair builds buffer trees from global routes and stops on a net whose
# route misses a pin (RSZ-0074, flow/route_guides.tcl). On r80's routed
# base 45 nets had a pin outside their guides, which pin access and a full
# global route did not mend there, and slew repair stopped on 12 more whose
# routes, read back from their guides, miss a pin (r87). Such nets are kept
# out of repair and keep their wires: the first kind from the start, the
# second when a repair stops on one, after which that repair runs again.
source $::env(PELOTAS_FLOW_DIR)/route_guides.tcl
set ::eco_untouched {}

proc eco_keep_out {name reason} {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        utl::error FLW 967 "ECO: no net $name in the timing graph"
    }
    set_dont_touch $net
    lappend ::eco_untouched $net
    utl::report "ECO: $name kept out of repair ($reason)"
}

proc eco_repair {label command} {
    for {set attempt 1} {$attempt <= 40} {incr attempt} {
        utl::teeStringBegin
        set status [catch {uplevel #0 $command} message]
        set output [utl::teeStringEnd]
        if {!$status} return
        if {![regexp {RSZ-0074\][^\n]*net '([^']+)'} $output -> name]} {
            error "ECO: $label stopped: $message"
        }
        utl::warn FLW 966 "ECO: $label stopped on net $name (RSZ-0074), again without it"
        eco_keep_out $name "its global route misses a pin"
    }
    utl::error FLW 968 "ECO: $label stopped on RSZ-0074 40 times"
}


# Global routing is opened before any edit, so that the end of the
# incremental mode routes only the nets that change, on the guides of the
# rest. A full global route on the routed database (r12) gave the touched
# nets guides that ignored the kept wires.
global_route -start_incremental

# Repair takes its routes and the parasitics of the nets it changes from
# global routing, and sign-off's extraction then replaces the estimate on
# every net. Without the estimate the repair could not rebuffer (RSZ-0074,
# RSZ-0075) and timed each changed net without wire (EST-0027), so r80's
# ECO swapped pins on its worst path for a gain that routing took back, and
# that path read 0.08 ns worse at sign-off (run r87).
estimate_parasitics -global_routing
read_extracted
puts "ECO start"
report_eco before

set before [net_signatures]
set placed_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set placed_before [$inst getName] [[$inst getMaster] getName]
}

# The platform sets MATCH_CELL_FOOTPRINT = 1, which this session inherits and
# the route stage's repair does not: with it the ECO of r24 resized 127 cells
# and inserted no setup buffer, and left -0.253 ns. Every signal net is
# routed again below, so buffers and any size are allowed here.
unset -nocomplain ::env(MATCH_CELL_FOOTPRINT)

# A macro input over its slew limit where the wire alone makes the slew,
# which repair_design leaves (r67: A_ADDR[3] of CP_REF, 0.70 ns against
# 0.595 ns, from an o21ai_1 370 um away), gets a buffer beside the pin. This
# runs ahead of repair, while every net is timed on sign-off's extraction.
# After slew repair, which times the nets it touched on global-route
# estimates, the report listed none (r88: three SRAM inputs stayed over
# their limit at sign-off). An empty report while the design has slew
# violations stops the ECO.
set report $::env(REPORTS_DIR)/eco_macro_slew.rpt
report_check_types -max_slew -violators > $report

# insert_buffer legalises its buffer on the detailed placer's grid, which
# check_placement builds. Ahead of any repair it was not built, and
# insert_buffer stopped on a floating-point exception in
# dpl::Opendp::pointOffMacro (r88).
check_placement
set handle [open $report]
set lines [split [read $handle] "\n"]
close $handle
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set count 0
set violations 0
foreach line $lines {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    incr violations
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set box [[$inst findITerm $pin_name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set y [expr {[$box yMin] / double($microns) - 2.0}]
    set pin [get_pins $inst_name/$pin_name]
    if {[llength $pin] != 1} { error "ECO: no pin $inst_name/$pin_name" }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list $x $y] -buffer_name eco_macro_slew_$count -net_name eco_macro_slew_net_$count
    utl::report "ECO: buffer eco_macro_slew_$count beside $inst_name/$pin_name"
    incr count
}
if {!$violations && [sta::max_slew_violation_count]} {
    utl::error FLW 969 "ECO: $report lists no slew violation of [sta::max_slew_violation_count]"
}

set stray_names {}
foreach iterm [pelotas_stray_pins] {
    lappend stray_names [[$iterm getNet] getName]
}
foreach name [lsort -unique $stray_names] {
    eco_keep_out $name "a pin outside its guides"
}

# slew and capacitance first, then setup, then hold
eco_repair "slew and capacitance repair" repair_design_helper

# A new buffer gets at least the drive of a buf_4. On the first 1.3 layout
# repair_design split three nets with buf_1 fanout buffers that then drove
# up to 357 fF of routed wire, with 1.9 ns of slew and -0.94 ns of setup at
# sign-off (r67).
set stronger [[ord::get_db] findMaster sg13g2_buf_4]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $placed_before [$inst getName]]} continue
    if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
        $inst swapMaster $stronger
        incr count
    }
}
utl::report "ECO: $count new buffers made buf_4"

# The nets that repair changes are timed on global-route estimates until
# they are routed, which read 0.23 ns early on r80's longest port path, so
# setup keeps a wider margin here than in the flow, and both margins hold
# room for the fill that comes after this ECO, which
# sign-off's extraction does not read. On 1.1's layout, fill taken as grounded
# metal cost 0.195 ns of setup at slow, moved the mean clk arrival 0.019 ns
# later at fast and gave hold a little more slack (run r57), so setup keeps
# 0.2 + 0.2 ns and hold the flow's 0.05 plus 0.02 ns.
set ::env(SETUP_SLACK_MARGIN) 0.4
set ::env(HOLD_SLACK_MARGIN) 0.07
eco_repair "setup repair" {repair_timing_helper -setup}
eco_repair "hold repair" {repair_timing_helper -hold}
foreach net $::eco_untouched {
    unset_dont_touch $net
}

# Only new and resized cells move. Legalizing everything moved cells by up
# to 284 um in the first ECO and sent 9,531 nets back to the router.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Hold buffers and the macro-pin buffers above take SRAM pins onto new nets:
# each SRAM input and each gate that an SRAM drives gets a diode in reach
# again (flow/macro_diodes_eco.tcl), once the new cells are legal. Before
# legalisation a new buffer can stand inside a macro's halo, in reach of the
# pin, and end beyond it (r80: four inputs of u_pl).
source $::env(PELOTAS_FLOW_DIR)/macro_diodes_eco.tcl
set diodes_missing [pelotas_eco_diodes $::env(REPORTS_DIR)/macro_diodes_eco.rpt]
check_placement -verbose
if {$diodes_missing} {
    utl::warn FLW 962 "ECO: SRAM pins or gates left without a diffusion in reach ($::env(REPORTS_DIR)/macro_diodes_eco.rpt)"
}

# the nets whose pins changed or moved
set changed_nets {}
set after [net_signatures]
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    lappend changed_nets $net
}
utl::report "ECO: [llength $changed_nets] nets with changed or moved pins"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Cells sized here can leave pins outside their nets' guides. Detailed
# routing reaches such a pin off its guides, as it did on r80's 45 nets
# with no violation left.
pelotas_report_stray_pins ECO

proc destroy_wires {nets} {
    set ripped 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr ripped
        }
    }
    return $ripped
}

proc full_route {} {
    # Every signal and clock wire is destroyed and detailed routing starts
    # again from the guides, which global routing kept for the unchanged nets
    # and made for the changed ones.
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} { lappend nets $net }
    }
    utl::report "ECO: wires of [destroy_wires $nets] nets destroyed, all to route again"
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
        -or_seed $::env(OR_SEED) -drc_report_iter_step 5 -verbose 1
}

# ECO_ROUTE selects the detailed route. "incremental" (the default) destroys
# only the changed nets' wires and routes them among the kept ones, for at
# most ECO_INCREMENTAL_ITERATIONS (default 20) iterations of the router; if
# that stops with an error (DRT-1231, a pin without access) or leaves
# violations, the script says so and falls back to the full route. On 1.1's
# layout it ended clean in 450 s and passed sign-off's timing (run r55).
# "full" routes the whole block again from its guides, as releases 1.0 and
# 1.1 did, since r24's incremental route on 1.0's r23 layout ended its first
# iteration at 29,393 violations.
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
if {$eco_route ni {full incremental}} {
    utl::error FLW 951 "ECO_ROUTE must be full or incremental, not $eco_route"
}
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
if {$eco_route eq "incremental"} {
    set iterations [expr {[info exists ::env(ECO_INCREMENTAL_ITERATIONS)] ? $::env(ECO_INCREMENTAL_ITERATIONS) : 20}]
    utl::report "ECO: incremental route, wires of [destroy_wires $changed_nets] changed nets destroyed"
    set start [clock seconds]
    if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_incremental.rpt \
                    -or_seed $::env(OR_SEED) -drc_report_iter_step 5 -verbose 1 \
                    -droute_end_iter $iterations} message]} {
        utl::warn FLW 952 "ECO: incremental route stopped with an error after [expr {[clock seconds] - $start}] s: $message"
        set left -1
    } else {
        set left [detailed_route_num_drvs]
        utl::report "ECO: incremental route ended with $left violations after [expr {[clock seconds] - $start}] s"
    }
    if {$left != 0} {
        utl::warn FLW 953 "ECO: incremental route not clean, the whole block is routed again"
        full_route
    }
} else {
    full_route
}

# Rerouted long nets can break the antenna rule again: repair and route once
# more, as the route stage does.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_antenna.rpt \
        -or_seed $::env(OR_SEED) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
