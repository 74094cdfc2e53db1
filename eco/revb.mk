# Revision B on the routed base database, as the flow variant revb.
# Included by the Makefile after its revision-B targets.

REVB_WORK     ?= build/revb_flow
REVB_CORES    ?= 4
REVB_BASE_ODB ?= build/flow/results/ihp-sg13g2/pelotas_dse/base/6_final.odb
REVB_BASE_SDC ?= $(REVB_BASE_ODB:.odb=.sdc)
REVB_BUDGET   ?= 300
REVB_RESULTS   = $(REVB_WORK)/results/ihp-sg13g2/pelotas_dse/revb
REVB_OBJECTS   = $(REVB_WORK)/objects/ihp-sg13g2/pelotas_dse/revb
REVB_ODB       = $(REVB_RESULTS)/6_final.odb

# The copy's RTL, named from the root, in design.json's order
REVB_RTL = $(shell python3 -c 'import json, os, sys; \
    print(" ".join(os.path.abspath(name) for name in json.load(open(sys.argv[1]))["files"]))' \
    $(REVB)/design.json 2>/dev/null)

REVB_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(REVB_WORK) FLOW_VARIANT=revb \
            NUM_CORES=$(REVB_CORES) VERILOG_FILES="$(REVB_RTL)"

.PHONY: revb-synth revb-eco revb-check revb-scan revb-signoff test-eco-cells test-eco-patch

# Both steps redo their work only when the content of their inputs changes,
# as the flow's stages do (flow/flow.mk, flow_stage): a content stamp of the
# inputs (stamps/NAME.sha, rewritten only when a hash changes) and a record of
# the content the results were built from (stamps/NAME.done). eco/apply.sh
# writes the copy afresh on every call, with new dates, so dates decide
# nothing. FLOW_DRY=1 (or make -n) prints the decisions only.
REVB_STAMPS = $(REVB_WORK)/stamps
REVB_LOCK   = $(REVB_STAMPS)/.lock

