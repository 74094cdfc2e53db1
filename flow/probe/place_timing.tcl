# setup at placement, on placement parasitics, and the port path to def_ready
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -to {u_frame_ctrl.def_ready$_DFF_PN0_/D} -fields {cap} -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
