# Clock structure and cost of a saved database (make clock-cost)

source /opt/signoff/sdc.tcl

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "clock_cost.tcl: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc optional_env {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set odb_file [need_env COST_ODB]
set out_file [need_env COST_OUT]
set spef_dir [optional_env COST_SPEF_DIR]
set activity_file [optional_env COST_ACTIVITY]
set estimate [optional_env COST_ESTIMATE]
set root [file normalize [file dirname [info script]]/..]

# libraries, three corners
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set srams {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
define_corners slow fast typ
foreach {corner full} $corner_names {
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$full.lib
    foreach sram $srams {
        read_liberty -corner $corner \
            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_[dict get $sram_corner $corner].lib
    }
}
read_db $odb_file

# constraints of mode func, with the tree built
set ::clock_tree_built 1
set ::flow_sdc 0
set ::SIGNOFF_MODE func
source $root/constraints/pelotas_dse.sdc

# parasitics
if {$spef_dir ne ""} {
    set parasitics "sign-off extraction in $spef_dir"
    foreach {corner full} $corner_names {
        set spef $spef_dir/$full.spef
        if {![file readable $spef]} {
            puts stderr "clock_cost.tcl: no SPEF $spef"
            exit 1
        }
        read_spef -corner $corner $spef
    }
} else {
    if {$estimate ni {placement global_routing}} {
        puts stderr "clock_cost.tcl: COST_ESTIMATE must be placement or global_routing without COST_SPEF_DIR"
        exit 1
    }
    set ::env(CORNERS) {slow fast typ}
    source $root/flow/set_rc.tcl
    estimate_parasitics -$estimate
    set parasitics "flow estimate (-$estimate, flow/set_rc.tcl)"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $out_file w]
puts $out "database     [file normalize $odb_file]"
puts $out "parasitics   $parasitics"
puts $out "mode         func; latencies are the mean of early and late arrival, as the port budgets use them"
puts $out ""

# sinks
set macro_masters [::clock_arrival::macros]
set registers [::clock_arrival::latencies $macro_masters]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
            lappend sram_pins $iterm
        }
    }
}

proc stats {values} {
    set count [llength $values]
    if {!$count} {
        return [list 0 0 0 0]
    }
    return [list $count [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / double($count)}] [tcl::mathfunc::max {*}$values]]
}

# register latency
puts $out "Register latency (ns)"
puts $out [format "  %-5s %-5s %6s %8s %8s %8s %8s" clock corner pins min mean max spread]
set mean_latency [dict create]
foreach clock {clk hclk} {
    foreach corner {slow fast typ} {
        set times {}
        dict for {pin corners} [dict get $registers $clock] {
            lappend times [expr {1e9 * [dict get $corners $corner]}]
        }
        lassign [stats $times] count low mean high
        if {!$count} {
            puts stderr "clock_cost.tcl: no $clock register latency at $corner"
            exit 1
        }
        dict set mean_latency $clock $corner $mean
        puts $out [format "  %-5s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $count $low $mean $high [expr {$high - $low}]]
    }
}
puts $out ""

# SRAM clock advance against the mean clk register latency
puts $out "SRAM clock advance (ns, mean clk register latency minus the macro clock pin's arrival)"
set advances [dict create slow {} fast {}]
foreach iterm $sram_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk]} {
        puts stderr "clock_cost.tcl: $name has no clk arrival"
        exit 1
    }
    set line [format "  %-44s" $name]
    foreach corner {slow fast} {
        set arrival [expr {1e9 * [dict get $times clk $corner]}]
        set advance [expr {[dict get $mean_latency clk $corner] - $arrival}]
        dict lappend advances $corner $advance
        append line [format "  %s %6.3f advance %6.3f" $corner $arrival $advance]
    }
    puts $out $line
}
foreach corner {slow fast} {
    lassign [stats [dict get $advances $corner]] count low mean high
    puts $out [format "  advance %-5s over %2d pins  min %6.3f  mean %6.3f  max %6.3f" $corner $count $low $mean $high]
}
puts $out ""

# clock network by structure
# Each sink's clock is traced back to the port, driver by driver, through the
# buffers, delay cells and clock gates on the way.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && $iterm ne ""} {
            return $iterm
        }
    }
    return ""
}

set cell_kind [dict create]
set cell_clock [dict create]
set net_clock [dict create]
set depths [dict create clk {} hclk {} sram {}]
set trace_failures 0
proc trace_sink {iterm group clock} {
    set net [$iterm getNet]
    set depth 0
    while {$net ne "NULL"} {
        dict set ::net_clock [$net getName] $clock
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            if {[[lindex $bterms 0] getName] ne $clock} {
                incr ::trace_failures
                return
            }
            dict lappend ::depths $group $depth
            return
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            incr ::trace_failures
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set kind gate
        } elseif {[string match *dlygate* $master]} {
            set kind delay
        } elseif {[string match *inv* $master]} {
            set kind inverter
        } else {
            set kind buffer
        }
        dict set ::cell_kind [$inst getName] [list $kind $master]
        dict set ::cell_clock [$inst getName] $clock
        incr depth
        set input [clock_input $inst]
        if {$input eq ""} {
            incr ::trace_failures
            return
        }
        set net [$input getNet]
        if {$depth > 200} {
            incr ::trace_failures
            return
        }
    }
    incr ::trace_failures
}

