# clock pins of the SRAM macros
proc macro_clock_iterms {} {
    set iterms {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
                lappend iterms $iterm
            }
        }
    }
    return $iterms
}

proc macro_clock_pins {} {
    set pins {}
    foreach iterm [macro_clock_iterms] {
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    return $pins
}
