# Clock arrivals at the registers and at the SRAM clock pins, each corner
#
# Sourced by flow/post_cts.tcl after timing repair, and run on its own on a
# saved database (make clock-report). Latencies are the mean of the early and
# late arrival of the active edge, as the port budgets use them.

proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
                lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $pins
}

proc clock_report {{file ""}} {
    set out [expr {$file eq "" ? "stdout" : [open $file w]}]
    set regs [::clock_arrival::latencies [::clock_arrival::macros]]
    set reg_mean [dict create]
    dict for {clock pins} $regs {
        set times [dict create]
        dict for {pin corners} $pins {
            dict for {corner t} $corners { dict lappend times $corner $t }
        }
        dict for {corner values} $times {
            set n [llength $values]
            set mean [expr {[tcl::mathop::+ {*}$values] / $n}]
            dict set reg_mean $clock $corner $mean
            puts $out [format "registers %-5s %-5s %5d pins  min %6.3f  mean %6.3f  max %6.3f ns" \
                $clock $corner $n [expr {1e9 * [tcl::mathfunc::min {*}$values]}] [expr {1e9 * $mean}] \
                [expr {1e9 * [tcl::mathfunc::max {*}$values]}]]
        }
    }
    set advance [dict create]
    foreach name [sram_clock_pins] {
        set pin [sta::find_pin $name]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times clk]} {
            puts $out [format "sram %-40s no clk arrival" $name]
            continue
        }
        set line [format "sram %-40s" $name]
        dict for {corner t} [dict get $times clk] {
            set adv [expr {[dict get $reg_mean clk $corner] - $t}]
            dict lappend advance $corner $adv
            append line [format "  %s %6.3f (advance %6.3f)" $corner [expr {1e9 * $t}] [expr {1e9 * $adv}]]
        }
        puts $out $line
    }
    # port registers, by interface
    foreach {interface inputs outputs} {
        stream  {s_def_* s_ref_*} {s_def_tready s_ref_tready}
        record  {m_rec_tready} {m_rec_tdata* m_rec_tvalid m_rec_tlast}
        ahb     {hsel haddr* htrans* hwrite hsize* hwdata* hready} {hreadyout hresp hrdata* irq}
    } {
        set ends [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
                         [get_fanin -to [get_ports $outputs] -startpoints_only -flat]]
        set pins {}
        foreach pin $ends {
            if {[$pin is_top_level_port]} continue
            set inst [$pin instance]
            if {[sta::get_name [$inst cell]] in [::clock_arrival::macros]} continue
            lappend pins {*}[get_pins -of_objects $inst -filter "direction == input && is_clock"]
        }
        set times [dict create]
        foreach pin [lsort -unique [concat {*}$pins]] {
            set vertex [lindex [$pin vertices] 0]
            dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
                dict for {corner t} $corners { dict lappend times $clock,$corner $t }
            }
        }
        dict for {key values} $times {
            lassign [split $key ,] clock corner
            set mean [dict get $reg_mean $clock $corner]
            puts $out [format "ports %-6s %-5s %-5s %4d registers  from mean %6.3f to %6.3f ns  skew %6.3f ns" \
                $interface $clock $corner [llength $values] \
                [expr {1e9 * ([tcl::mathfunc::min {*}$values] - $mean)}] \
                [expr {1e9 * ([tcl::mathfunc::max {*}$values] - $mean)}] \
                [expr {1e9 * ([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]]
        }
    }

    dict for {corner values} $advance {
        puts $out [format "sram advance %-5s min %6.3f  max %6.3f ns over %d pins" $corner \
            [expr {1e9 * [tcl::mathfunc::min {*}$values]}] [expr {1e9 * [tcl::mathfunc::max {*}$values]}] \
            [llength $values]]
    }
    if {$file ne ""} { close $out }
    return $advance
}

if {[info exists ::env(CLOCK_REPORT_DB)]} {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design $::env(CLOCK_REPORT_DB) $::env(CLOCK_REPORT_SDC)
    set ::clock_tree_built 1
    set ::flow_sdc 1
    source $::env(PELOTAS_SDC)
    estimate_parasitics -placement
    clock_report $::env(REPORTS_DIR)/$::env(CLOCK_REPORT_NAME)
}