foreach clock {clk hclk} {
    dict for {pin corners} [dict get $registers $clock] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        trace_sink [$inst findITerm [get_property $pin lib_pin_name]] $clock $clock
    }
}
foreach iterm $sram_pins {
    trace_sink $iterm sram clk
}
if {$trace_failures} {
    puts stderr "clock_cost.tcl: $trace_failures sinks could not be traced to their clock port"
    exit 1
}

puts $out "Stages from the port (cells on the way, clock gates included)"
puts $out [format "  %-14s %6s %6s %6s %6s" sinks count min mean max]
foreach group {clk hclk sram} label {"clk registers" "hclk registers" "SRAM clk pins"} {
    lassign [stats [dict get $depths $group]] count low mean high
    puts $out [format "  %-14s %6d %6d %6.1f %6d" $label $count $low $mean $high]
}
puts $out ""

puts $out "Clock network cells (count, area in um2)"
set tally [dict create]
dict for {name entry} $cell_kind {
    lassign $entry kind master
    set clock [dict get $cell_clock $name]
    set m [[ord::get_db] findMaster $master]
    set area [expr {[$m getWidth] * [$m getHeight] / double($dbu * $dbu)}]
    foreach key [list "$clock $kind" "$clock total" "all $kind" "all total"] {
        if {![dict exists $tally $key]} {
            dict set tally $key [list 0 0.0]
        }
        lassign [dict get $tally $key] count sum
        dict set tally $key [list [incr count] [expr {$sum + $area}]]
    }
    if {![dict exists $tally "master $master"]} {
        dict set tally "master $master" [list 0 0.0]
    }
    lassign [dict get $tally "master $master"] count sum
    dict set tally "master $master" [list [incr count] [expr {$sum + $area}]]
}
foreach clock {clk hclk all} {
    set line [format "  %-5s" $clock]
    foreach kind {buffer inverter gate delay total} {
        lassign [expr {[dict exists $tally "$clock $kind"] ? [dict get $tally "$clock $kind"] : {0 0.0}}] count area
        append line [format "  %s %4d (%8.1f)" $kind $count $area]
    }
    puts $out $line
}
foreach key [lsort [dict keys $tally "master *"]] {
    lassign [dict get $tally $key] count area
    puts $out [format "  %-28s %5d %10.1f" [lindex $key 1] $count $area]
}
puts $out ""

# clock wire by layer
# A routed segment's length is its long side less its width, which takes off
# the half-width extensions at both ends.
puts $out "Clock wire by layer (um)"
set lengths [dict create]
set unrouted 0
dict for {name clock} $net_clock {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        incr unrouted
        continue
    }
    set shapes [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
        while {[$shapes getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} continue
            set layer [[$shape cget -layer] getName]
            set w [expr {[$box xMax] - [$box xMin]}]
            set h [expr {[$box yMax] - [$box yMin]}]
            set length [expr {(max($w, $h) - min($w, $h)) / double($dbu)}]
            set key "$clock $layer"
            set sum [expr {[dict exists $lengths $key] ? [dict get $lengths $key] : 0.0}]
            dict set lengths $key [expr {$sum + $length}]
        }
    }
}
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
puts $out [format "  %-5s %s %10s" clock [join [lmap layer $layers {format %10s $layer}] ""] total]
foreach clock {clk hclk} {
    set total 0.0
    set line [format "  %-5s" $clock]
    foreach layer $layers {
        set length [expr {[dict exists $lengths "$clock $layer"] ? [dict get $lengths "$clock $layer"] : 0.0}]
        set total [expr {$total + $length}]
        append line [format %10.0f $length]
    }
    puts $out "$line[format %10.0f $total]"
}
puts $out "  clock nets without routed wires: $unrouted of [dict size $net_clock]"
puts $out ""

# power at typ
if {$activity_file ne ""} {
    if {![file readable $activity_file]} {
        puts stderr "clock_cost.tcl: no activity file $activity_file"
        exit 1
    }
    namespace eval ::so {}
    source $activity_file
    sta::redirect_string_begin
    report_power -corner typ -digits 6
    set text [sta::redirect_string_end]
    puts $out "Power at typ on the activity of $activity_file (mW)"
    puts $out [format "  %-14s %10s %10s %10s %10s" group internal switching leakage total]
    set found 0
    foreach line [split $text "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            puts $out [format "  %-14s %10.3f %10.3f %10.3f %10.3f" $group \
                [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
            incr found
        }
    }
    if {$found != 6} {
        puts stderr "clock_cost.tcl: report_power gave $found of 6 groups"
        puts stderr $text
        exit 1
    }
} else {
    puts $out "Power: not computed (no activity file)"
}
close $out
puts "clock_cost.tcl: wrote $out_file"
