# PRE_GLOBAL_PLACE_SKIP_IO_TCL: the channel A fence (flow/channel_fence.tcl),
# then one fixed antenna diode in front of every SRAM input
# (flow/macro_diodes.tcl, pelotas_macro_diode_rows), outside the fence's
# groups, so that global placement packs the logic behind them.
source $::env(PELOTAS_FLOW_DIR)/channel_fence.tcl
source $::env(PELOTAS_FLOW_DIR)/macro_diodes.tcl
pelotas_macro_diode_rows
