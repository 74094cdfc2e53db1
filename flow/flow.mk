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
                   flow/pre_gpl.tcl flow/macro_diodes.tcl \
                   flow/place_repair.tcl flow/rebuffer_chains.tcl flow/scan_stitch.tcl \
                   constraints/pelotas_dse.sdc
CTS_INPUTS       = $(FLOW_CONFIG) flow/post_cts.tcl flow/rebuffer_chains.tcl constraints/pelotas_dse.sdc \
                   flow/macro_clock_pins.tcl flow/sram_clock_detach.tcl flow/sram_clock_branch.tcl flow/clock_report.tcl flow/clock_trunk.tcl
ROUTE_INPUTS     = $(FLOW_CONFIG) flow/post_grt.tcl flow/pre_drt.tcl flow/route_guides.tcl flow/fastroute.tcl flow/set_rc.tcl \
                   flow/macro_diodes.tcl flow/macro_diodes_grt.tcl
FINAL_INPUTS     = $(FLOW_CONFIG)

.PHONY: synth outline floorplan place cts route final eco test-check-floorplan FORCE

# Every stage keeps a content stamp of its inputs (stamps/NAME.sha), rewritten
# only when a hash changes, and a record (stamps/NAME.done) of the content it
# was last built from: its stamp and the SHA-256 of the upstream results it
# reads. A stage calls ORFS only when that content differs from its record or
# a result is missing, and then cleans the stage and runs ORFS's do- targets,
# which do not compare file dates. Dates decide nothing, so a build folder
# restored with new dates, a fresh checkout, or two make runs side by side
# redo nothing whose content is unchanged. (ORFS's own targets compare dates,
# and its finish target re-merges the GDS on every call, because the phony
# check-klayout is a prerequisite of 6_1_merged.gds.)
#
# FLOW_DRY=1 (or make -n) prints each stage's decision instead of running it.
# A stage without a record but with results, made before records existed,
# falls back once to the old rule (its stamp not newer than its result) and
# then writes its record. FLOW_ADOPT=1 takes the results of every stage
# without a record as current (for a build folder restored with new dates
# before records existed); a stage with a record is never adopted.
FLOW_DRY ?= $(if $(findstring n,$(firstword -$(MAKEFLAGS))),1)

# $(1) stamp file, $(2) inputs; the + runs it under make -n too (it only hashes)
define flow_stamp_rule
$(1): FORCE
	+@mkdir -p $$(@D); new=$$@.$$$$$$$$.new; sha256sum $(2) > $$$$new || { rm -f $$$$new; exit 1; }; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef
flow_stamp = $(call flow_stamp_rule,$(FLOW_STAMPS)/$(1).sha,$(2))

$(eval $(call flow_stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call flow_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call flow_stamp,place,$(PLACE_INPUTS)))
$(eval $(call flow_stamp,cts,$(CTS_INPUTS)))
$(eval $(call flow_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call flow_stamp,final,$(FINAL_INPUTS)))

# One shell line that decides and, if needed, redoes a stage.
# $(1) record file (its stamp is $(1:.done=.sha)), $(2) further files whose
# content is an input, $(3) results that must exist, $(4) the old date rule
# that takes results as current when there is no record yet (empty: none),
# $(5) lock file, $(6) the
# commands that redo the stage. A stage's name is its record's file name.
# The lock serializes the stages of one work folder between make runs.
define flow_stage
	+@mkdir -p $(dir $(1)); exec 9>$(5); flock 9; \
	name=$(notdir $(basename $(1))); rec=$(1); \
	want=$$(cat $(1:.done=.sha) && $(if $(strip $(2)),sha256sum $(2),true)) || exit 1; \
	redo=""; for f in $(3); do [ -e "$$f" ] || redo="$${redo:+$$redo, }no $$f"; done; \
	if [ -z "$$redo" ]; then \
	    if [ -e $$rec ]; then [ "$$want" = "$$(cat $$rec)" ] || redo="input content changed"; \
	    elif [ -n "$(FLOW_ADOPT)" ] || $(if $(strip $(4)),$(4),false); then \
	        if [ -z "$(FLOW_DRY)" ]; then printf '%s\n' "$$want" > $$rec; fi; \
	        echo "$$name: no record yet, results taken as current ($(if $(FLOW_ADOPT),FLOW_ADOPT,old date rule))"; \
	    else redo="no record of what built the results"; fi; \
	fi; \
	if [ -z "$$redo" ]; then echo "$$name: current, nothing to do"; \
	elif [ -n "$(FLOW_DRY)" ]; then echo "$$name: would redo ($$redo)"; \
	else echo "$$name: redo ($$redo)"; rm -f $$rec; \
	    $(6) && printf '%s\n' "$$want" > $$rec; fi
