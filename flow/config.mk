# Pelotas-DSE, OpenROAD-flow-scripts design configuration

export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = pelotas_dse
export DESIGN_NICKNAME  = pelotas_dse

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR     := $(PROJECT_ROOT)/flow
export PELOTAS_FLOW_DIR = $(FLOW_DIR)

# sources
ifneq ($(wildcard $(PROJECT_ROOT)/design.json),)
  export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_ROOT)/design.json))
else
  export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
endif
export SDC_FILE      = $(PROJECT_ROOT)/constraints/pelotas_dse.sdc
export PELOTAS_SDC   = $(SDC_FILE)
export PELOTAS_FLOW_SDC = 1

# SRAM macros
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_512x16_c2_bm_bist \
               RM_IHPSG13_2P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
# The kit characterises its SRAMs fast at -55 C and has no -40 C view, so
# RM_IHPSG13_*_fast_1p32V_m55C.lib pairs with the cells' fast_1p32V_m40C.
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES      = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# floorplan
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS        = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# Outline for a starting utilization of 56 %
# flow/derive_outline.tcl (make outline) repeats the floorplan step's netlist
# changes on the synthesized netlist, measures the cell area and then tries
# 1.5:1 outlines a row at a time, each with the SRAMs placed by
# flow/macro_place.tcl and the rows cut around them and their halos:
#   cells after scan replacement, before buffering   798,710 um2
#   rows left at 2262.24 x 1508.22 um                1,425,090 um2
#   starting utilization                              56.05 %
# The margin between die and core is 10.08 um in x and 11.34 um in y, on the
# site and row grids.
export DIE_AREA  = 0 0 2262.24 1508.22
export CORE_AREA = 10.08 11.34 2252.16 1496.88

export PELOTAS_MACRO_HALO  = 40
export MACRO_PLACE_HALO    = $(PELOTAS_MACRO_HALO) $(PELOTAS_MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/cut_rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Wire capacitance from sign-off extraction (flow/set_rc.tcl, run r13), scaled
# a corner at a time as sign-off scales it
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# placement
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.66
# One site of padding on each side of every cell in global placement. In r27
# the placer packed the labeler against the pin edges of u_eq1 and u_ds0 and
# the repairs filled three 50 um tiles there to 93-97% of their rows, while
# channel A as a whole was about half full; detailed routing then spent ten
# iterations on Metal2 shorts in those tiles (1,018 markers left). Padding
# in global placement only spreads such clusters; legalization still packs.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
# The channel A fence, then a fixed antenna diode in front of every SRAM
# input (flow/pre_gpl.tcl, flow/macro_diodes.tcl)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/pre_gpl.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL   = $(FLOW_DIR)/pin_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/channel_release.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/reset_tree.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl
export PLACE_PINS_ARGS        = -min_distance 5 -min_distance_in_tracks

# clock tree
# Clusters of 7 leave every leaf a free slot under the Liberty fanout limit
# of 8, for the registers that flow/post_cts.tcl moves off branch nets. The
# tree builder works below the trunk's group roots (flow/clock_trunk.tcl)
# with sg13g2_buf_8 between levels and sg13g2_buf_4 at the leaves. A buf_8
# drives 400 um of Metal4 or Metal5 and the next level (about 100 fF at
# slow) with a transition near 0.15 ns, hence the buffer distance.
export CTS_CLUSTER_SIZE       = 7
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 400
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/sram_clock_detach.tcl
# hold margin at the SRAM clock pins from the tree stage on (ns), the fast
# corner's allowance of flow/sram_clock_branch.tcl
export PELOTAS_MACRO_HOLD_MARGIN = 0.12
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# timing repair, both corners
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.05
export TNS_END_PERCENT    = 100

# routing and fill
# The route stage repairs slew, capacitance, setup and hold on global-route
# parasitics. Run r10 skipped it and left weak drivers on long routed nets
# (setup -3.68 ns, 92 slew and 57 capacitance misses at sign-off). The slew
# and capacitance margins cover what extraction adds after detailed routing.
export SKIP_INCREMENTAL_REPAIR = 0
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
# The incremental routes after each repair may end a track over in a few
# tiles, so they go on past overflow here, and flow/post_grt.tcl stops the
# run on any overflow left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Antenna diodes at every SRAM input and at every gate that an SRAM drives
# (flow/macro_diodes.tcl), placed before the first global route: the SRAMs'
# LEF abstracts hide their own wire and gates from check_antennas, and 1.3's
# GDS had five SRAM address nets over the antenna rule that no flow check saw.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/macro_diodes_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/pre_drt.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export OR_SEED    = 17
