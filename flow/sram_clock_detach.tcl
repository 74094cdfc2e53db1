# SRAM clock pins off the register tree

# The tree builder would balance the macros against the registers. They need
# the opposite, an early clock, so their clock pins leave the clock net here
# and flow/sram_clock_branch.tcl gives them a branch of their own after the
# tree is built.
source $::env(PELOTAS_FLOW_DIR)/macro_clock_pins.tcl
set ::sram_clock_pins {}
foreach iterm [macro_clock_iterms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 941 "[$inst getName]/$pin is not connected."
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1 || [[lindex $bterms 0] getName] ne "clk"} {
        utl::error FLW 942 "[$inst getName]/$pin is on [$net getName], not on the clk port's net."
    }
    $iterm disconnect
    lappend ::sram_clock_pins [list [$inst getName] $pin]
}
utl::report "SRAM clock pins taken off the clk net: [llength $::sram_clock_pins]"

# clk trunk, then the tree builder below its taps
source $::env(PELOTAS_FLOW_DIR)/clock_trunk.tcl
clock_trunk_build