endef

FLOW_LOCK = $(FLOW_STAMPS)/.lock
# the results a stage leaves, and those the next stage reads
SYNTH_OUT     = $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc
FLOORPLAN_OUT = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc
PLACE_OUT     = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc
CTS_OUT       = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc
ROUTE_OUT     = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
FINAL_OUT     = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef \
                $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.gds

synth: $(FLOW_STAMPS)/synth.sha
	$(call flow_stage,$(FLOW_STAMPS)/synth.done,,$(SYNTH_OUT) $(FLOW_RESULTS)/1_2_yosys.v,[ ! $(FLOW_STAMPS)/synth.sha -nt $(FLOW_RESULTS)/1_synth.odb ],$(FLOW_LOCK),\
	    $(ORFS) clean_synth >/dev/null && $(ORFS) synth)

# The outline in flow/config.mk came from this step. Rerun it when the netlist
# moves by more than a point of utilization, and copy the figures over.
outline: synth
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/derive_outline.tcl RUN_LOG_NAME_STEM=derive_outline \
	    OUTLINE_FILE=$(CURDIR)/$(FLOW_WORK)/outline.mk run

floorplan: synth $(FLOW_STAMPS)/floorplan.sha
	$(call flow_stage,$(FLOW_STAMPS)/floorplan.done,$(SYNTH_OUT),$(FLOORPLAN_OUT),[ ! $(FLOW_STAMPS)/floorplan.sha -nt $(FLOW_RESULTS)/2_floorplan.odb ],$(FLOW_LOCK),\
	    $(ORFS) clean_floorplan >/dev/null && $(ORFS) do-floorplan)

place: floorplan $(FLOW_STAMPS)/place.sha
	$(call flow_stage,$(FLOW_STAMPS)/place.done,$(FLOORPLAN_OUT),$(PLACE_OUT) $(FLOW_REPORTS)/3_place_timing.rpt,[ ! $(FLOW_STAMPS)/place.sha -nt $(FLOW_RESULTS)/3_place.odb ],$(FLOW_LOCK),\
	    $(ORFS) clean_place >/dev/null && $(ORFS) do-place && \
	    $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place run)

cts: place $(FLOW_STAMPS)/cts.sha
	$(call flow_stage,$(FLOW_STAMPS)/cts.done,$(PLACE_OUT),$(CTS_OUT),[ ! $(FLOW_STAMPS)/cts.sha -nt $(FLOW_RESULTS)/4_cts.odb ],$(FLOW_LOCK),\
	    $(ORFS) clean_cts >/dev/null && $(ORFS) do-cts)

route: cts $(FLOW_STAMPS)/route.sha
	$(call flow_stage,$(FLOW_STAMPS)/route.done,$(CTS_OUT),$(ROUTE_OUT),[ ! $(FLOW_STAMPS)/route.sha -nt $(FLOW_RESULTS)/5_route.odb ],$(FLOW_LOCK),\
	    $(ORFS) clean_route >/dev/null && $(ORFS) do-route)

# do-finish and do-gds are ORFS's finish without its date checks
final: route $(FLOW_STAMPS)/final.sha
	$(call flow_stage,$(FLOW_STAMPS)/final.done,$(ROUTE_OUT),$(FINAL_OUT),[ ! $(FLOW_STAMPS)/final.sha -nt $(FLOW_RESULTS)/6_final.odb ],$(FLOW_LOCK),\
	    $(ORFS) clean_finish >/dev/null && $(ORFS) do-finish do-gds)

