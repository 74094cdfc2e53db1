# PRE_GLOBAL_ROUTE_TCL: antenna diodes at the SRAMs' pins and at the gates
# that the SRAMs drive (flow/macro_diodes.tcl), legalised and connected to
# the supplies before the first global route. The SRAM inputs have theirs
# since global placement (flow/pre_gpl.tcl); this adds the gates' and any
# input's whose net changed. A diode fixed over movable cells can push the
# gate that it protects away, so the insertion runs up to three rounds. A
# point left without a diffusion in reach is warned of here and fails the
# own check make check-macro-diodes on the final database.
source $::env(PELOTAS_FLOW_DIR)/macro_diodes.tcl
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
for {set round 1} {$round <= 3} {incr round} {
    if {![llength [pelotas_macro_diodes 1]]} break
    global_connect
    detailed_placement
    if {![pelotas_macro_diodes_missing]} break
}
check_placement -verbose
if {[pelotas_macro_diodes_missing $::env(REPORTS_DIR)/macro_diodes_grt.rpt]} {
    utl::warn FLW 960 "macro diodes: points left without a diffusion in reach ($::env(REPORTS_DIR)/macro_diodes_grt.rpt)"
}
