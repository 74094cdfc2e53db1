# timing ECO on the routed database

# Runs in the flow variant "eco", on a copy of the base variant's 6_final
# database, and writes 6_1_fill.odb there, so that the stock final report and
# GDS steps finish it. Repair works on extracted parasitics, since the
# route stage repaired nothing and global-route estimates read pessimistic.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
set ::flow_sdc 1
source $::env(PELOTAS_SDC)
set_thread_count $::env(NUM_CORES)

# Parasitics come from the final report's extraction of the routed database.
# Extracting in this session would drop the router's patches from the wires,
# which the detailed router then refuses as non-orthogonal (DRT-1010).
proc read_extracted {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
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

read_extracted
puts "ECO start"
report_eco before

set before [net_signatures]
set placed_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set placed_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

# SRAM clock advance on extracted parasitics
# The branch was trimmed on placement estimates, where the register tree
# read shorter than routed. Every macro clock that now runs more than
# advance_tolerance ahead of its 1.0 ns target gets delay cells in front of
# its leaf buffer (dlygate4sd3 about 0.6 ns, dlygate4sd1 about 0.25 ns at
# slow), which gives the write paths their time back.
source $::env(PELOTAS_FLOW_DIR)/clock_report.tcl
set advance_target 1.0e-9
set advance_tolerance 0.15e-9
set register_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend register_times [dict get $corners slow]
}
set target [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times] - $advance_target}]
set delay_count 0
foreach leaf [[ord::get_db_block] getInsts] {
    if {![string match sram_clk_leaf_* [$leaf getName]]} continue
    set leaf_in [$leaf findITerm A]
    set latest {}
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {![[$iterm getInst] isBlock]} continue
        set vertex [lindex [[sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] vertices] 0]
        lappend latest [dict get [::clock_arrival::at_vertex $vertex rise 1] clk slow]
    }
    set gap [expr {$target - [tcl::mathfunc::max {*}$latest]}]
    while {$gap > $advance_tolerance} {
        set master [expr {$gap > 0.45e-9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
        set gap [expr {$gap - ($master eq "sg13g2_dlygate4sd3_1" ? 0.6e-9 : 0.25e-9)}]
        set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] sram_clk_eco_delay$delay_count]
        set net [odb::dbNet_create [ord::get_db_block] sram_clk_eco_delay${delay_count}_net]
        $net setSigType CLOCK
        $cell setLocation {*}[$leaf getLocation]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect [$leaf_in getNet]
        [$cell findITerm X] connect $net
        $leaf_in disconnect
        $leaf_in connect $net
        incr delay_count
    }
}
utl::report "ECO: $delay_count delay cells on the SRAM clock branch"
global_connect

# The route stage repaired nothing, so slew and capacitance on long routed
# nets come first, then setup, then hold.
repair_design_helper

# One register clock pin (u_cp_ref.a_rdata[23]) read 404 ps of slew at typ in
# the first sign-off run; its leaf net was not examined further.
repair_clock_nets

# Sign-off reads the slow corner with 1.12 times the extracted capacitance
# and the fast one with 0.88, which this extraction does not, so setup and
# hold keep a wider margin here than in the flow.
set ::env(SETUP_SLACK_MARGIN) 0.2
set ::env(HOLD_SLACK_MARGIN) 0.08
repair_timing_helper -setup
repair_timing_helper -hold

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
check_placement -verbose

# rip up every net whose pins changed or moved
set ripped 0
set after [net_signatures]
foreach net [[ord::get_db_block] getNets] {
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
# A fresh session has no global routes, and the incremental mode spent over
# 20 minutes on the first ECO's nets, so every net gets guides again. The
# detailed router keeps the wires of nets that are already routed.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -or_seed $::env(OR_SEED) -verbose 1

# Antennas are reported, not repaired. After repair_antennas the router
# refused the ECO's guides as congested (DRT-0352), since a global route from
# scratch counts the kept wires as well.
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