# timing ECO on the routed database, as the flow variant eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pelotas_dse/eco
$(eval $(call flow_stamp,eco,$(FLOW_CONFIG) flow/eco_timing.tcl flow/route_guides.tcl constraints/pelotas_dse.sdc flow/macro_clock_pins.tcl flow/set_rc.tcl \
    flow/macro_diodes.tcl flow/macro_diodes_eco.tcl))

# sign-off's extraction of the routed base database, one SPEF a corner, which
# the ECO times against
# (signoff writes them under its --out folder, in parasitics/)
ECO_SPEF_OUT ?= build/signoff/eco_parasitics
ECO_SPEF_DIR ?= $(ECO_SPEF_OUT)/parasitics
export ECO_SPEF_DIR := $(abspath $(ECO_SPEF_DIR))
ECO_SPEFS = $(ECO_SPEF_DIR)/slow_1p08V_125C.spef $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
$(eval $(call flow_stamp,eco_parasitics,signoff/pelotas_dse.toml signoff/pelotas_dse_common.toml))
.PHONY: eco-parasitics
eco-parasitics: final $(FLOW_STAMPS)/eco_parasitics.sha
	$(call flow_stage,$(FLOW_STAMPS)/eco_parasitics.done,$(FLOW_RESULTS)/6_final.odb,$(ECO_SPEFS),[ ! $(FLOW_RESULTS)/6_final.odb -nt $(firstword $(ECO_SPEFS)) ],$(FLOW_LOCK),\
	    signoff run signoff/pelotas_dse.toml -D layout=base -D gds=6_final.gds --only parasitics --out $(ECO_SPEF_OUT) >/dev/null && \
	    test -r $(ECO_SPEF_DIR)/slow_1p08V_125C.spef -a -r $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef)

# the old rule: stamp, base database and slow SPEF not newer than the ECO's GDS
ECO_OLD_RULE = [ ! $(FLOW_STAMPS)/eco.sha -nt $(ECO_RESULTS)/6_final.gds ] && \
               [ ! $(FLOW_RESULTS)/6_final.odb -nt $(ECO_RESULTS)/6_final.gds ] && \
               [ ! $(firstword $(ECO_SPEFS)) -nt $(ECO_RESULTS)/6_final.gds ]
ECO_OUT = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.gds
eco: final eco-parasitics $(FLOW_STAMPS)/eco.sha
	$(call flow_stage,$(FLOW_STAMPS)/eco.done,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef $(ECO_SPEFS),\
	    $(ECO_OUT),$(ECO_OLD_RULE),$(FLOW_LOCK),\
	    rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	    cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/ && \
	    $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco run && \
	    $(ORFS) FLOW_VARIANT=eco do-6_report do-gds)

# Activ and metal fill of the timing ECO's layout, drawn into its GDS alone
# (specification, Fill). The clock nets' wires come from the database, since
# the GDS carries no net names.
FILL_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
FILL_GDS     = $(ECO_RESULTS)/6_filled.gds
FILL_CLOCK   = $(ECO_RESULTS)/clock_wires.txt
FILL_REPORT  = $(ECO_RESULTS)/fill.txt
$(eval $(call flow_stamp,fill,flow/fill.py flow/clock_wires.py))
.PHONY: fill
fill: eco $(FLOW_STAMPS)/fill.sha
	$(call flow_stage,$(FLOW_STAMPS)/fill.done,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds,\
	    $(FILL_GDS) $(FILL_CLOCK) $(FILL_REPORT),,$(FLOW_LOCK),\
	    rm -f $(FILL_GDS) $(FILL_CLOCK) $(FILL_REPORT) && \
	    openroad -python -no_init -no_splash -exit flow/clock_wires.py $(ECO_RESULTS)/6_final.odb $(FILL_CLOCK) && \
	    $(FILL_PYTHON) flow/fill.py --gds $(ECO_RESULTS)/6_final.gds --clock-wires $(FILL_CLOCK) \
	        --out $(FILL_GDS) --report $(FILL_REPORT))

# the floorplan check must fail on bad inputs
test-check-floorplan:
	CHECK_ODB=$(PLACED_ODB) tests/check_floorplan/run.sh

FORCE:
