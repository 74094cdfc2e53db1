# Pelotas-DSE flow stages on OpenROAD-flow-scripts

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8
FLOW_WORK   ?= build/flow
FLOW_CONFIG ?= flow/config.mk

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pelotas_dse/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/pelotas_dse/base
FLOW_STAMPS  = $(FLOW_WORK)/stamps
PLACED_ODB   = $(FLOW_RESULTS)/3_place.odb

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

# stage inputs
FLOW_RTL = $(if $(wildcard design.json),\
             $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),\
             $(sort $(wildcard rtl/*.v)))
SYNTH_INPUTS     = $(FLOW_CONFIG) constraints/pelotas_dse.sdc $(FLOW_RTL)
FLOORPLAN_INPUTS = $(FLOW_CONFIG) flow/make_tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl \
                   flow/macro_place.tcl flow/cut_rows.tcl flow/pdn.tcl
PLACE_INPUTS     = $(FLOW_CONFIG) flow/set_rc.tcl flow/reset_tree.tcl flow/pin_place.tcl flow/channel_fence.tcl flow/channel_release.tcl \
                   flow/place_repair.tcl flow/rebuffer_chains.tcl flow/scan_stitch.tcl \
                   constraints/pelotas_dse.sdc
CTS_INPUTS       = $(FLOW_CONFIG) flow/post_cts.tcl flow/rebuffer_chains.tcl constraints/pelotas_dse.sdc \
                   flow/sram_clock_detach.tcl flow/sram_clock_branch.tcl flow/clock_report.tcl flow/clock_trunk.tcl
ROUTE_INPUTS     = $(FLOW_CONFIG) flow/post_grt.tcl flow/pre_drt.tcl flow/fastroute.tcl flow/set_rc.tcl
FINAL_INPUTS     = $(FLOW_CONFIG)

.PHONY: synth outline floorplan place cts route final eco test-check-floorplan FORCE

# Every stage keeps a content stamp of its own inputs, rewritten only when a
# hash changes. A stage whose stamp is newer than its result is cleaned before
# ORFS runs, so it is redone even where ORFS only compares timestamps.
define flow_stamp
$(FLOW_STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call flow_stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call flow_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call flow_stamp,place,$(PLACE_INPUTS)))
$(eval $(call flow_stamp,cts,$(CTS_INPUTS)))
$(eval $(call flow_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call flow_stamp,final,$(FINAL_INPUTS)))

# clean a stage whose stamp is newer than its result: $(1) stamp, $(2) ORFS stage, $(3) result
define flow_refresh
	@if [ ! -e $(FLOW_RESULTS)/$(3) ] || [ $(FLOW_STAMPS)/$(1).sha -nt $(FLOW_RESULTS)/$(3) ]; then \
	    $(ORFS) clean_$(2) >/dev/null; fi
endef

synth: $(FLOW_STAMPS)/synth.sha
	$(call flow_refresh,synth,synth,1_synth.odb)
	$(ORFS) synth

# The outline in flow/config.mk came from this step. Rerun it when the netlist
# moves by more than a point of utilization, and copy the figures over.
outline: synth
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/derive_outline.tcl RUN_LOG_NAME_STEM=derive_outline \
	    OUTLINE_FILE=$(CURDIR)/$(FLOW_WORK)/outline.mk run

floorplan: synth $(FLOW_STAMPS)/floorplan.sha
	$(call flow_refresh,floorplan,floorplan,2_floorplan.odb)
	$(ORFS) floorplan

place: floorplan $(FLOW_STAMPS)/place.sha
	$(call flow_refresh,place,place,3_place.odb)
	$(ORFS) place
	@if [ ! -e $(FLOW_REPORTS)/3_place_timing.rpt ] || [ $(PLACED_ODB) -nt $(FLOW_REPORTS)/3_place_timing.rpt ]; then \
	    $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place run; fi

cts: place $(FLOW_STAMPS)/cts.sha
	$(call flow_refresh,cts,cts,4_cts.odb)
	$(ORFS) cts

route: cts $(FLOW_STAMPS)/route.sha
	$(call flow_refresh,route,route,5_route.odb)
	$(ORFS) route

final: route $(FLOW_STAMPS)/final.sha
	$(call flow_refresh,final,finish,6_final.odb)
	$(ORFS) finish

# timing ECO on the routed database, as the flow variant eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pelotas_dse/eco
$(eval $(call flow_stamp,eco,$(FLOW_CONFIG) flow/eco_timing.tcl constraints/pelotas_dse.sdc))

# sign-off's extraction of the routed base database, one SPEF a corner, which
# the ECO times against
# (signoff writes them under its --out folder, in parasitics/)
ECO_SPEF_OUT ?= build/signoff/eco_parasitics
ECO_SPEF_DIR ?= $(ECO_SPEF_OUT)/parasitics
export ECO_SPEF_DIR := $(abspath $(ECO_SPEF_DIR))
.PHONY: eco-parasitics
eco-parasitics: final
	@if [ ! -e $(ECO_SPEF_DIR)/slow_1p08V_125C.spef ] || [ $(FLOW_RESULTS)/6_final.odb -nt $(ECO_SPEF_DIR)/slow_1p08V_125C.spef ]; then \
	    signoff run signoff/pelotas_dse.toml -D layout=base --only parasitics --out $(ECO_SPEF_OUT) >/dev/null; \
	    test -r $(ECO_SPEF_DIR)/slow_1p08V_125C.spef -a -r $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef; fi

eco: final eco-parasitics $(FLOW_STAMPS)/eco.sha
	@if [ ! -e $(ECO_RESULTS)/6_final.gds ] || [ $(FLOW_STAMPS)/eco.sha -nt $(ECO_RESULTS)/6_final.gds ] \
	    || [ $(FLOW_RESULTS)/6_final.odb -nt $(ECO_RESULTS)/6_final.gds ] \
	    || [ $(ECO_SPEF_DIR)/slow_1p08V_125C.spef -nt $(ECO_RESULTS)/6_final.gds ]; then \
	    rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	    cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/ && \
	    $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco run && \
	    $(ORFS) FLOW_VARIANT=eco do-6_report do-gds; fi

# the floorplan check must fail on bad inputs
test-check-floorplan:
	CHECK_ODB=$(PLACED_ODB) tests/check_floorplan/run.sh

FORCE:
