# layer parasitics for the flow's estimates

# The platform's table, except where sign-off extraction disagrees. A fit of
# extracted wire capacitance against routed length per layer over 164 nets of
# run r10 (flow/rc_correlation.tcl, table in run r13) gives Metal2 to Metal4
# within 30% of the table but Metal5 at 2.26 times it, which is why long nets
# read twice their estimate after routing. Via resistances follow sign-off's
# extraction settings, ten times the table's on Via1 to Via4.
#
# Sign-off's extraction rules are nominal only, and it times the slow corner
# with their capacitance times 1.12 and the fast corner with it times 0.88
# (note of its corners check, run r23). The flow repaired on the nominal
# figure, and r23 read -1.05 ns in the flow's final report where sign-off
# read -1.75 ns. Each corner of the flow's session therefore gets the same
# scaling here, so that every repair sees the corner that sign-off judges.
# Resistance is not scaled, as sign-off does not scale it.
#
# set_wire_rc -layers takes the layers' figures from set_layer_rc only when
# it is given a corner (without one it reads the technology LEF's), so the
# clock wires are set a corner at a time too.

set pelotas_rc_layers {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 1.93930E-04
}
set pelotas_rc_vias {
    Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3
    TopVia1 4.0E-3 TopVia2 2.2E-3
}
set pelotas_rc_scale [dict create slow 1.12 fast 0.88 typ 1.0]

if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 0} {
    set pelotas_rc_corners $::env(CORNERS)
} else {
    set pelotas_rc_corners {}
}
foreach pelotas_corner $pelotas_rc_corners {
    if {![dict exists $pelotas_rc_scale $pelotas_corner]} {
        error "set_rc.tcl: no capacitance scale for corner $pelotas_corner"
    }
    set scale [dict get $pelotas_rc_scale $pelotas_corner]
    foreach {layer res cap} $pelotas_rc_layers {
        set_layer_rc -corner $pelotas_corner -layer $layer -resistance $res \
            -capacitance [expr {$scale * $cap}]
    }
    foreach {via res} $pelotas_rc_vias {
        set_layer_rc -corner $pelotas_corner -via $via -resistance $res
    }
    set_wire_rc -corner $pelotas_corner -signal -resistance 2.07259E-03 \
        -capacitance [expr {$scale * 1.73072E-04}]
    # Clock nets are routed on Metal4 and Metal5 (flow/fastroute.tcl).
    set_wire_rc -corner $pelotas_corner -clock -layers {Metal4 Metal5}
    utl::report "set_rc.tcl: corner $pelotas_corner, wire capacitance times $scale"
}
if {![llength $pelotas_rc_corners]} {
    # one corner, nominal
    foreach {layer res cap} $pelotas_rc_layers {
        set_layer_rc -layer $layer -resistance $res -capacitance $cap
    }
    foreach {via res} $pelotas_rc_vias {
        set_layer_rc -via $via -resistance $res
    }
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock -layers {Metal4 Metal5}
}