# Inputs of the synthesis: the copy's RTL (design.json's list) and
# constraints, the SDC that ORFS reads (config.mk's SDC_FILE), flow/config.mk.
# Named when the recipe runs, after eco/apply.sh has written the copy.
REVB_SYNTH_INPUTS = $(FLOW_CONFIG) $(REVB)/design.json $(REVB_RTL) \
                    $(sort $(wildcard $(REVB)/constraints/*)) constraints/pelotas_dse.sdc
# Inputs of the ECO besides the netlist and the base database, which enter by
# their SHA-256 in the record: the script, what it runs and sources
# (scripts/eco_patch.py, FASTROUTE_TCL, load_design's LAYER_PARASITICS_FILE)
# and flow/config.mk.
REVB_ECO_INPUTS = flow/eco_revb.tcl flow/route_guides.tcl $(FLOW_CONFIG) scripts/eco_patch.py flow/fastroute.tcl flow/set_rc.tcl \
                  flow/macro_diodes.tcl flow/macro_diodes_eco.tcl
REVB_SYNTH_OUT  = $(REVB_RESULTS)/1_2_yosys.v $(REVB_RESULTS)/1_synth.odb
REVB_ECO_OUT    = $(REVB_ODB) $(REVB_RESULTS)/6_final.sdc $(REVB_RESULTS)/6_final.gds

# The synthesis stamp has its own rule, because its list of inputs exists
# only once eco/apply.sh has written the copy. The + runs it under make -n
# too: it only hashes.
$(REVB_STAMPS)/revb_synth.sha: revb FORCE
	+@mkdir -p $(@D); new=$@.$$$$.new; test -n "$(REVB_RTL)" || { echo "no RTL listed in $(REVB)/design.json"; exit 1; }; \
	sha256sum $(REVB_SYNTH_INPUTS) > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

$(eval $(call flow_stamp_rule,$(REVB_STAMPS)/revb_eco.sha,$(REVB_ECO_INPUTS)))

# synthesis of the patched copy with the base settings
revb-synth: revb $(REVB_STAMPS)/revb_synth.sha
	$(call flow_stage,$(REVB_STAMPS)/revb_synth.done,,$(REVB_SYNTH_OUT),,$(REVB_LOCK),\
	    $(REVB_ORFS) clean_synth >/dev/null && $(REVB_ORFS) synth)

# ECO, final report and GDS. The base database is only read, and copied under
# the base flow's lock, so that a base stage being redone side by side is not
# read half written.
revb-eco: revb-synth $(REVB_STAMPS)/revb_eco.sha
	@test -r $(REVB_BASE_ODB) -a -r $(REVB_BASE_SDC) || { echo "no base database at $(REVB_BASE_ODB)"; exit 1; }
	$(call flow_stage,$(REVB_STAMPS)/revb_eco.done,$(REVB_RESULTS)/1_2_yosys.v $(REVB_BASE_ODB) $(REVB_BASE_SDC),$(REVB_ECO_OUT),,$(REVB_LOCK),\
	    rm -f $(REVB_RESULTS)/6_* && mkdir -p $(dir $(FLOW_LOCK)) && \
	    flock $(FLOW_LOCK) cp $(REVB_BASE_ODB) $(REVB_BASE_SDC) $(REVB_RESULTS)/ && \
	    mv $(REVB_RESULTS)/$(notdir $(REVB_BASE_ODB)) $(REVB_RESULTS)/6_0_base.odb && \
	    mv $(REVB_RESULTS)/$(notdir $(REVB_BASE_SDC)) $(REVB_RESULTS)/6_0_base.sdc && \
	    $(REVB_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_revb.tcl RUN_LOG_NAME_STEM=6_0_eco_revb run && \
	    test -e $(REVB_RESULTS)/6_1_fill.odb && \
	    $(REVB_ORFS) do-6_report do-gds && \
	    cp $(REVB_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/6_final.sdc)

# Fill of the ECO's GDS. The base's fill stays wherever the layout is the
# base's, TopMetal1 and TopMetal2 everywhere, and Metal1 to Metal5 and Activ
# are drawn again only in the grid cells around what the ECO changed.
REVB_FILL_GDS   = $(REVB_RESULTS)/6_filled.gds
REVB_FILL_CLOCK = $(REVB_RESULTS)/clock_wires.txt
REVB_BASE_FILL  ?= $(dir $(REVB_BASE_ODB))6_filled.gds
REVB_BASE_CLOCK ?= $(dir $(REVB_BASE_ODB))clock_wires.txt
$(eval $(call flow_stamp_rule,$(REVB_STAMPS)/revb_fill.sha,flow/fill.py flow/clock_wires.py))
.PHONY: revb-fill
revb-fill: revb-eco $(REVB_STAMPS)/revb_fill.sha
	@test -r $(REVB_BASE_FILL) -a -r $(REVB_BASE_CLOCK) || { echo "no filled base GDS at $(REVB_BASE_FILL)"; exit 1; }
	$(call flow_stage,$(REVB_STAMPS)/revb_fill.done,$(REVB_ODB) $(REVB_RESULTS)/6_final.gds $(REVB_BASE_FILL) $(REVB_BASE_CLOCK),\
	    $(REVB_FILL_GDS) $(REVB_FILL_CLOCK) $(REVB_RESULTS)/fill.txt,,$(REVB_LOCK),\
	    rm -f $(REVB_FILL_GDS) $(REVB_FILL_CLOCK) $(REVB_RESULTS)/fill.txt && \
	    openroad -python -no_init -no_splash -exit flow/clock_wires.py $(REVB_ODB) $(REVB_FILL_CLOCK) && \
	    $(FILL_PYTHON) flow/fill.py --gds $(REVB_RESULTS)/6_final.gds --clock-wires $(REVB_FILL_CLOCK) \
	        --base $(REVB_BASE_FILL) --base-clock-wires $(REVB_BASE_CLOCK) \
	        --out $(REVB_FILL_GDS) --report $(REVB_RESULTS)/fill.txt)

# TopVia1 to TopMetal2 with their fill as the base's (sign-off's frozen check
# reads the databases, which carry no fill)
.PHONY: revb-top-check test-compare-top-layers
revb-top-check:
	$(FILL_PYTHON) scripts/compare_top_layers.py $(REVB_BASE_FILL) $(REVB_FILL_GDS)

# the comparison must fail on a moved fill shape, a lost cut and an unfilled base
test-compare-top-layers:
	COMPARE_BASE=$(REVB_BASE_FILL) COMPARE_REVISED=$(REVB_FILL_GDS) PYTHON_EXE=$(FILL_PYTHON) \
	    tests/compare_top_layers/run.sh

# standard cells added, resized, moved or removed against the base
revb-check:
	python3 scripts/eco_cells.py --base $(REVB_BASE_ODB) --eco $(REVB_ODB) --budget $(REVB_BUDGET) \
	    --report $(REVB_WORK)/eco_cells.txt

# the budget check must fail on a lowered budget and on a patch over it
test-eco-cells:
	ECO_BASE_ODB=$(REVB_BASE_ODB) ECO_ODB=$(REVB_ODB) tests/eco_cells/run.sh

# the patch finder must reject a patch that fresh patterns disprove
test-eco-patch:
	ECO_BASE_V=$(REVB_OBJECTS)/eco_revb/base.v ECO_REVISED_V=$(REVB_RESULTS)/1_2_yosys.v tests/eco_patch/run.sh

# scan shift through all nine chains of the ECO database
revb-scan:
	python3 scripts/scan_shift_sim.py --odb $(REVB_ODB) --work build/eco/revb_scan_shift --jobs $(REVB_CORES)

# logic checks of the ECO layout against the revision-B netlist
revb-signoff:
	signoff run $(REVB_CONFIG) -D copy=$(REVB) -D revb_flow=$(REVB_WORK) -D base_odb=$(REVB_BASE_ODB) \
	    --only lock,design,bench,equiv,frozen -j $(REVB_CORES) --out build/signoff/revb_eco
