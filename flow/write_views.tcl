# hand-off views of a final database, one step a session (make handoff)

set design pelotas_dse
set odb_file $::env(VIEWS_ODB)
set out $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set sdc_file [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "constraints/pelotas_dse.sdc"}]

# corners: name, SRAM view, capacitance scale
# The kit characterises its SRAMs fast at -55 C and has no -40 C view.
# Its extraction rules are nominal only, so the slow and fast parasitics take
# the capacitance times 1.12 and 0.88, as sign-off does.
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C 1.12}
    typ  {typ_1p20V_25C   typ_1p20V_25C   1}
    fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# parasitics
if {$step eq "parasitics"} {
    read_db $odb_file
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out/nominal.spef

    set handle [open $out/nominal.spef]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "write_views: no '*C_UNIT 1 PF' line in the extracted SPEF"
    }
    dict for {corner setting} $corners {
        lassign $setting name sram_name scale
        set handle [open $out/${design}_$name.spef w]
        puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $handle
    }
    file delete $out/nominal.spef
    exit
}

# timing views: a model or the SDC of one mode at one corner, the only corner
# loaded in the session
if {![regexp {^(func|shift)_(slow|typ|fast)(_sdc)?$} $step -> mode corner sdc]} {
    error "write_views: VIEWS_STEP must be parasitics, MODE_CORNER or MODE_CORNER_sdc (func_slow, shift_typ_sdc, ...), not $step"
}
set model [expr {$sdc eq ""}]
lassign [dict get $corners $corner] name sram_name scale
read_liberty $cell_libs/sg13g2_stdcell_$name.lib
foreach sram $srams {
    read_liberty $sram_libs/${sram}_$sram_name.lib
}
read_db $odb_file
read_spef $out/${design}_$name.spef

# constraints of the mode, as sign-off reads them
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set ::flow_sdc 0

# A model is made without the SDC's port drivers. It keeps one setup or hold
# margin for each input, so an sg13g2_buf_4 left in would be counted again
# behind the top's own driver. The SDC views keep them, and are written in
# sessions of their own because the drivers also move the clock arrivals from
# which the SDC picks its reference registers. Those arrivals differ by
# corner, and so does the register nearest their mean (at_mean_arrival), so
# there is an SDC view for each mode and corner, none without a corner.
if {$model} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
}
source $sdc_file

if {$model} {
    write_timing_model -library_name ${design}_${mode}_$name -cell_name $design $out/${design}_${mode}_$name.lib
    exit
}

# SDC of the mode at this corner; abstract and netlist once, with func at typical
write_sdc -no_timestamp -digits 6 $out/${design}_${mode}_$name.sdc
if {$mode eq "func" && $corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef

    # Filler cells are left out of the netlists. They join no signal net, and
    # the SPEF views don't name them.
    set fillers {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] eq "CORE_SPACER"} {
                lappend fillers [$master getName]
            }
        }
    }
    write_verilog -remove_cells $fillers $out/$design.v
    write_verilog -include_pwr_gnd -remove_cells $fillers $out/${design}_pg.v
}
