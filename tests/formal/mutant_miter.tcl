# Miter of an RTL module and its copy with one mutation, for the wrappers here

# Arguments are key=value: top, files (comma list), register (the register
# whose next-state logic carries the mutation), cell ("ff" for its flop, or
# "mux:WIRE" for the multiplexer in its next-state logic that WIRE selects),
# mode, port and bit as for yosys mutate, probes and gate_probes (comma lists
# of wires brought out of the gold and the gate copy), and ports_only.
foreach arg $argv {
    set pair [split $arg =]
    set option([lindex $pair 0]) [join [lrange $pair 1 end] =]
}
foreach key {probes gate_probes} {
    if {![info exists option($key)]} { set option($key) "" }
}
if {![info exists option(ports_only)]} { set option(ports_only) 0 }

# gold and gate
foreach file [split $option(files) ,] {
    yosys read_verilog -defer $file
}
yosys hierarchy -top $option(top)
yosys proc
yosys flatten
yosys opt_clean
yosys rename $option(top) gold
yosys copy gold gate

# mutation, on exactly one cell
set flop [list gate/w:$option(register) %ci1 gate/t:\$dff gate/t:\$adff %u %i]
if {$option(cell) eq "ff"} {
    set selection $flop
} else {
    set wire [lindex [split $option(cell) :] 1]
    set selection [concat $flop {%ci1:+$dff,$adff[D] %ci*:+$mux,$pmux[A,B,Y]} gate/t:\$mux %i \
                          gate/w:$wire {%co1:+$mux[S]} %i]
}
yosys select -assert-count 1 {*}$selection
yosys tee -q -o mutated_cell.txt select -list {*}$selection
set cell [lindex [split [string trim [exec cat mutated_cell.txt]] /] 1]
puts "mutated cell: $cell, $option(mode) on $option(port)\[$option(bit)\]"
yosys mutate -mode $option(mode) -module gate -cell $cell -port \\$option(port) -portbit $option(bit)

# Every register but the mutated one becomes an output, so the miter compares
# the whole state each cycle and the induction needs no invariant for it.
# Registers without reset start at zero in both copies, as in the sign-off
# mutant check.
if {!$option(ports_only)} {
    yosys expose -dff -shared gold gate %u w:$option(register) %d
}
yosys setundef -zero -init gold gate
yosys miter -equiv -flatten -make_assert gold gate miter

# probes
yosys cd miter
foreach name [split $option(probes) ,] {
    if {$name ne ""} { yosys rename -output gold.$name ${name}_gold }
}
foreach name [split $option(gate_probes) ,] {
    if {$name ne ""} { yosys rename -output gate.$name ${name}_gate }
}
yosys cd ..
yosys delete gold gate
