# Sessions of scripts/fill_timing.sh: extraction with or without fill, and timing at one corner

set step $::env(FILL_STEP)
set odb_file $::env(FILL_ODB)
set spef_file $::env(FILL_SPEF)
set root [file normalize [file dirname [info script]]/..]

if {$step eq "extract"} {
    read_db $odb_file
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]

    # fill as a floating special net
    # Extraction reads special wires of supply nets and passes over dbFill
    # objects (flow/probe/fill_extraction.tcl), so each box becomes a special
    # wire of a net of type GROUND that connects to nothing. The fill then
    # counts as grounded metal, which overstates what floating fill adds.
    if {$::env(FILL_BOXES) ne ""} {
        set fill_net [odb::dbNet_create $block FILL_FLOATING]
        $fill_net setSpecial
        $fill_net setSigType GROUND
        set swire [odb::dbSWire_create $fill_net ROUTED]
        set layers [dict create]
        set added [dict create]
        set boxes [open $::env(FILL_BOXES)]
        while {[gets $boxes line] >= 0} {
            if {![regexp {^(\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> layer x0 y0 x1 y1]} {
                error "fill_timing: unparsed box line '$line'"
            }
            if {![dict exists $layers $layer]} {
                set tech_layer [$tech findLayer $layer]
                if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
                    error "fill_timing: $layer is no routing layer"
                }
                dict set layers $layer $tech_layer
            }
            set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
            lassign $box x0 y0 x1 y1
            if {$x0 >= $x1 || $y0 >= $y1 || $x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
                error "fill_timing: box '$line' is empty or outside the die"
            }
            odb::dbSBox_create $swire [dict get $layers $layer] $x0 $y0 $x1 $y1 FILLWIRE
            dict incr added $layer
        }
        close $boxes
        dict for {layer count} $added {
            utl::report "fill_timing: $count boxes on $layer"
        }
        if {![dict size $added]} {
            error "fill_timing: no boxes in $::env(FILL_BOXES)"
        }
    }

    # extraction as sign-off runs it
    set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
    dict for {layer ohms} $cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $spef_file
    exit 0
}

if {$step ne "time"} {
    error "fill_timing: FILL_STEP must be extract or time, not $step"
}

# libraries
set corner $::env(FILL_CORNER)
set library_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$library_corner.lib
foreach sram {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db $odb_file
read_spef $spef_file

# constraints of mode func, as sign-off reads them
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::flow_sdc 0
source $root/constraints/pelotas_dse.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port budgets ask for clock arrivals while the SDC is read, and the nets
# then keep reduced models that miss the set_load that follows. Reading the
# SPEF again drops them, as sign-off does.
read_spef $spef_file

# annotation
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "fill_timing: cannot read report_parasitic_annotation"
}

# worst slacks
# With no constrained path the timer answers 1e30, which would pass any limit.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {abs($setup_slack) > 1e6 || abs($hold_slack) > 1e6} {
    error "fill_timing: no constrained path, setup $setup_slack, hold $hold_slack"
}
set figures [open $::env(FILL_FIGURES) w]
puts $figures "unannotated_drivers $unannotated"
puts $figures "setup_slack [format %.4f $setup_slack]"
puts $figures "hold_slack [format %.4f $hold_slack]"

# clk sinks
# Slew at every register clock pin that clk reaches, SRAM A_CLK and B_CLK
# included. Latency is the mean of early and late arrival of the rising
# edge, over the flop clock pins alone: the SRAM clocks are advanced on
# purpose and would pull the mean.
set clk [get_clocks clk]
set worst_slew -1
set latencies {}
foreach pin [all_registers -clock_pins] {
    if {$clk ni [get_property $pin clocks]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend latencies [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
if {$worst_slew < 0 || ![llength $latencies]} {
    error "fill_timing: clk reaches no register clock pin"
}
puts $figures "clock_pin_slew [format %.4f $worst_slew] $worst_pin"
puts $figures "clk_latency_mean [format %.4f [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]] [llength $latencies]"
close $figures
