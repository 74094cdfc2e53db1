# Pelotas-DSE timing constraints, modes func and shift

source /opt/signoff/sdc.tcl

# mode and session
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "pelotas_dse.sdc: mode must be func or shift, not $mode"
}
if {![info exists ::flow_sdc]} {
    set ::flow_sdc [expr {[info exists ::env(PELOTAS_FLOW_SDC)] && $::env(PELOTAS_FLOW_SDC)}]
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clocks
if {$mode eq "func"} {
    set clk_period 8.333
    set hclk_period 16.666
} else {
    set clk_period 40.0
    set hclk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The flow's hold repair keeps a margin at the SRAM inputs for what routing
# and extraction take from its estimates (release 1.0's SRAM inputs met hold
# on the estimates and missed it at sign-off, run r39). Sign-off and the
# hand-off views read only the uncertainty above.
if {$::flow_sdc && $::clock_tree_built} {
    source [file join $::env(PELOTAS_FLOW_DIR) macro_clock_pins.tcl]
    set_clock_uncertainty -hold [expr {0.05 + $::env(PELOTAS_MACRO_HOLD_MARGIN)}] [macro_clock_pins]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {!$::flow_sdc} {
    # The tester holds scan_en and test_mode low in functional operation and
    # high during scan shift. The implementation flow leaves both free, so that
    # shift paths get hold repair at the functional clock rates.
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]
} else {
    # test_mode is static in every timed mode, so in the flow, where it is
    # left free, its own transitions need no timing. Without this the reset
    # bypass would be timed from a port at 40% of the period.
    set_false_path -from [get_ports test_mode]

    # scan_en is also held constant in both signed-off modes, so its own
    # paths to the 6,700 scan enables are never timed at sign-off. Left in,
    # they took the post-tree repair's whole effort (-2.6 ns at SCE pins).
    # The shift paths from Q to SCD stay timed.
    set_false_path -from [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets, from the mean clock arrival at the registers
if {$mode eq "func"} {
    set stream_budget 3.7
    set record_budget 3.3
    set ahb_budget 8.3
    set clk_test_budget [expr {0.4 * $clk_period}]
    set hclk_test_budget [expr {0.4 * $hclk_period}]
} else {
    set stream_budget [expr {0.4 * $clk_period}]
    set record_budget [expr {0.4 * $clk_period}]
    set ahb_budget [expr {0.4 * $hclk_period}]
    set clk_test_budget [expr {0.4 * $clk_period}]
    set hclk_test_budget [expr {0.4 * $hclk_period}]
}
set clk_edge [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# pixel streams in
set stream_inputs [get_ports {s_def_tdata[*] s_def_tvalid s_def_tuser s_def_tlast
                              s_ref_tdata[*] s_ref_tvalid s_ref_tuser s_ref_tlast}]
set stream_outputs [get_ports {s_def_tready s_ref_tready}]
set_input_delay {*}$clk_edge -min 0.0 $stream_inputs
set_input_delay {*}$clk_edge -max $stream_budget $stream_inputs
set_output_delay {*}$clk_edge -min 0.0 $stream_outputs
set_output_delay {*}$clk_edge -max $stream_budget $stream_outputs

# record stream out
set record_inputs [get_ports m_rec_tready]
set record_outputs [get_ports {m_rec_tdata[*] m_rec_tvalid m_rec_tlast}]
set_input_delay {*}$clk_edge -min 0.0 $record_inputs
set_input_delay {*}$clk_edge -max $record_budget $record_inputs
set_output_delay {*}$clk_edge -min 0.0 $record_outputs
set_output_delay {*}$clk_edge -max $record_budget $record_outputs

# AHB-Lite slave, with hresetn timed as recovery and removal
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set_input_delay {*}$hclk_edge -min 0.0 $ahb_inputs
set_input_delay {*}$hclk_edge -max $ahb_budget $ahb_inputs
set_output_delay {*}$hclk_edge -min 0.0 $ahb_outputs
set_output_delay {*}$hclk_edge -max $ahb_budget $ahb_outputs

# scan ports, chains 0 to 7 on clk and chain 8 on hclk
set clk_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                 scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_edge -min 0.0 $clk_test_inputs
set_input_delay {*}$clk_edge -max $clk_test_budget $clk_test_inputs
set_output_delay {*}$clk_edge -min 0.0 $clk_test_outputs
set_output_delay {*}$clk_edge -max $clk_test_budget $clk_test_outputs
set_input_delay {*}$hclk_edge -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$hclk_edge -max $hclk_test_budget [get_ports {scan_in[8]}]
set_output_delay {*}$hclk_edge -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$hclk_edge -max $hclk_test_budget [get_ports {scan_out[8]}]

# pixel reset
# rst_n is asserted asynchronously and released through the two-flop
# synchronizer, so it has no input delay. One clk period bounds its wire.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# clk and hclk are asynchronous. Every crossing leaves a register that holds
# its value and enters a two-flop synchronizer or a four-phase handshake, so
# only the spread between its bits matters. One functional clk period bounds it.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same bound on the crossings from hclk back into clk.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# A hold check between asynchronous clocks has no meaning, because the
# synchronizer or handshake absorbs any early arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# As above, for hclk into clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
