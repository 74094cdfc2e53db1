# Pelotas-DSE block build
SHELL := /bin/bash
CONFIG := signoff/pelotas_dse.toml
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all model cases bench mutants function early check-floorplan ci signoff own-checks clean

all: place

# reference model and its checks
model:
	python3 model/check_labeling.py
	python3 model/labeling_rule.py

cases:
	python3 model/gen_cases.py
	python3 model/gen_bench_cases.py

# sign-off groups used while working; each --only run gets its own folder
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# equivalence proofs of the two control mutants that no bench run catches,
# each with a real fault that the same proof must reject
.PHONY: mutant-proofs
mutant-proofs:
	tests/formal/run_proofs.sh build/formal

# flow stages (synth, floorplan, place, cts, route, final)
include flow/flow.mk

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

# first frame after power-up, four-state RTL simulation
.PHONY: powerup
powerup:
	tests/powerup/run.sh tests/cases/c04 build/powerup

# continuous integration: function, power-up, flow through global placement, early constraints, floorplan targets,
# the antenna diodes' insertion on the placed database and the strict antenna check's own test
ci: model function powerup early check-floorplan test-macro-diodes test-antenna-strict

# every SRAM input and every gate that an SRAM drives with a diffusion in reach
MACRO_HALO := $(shell sed -n 's/^export PELOTAS_MACRO_HALO *= *//p' flow/config.mk)
DIODE_CHECK_ODB ?= $(SIGNOFF_ODB)
.PHONY: check-macro-diodes
check-macro-diodes:
	DIODE_CHECK_ODB=$(DIODE_CHECK_ODB) DIODE_CHECK_REPORT=$(DIODE_CHECK_ODB:.odb=_macro_diodes.rpt) \
	    PELOTAS_FLOW_DIR=$(CURDIR)/flow PELOTAS_MACRO_HALO=$(MACRO_HALO) \
	    openroad -exit -no_init -no_splash scripts/check_macro_diodes.tcl

# antenna diodes at the SRAMs: the route stage's hook (flow/macro_diodes_grt.tcl)
# run on the placed database in memory; before it the completeness check must
# find points without a diode, after it none. The padding is ORFS's default,
# which flow/config.mk keeps.
.PHONY: test-macro-diodes
test-macro-diodes: place
	DIODE_TEST_ODB=$(PLACED_ODB) PELOTAS_FLOW_DIR=$(CURDIR)/flow PELOTAS_MACRO_HALO=$(MACRO_HALO) \
	    CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0 REPORTS_DIR=$(CURDIR)/build/tests/macro_diodes \
	    openroad -exit -no_init -no_splash scripts/test_macro_diodes.tcl

# Strict antenna check of a filled GDS with the SRAMs' own metal and gates
# (scripts/antenna_strict.sh), which neither sign-off's antenna check nor the
# kit's deck as shipped judges this way; ANTENNA_ODB names the instances
# under each marker. 798 s on the whole block with four threads (r80).
ANTENNA_ODB ?= $(SIGNOFF_ODB)
ANTENNA_GDS ?= $(ANTENNA_ODB:6_final.odb=6_filled.gds)
ANTENNA_OUT ?= build/own/antenna_strict
ANTENNA_JOBS ?= 4
.PHONY: antenna-strict test-antenna-strict
antenna-strict:
	@mkdir -p $(ANTENNA_OUT); \
	ANTENNA_ODB=$(ANTENNA_ODB) ANTENNA_INSTANCES=$(ANTENNA_OUT)/instances.txt \
	    openroad -exit -no_init -no_splash scripts/antenna_instances.tcl > $(ANTENNA_OUT)/instances.log 2>&1 \
	    || { cat $(ANTENNA_OUT)/instances.log; echo "ANTENNA STRICT FAIL (no instance list)"; exit 1; }; \
	PYTHON_EXE=$(FILL_PYTHON) ANTENNA_JOBS=$(ANTENNA_JOBS) \
	    scripts/antenna_strict.sh $(ANTENNA_GDS) pelotas_dse $(ANTENNA_OUT) $(ANTENNA_OUT)/instances.txt

test-antenna-strict:
	PYTHON_EXE=$(FILL_PYTHON) tests/antenna_strict/run.sh build/tests/antenna_strict

# own checks on the final database, for what signoff does not measure
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb

own-checks:
	@failed=""; \
	python3 scripts/scan_shift_sim.py --odb $(FINAL_ODB) --work build/own/scan_shift --jobs $(NUM_CORES) \
	    || failed="$$failed scan_shift_sim"; \
	python3 scripts/reset_xsim.py --odb $(FINAL_ODB) --work build/own/reset_xsim \
	    || failed="$$failed reset_xsim"; \
	CHECK_ODB=$(FINAL_ODB) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	    || failed="$$failed check_floorplan"; \
	$(MAKE) --no-print-directory check-macro-diodes DIODE_CHECK_ODB=$(FINAL_ODB) \
	    || failed="$$failed macro_diodes"; \
	$(MAKE) --no-print-directory fill-density FILLED_GDS=$(FINAL_ODB:.odb=.gds) \
	    || failed="$$failed fill_density"; \
	$(MAKE) --no-print-directory fill-timing FILL_TIMING_ODB=$(FINAL_ODB) FILL_TIMING_OUT=build/own/fill_timing \
	    || failed="$$failed fill_timing"; \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; \
	echo "own checks PASS"

# density figures of a filled GDS and its fill's clearance to the outline
# (FILLED_GDS names the GDS before fill; the filled one lies beside it)
FILLED_GDS ?= $(FINAL_ODB:.odb=.gds)
.PHONY: fill-density test-fill-density
fill-density:
	@out=$(dir $(FILLED_GDS))fill_density.txt; \
	$(FILL_PYTHON) flow/probe/fill_density.py $(FILLED_GDS:6_final.gds=6_filled.gds) > $$out; status=$$?; \
	cat $$out; exit $$status

test-fill-density:
	PYTHON_EXE=$(FILL_PYTHON) tests/fill_density/run.sh

# timing of a routed database with and without its GDS's fill, extracted with
# the fill as grounded metal, where sign-off reads no fill
FILL_TIMING_ODB ?= $(SIGNOFF_ODB)
FILL_TIMING_GDS ?= $(FILL_TIMING_ODB:6_final.odb=6_filled.gds)
FILL_TIMING_OUT ?= build/own/fill_timing
.PHONY: fill-timing test-fill-timing
fill-timing:
	PYTHON_EXE=$(FILL_PYTHON) FILL_JOBS=$(NUM_CORES) scripts/fill_timing.sh $(FILL_TIMING_ODB) $(FILL_TIMING_GDS) $(FILL_TIMING_OUT)

test-fill-timing:
	PYTHON_EXE=$(FILL_PYTHON) FILL_JOBS=$(NUM_CORES) FILL_ODB=$(FILL_TIMING_ODB) FILL_GDS=$(FILL_TIMING_GDS) \
	    FILL_OUT=$(FILL_TIMING_OUT) tests/fill_timing/run.sh

# pictures of a filled GDS: the whole block, an SRAM edge and a channel mouth
PICTURES_GDS    ?= $(FILL_GDS)
PICTURES_PREFIX ?= build/pictures/fill
.PHONY: fill-pictures
fill-pictures:
	@mkdir -p $(dir $(PICTURES_PREFIX))
	$(FILL_PYTHON) scripts/fill_pictures.py $(PICTURES_GDS) --lyp $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    --out $(PICTURES_PREFIX)_layout.png --width 1400 \
	    --view $(PICTURES_PREFIX)_sram_edge.png 1490 735 1540 770 10,30 \
	    --view $(PICTURES_PREFIX)_channel_mouth.png 1770 490 1830 530 10,30,50,67

# The layout that is signed off, as signoff/pelotas_dse.toml names it: base
# (the flow's final database) or eco (the timing ECO of make eco). Revision B
# starts from the same database.
SIGNOFF_LAYOUT := $(shell sed -n 's/^layout *= *"\(.*\)"/\1/p' signoff/pelotas_dse.toml)
SIGNOFF_ODB     = $(FLOW_WORK)/results/ihp-sg13g2/pelotas_dse/$(SIGNOFF_LAYOUT)/6_final.odb
REVB_BASE_ODB  ?= $(SIGNOFF_ODB)
ifeq ($(SIGNOFF_LAYOUT),eco)
SIGNOFF_BUILD = fill
else
SIGNOFF_BUILD = final
endif
# make signoff RECORD=--record writes the figures to runs/signoff.csv
RECORD ?=
RELEASE ?=

# Both revisions are built and judged, each with the project's own checks.
# The own checks run whatever the verdict, and each verdict line is repeated
# after their output. A revision passes only on SIGNOFF PASS with its own
# checks passing. SIGNOFF OPEN exits 0, so the verdict line itself is read.
.PHONY: signoff-base signoff-revb release
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-base || failed="$$failed base"; \
	$(MAKE) --no-print-directory signoff-revb || failed="$$failed revb"; \
	for log in build/signoff/full.log build/signoff/revb_full.log; do \
	    echo "$$log: $$(grep '^SIGNOFF' $$log 2>/dev/null | tail -n 1)"; done; \
	if [ -n "$$failed" ]; then echo "make signoff FAIL:$$failed (not signed off)"; exit 1; fi; \
	echo "make signoff PASS (both verdicts SIGNOFF PASS, own checks PASS)"

signoff-base: $(SIGNOFF_BUILD)
	@mkdir -p build/signoff build/own; \
	failed=""; \
	$(MAKE) --no-print-directory antenna-strict ANTENNA_ODB=$(SIGNOFF_ODB) ANTENNA_OUT=build/own/antenna_strict \
	    > build/own/antenna_strict.log 2>&1 & antenna=$$!; \
	signoff run $(CONFIG) $(RECORD) $(RELEASE) -j $(NUM_CORES) --out build/signoff/full 2>&1 | tee build/signoff/full.log; \
	[ "$${PIPESTATUS[0]}" -eq 0 ] || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks FINAL_ODB=$(SIGNOFF_ODB) || failed="$$failed own-checks"; \
	wait $$antenna || failed="$$failed antenna_strict"; \
	echo "strict antenna check (build/own/antenna_strict.log):"; sed -n '/^antenna-/,$$p' build/own/antenna_strict.log; \
	verdict=$$(grep '^SIGNOFF' build/signoff/full.log | tail -n 1); \
	case "$$verdict" in \
	    "SIGNOFF PASS"*) ;; \
	    "SIGNOFF OPEN"*) failed="$$failed open"; echo "base: SIGNOFF OPEN, items of signoff/pending fail: not signed off" ;; \
	    *) failed="$$failed verdict" ;; \
	esac; \
	echo "base: $${verdict:-no verdict in build/signoff/full.log}"; \
	if [ -n "$$failed" ]; then echo "signoff-base FAIL:$$failed"; exit 1; fi

signoff-revb: revb-fill
	@mkdir -p build/signoff build/eco; \
	failed=""; \
	$(MAKE) --no-print-directory antenna-strict ANTENNA_ODB=$(REVB_ODB) ANTENNA_OUT=build/eco/revb_antenna_strict \
	    > build/eco/revb_antenna_strict.log 2>&1 & antenna=$$!; \
	signoff run $(REVB_CONFIG) -D copy=$(REVB) -D revb_flow=$(REVB_WORK) -D base_odb=$(REVB_BASE_ODB) \
	    $(RECORD) $(RELEASE) -j $(NUM_CORES) --out build/signoff/revb_full 2>&1 | tee build/signoff/revb_full.log; \
	[ "$${PIPESTATUS[0]}" -eq 0 ] || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory revb-check || failed="$$failed revb-check"; \
	$(MAKE) --no-print-directory revb-scan || failed="$$failed revb-scan"; \
	$(MAKE) --no-print-directory revb-top-check || failed="$$failed revb-top-check"; \
	$(MAKE) --no-print-directory fill-density FILLED_GDS=$(REVB_RESULTS)/6_final.gds || failed="$$failed fill_density"; \
	$(MAKE) --no-print-directory fill-timing FILL_TIMING_ODB=$(REVB_ODB) FILL_TIMING_OUT=build/eco/revb_fill_timing \
	    || failed="$$failed fill_timing"; \
	$(MAKE) --no-print-directory check-macro-diodes DIODE_CHECK_ODB=$(REVB_ODB) || failed="$$failed macro_diodes"; \
	wait $$antenna || failed="$$failed antenna_strict"; \
	echo "strict antenna check (build/eco/revb_antenna_strict.log):"; sed -n '/^antenna-/,$$p' build/eco/revb_antenna_strict.log; \
	verdict=$$(grep '^SIGNOFF' build/signoff/revb_full.log | tail -n 1); \
	case "$$verdict" in \
	    "SIGNOFF PASS"*) ;; \
	    "SIGNOFF OPEN"*) failed="$$failed open"; echo "revb: SIGNOFF OPEN, items of signoff/pending fail: not signed off" ;; \
	    *) failed="$$failed verdict" ;; \
	esac; \
	echo "revb: $${verdict:-no verdict in build/signoff/revb_full.log}"; \
	if [ -n "$$failed" ]; then echo "signoff-revb FAIL:$$failed"; exit 1; fi

# the release bars on both revisions, once make signoff has passed
release:
	$(MAKE) --no-print-directory signoff RELEASE=--release

clean:
	rm -rf build/flow build/signoff build/own

# revision B (4-connected labeling): a patched copy under build/eco
REVB := build/eco/revb
REVB_CONFIG := signoff/pelotas_dse_revb.toml

.PHONY: revb revb-model revb-bench

revb:
	eco/apply.sh $(REVB)

revb-model: revb
	cd $(REVB) && PYTHONDONTWRITEBYTECODE=1 python3 model/check_labeling.py --connectivity 4
	python3 -c 'import sys; word = int(open(sys.argv[1]).read().split()[-1], 16); \
	    print("c20 expected summary: %d regions, %d labels" % (word >> 50 & 1023, word >> 40 & 1023))' \
	    $(REVB)/tests/cases/c20/rec.hex

revb-bench: revb
	signoff run $(REVB_CONFIG) -D copy=$(REVB) --only lock,design,bench --out build/signoff/revb-bench
# clock structure and cost of a database (scripts/clock_cost.tcl): on
# sign-off's extraction by default, or on the flow's estimate with
# COST_SPEF_DIR= and COST_ESTIMATE=placement or global_routing
COST_ODB      ?= $(SIGNOFF_ODB)
COST_SPEF_DIR ?= build/signoff/full/parasitics
COST_ESTIMATE ?= placement
COST_ACTIVITY ?= build/signoff/full/activity/activity.tcl
COST_OUT      ?= build/clock_cost/clock_cost.txt
.PHONY: clock-cost
clock-cost:
	@mkdir -p $(dir $(COST_OUT))
	COST_ODB=$(COST_ODB) COST_SPEF_DIR=$(COST_SPEF_DIR) COST_ESTIMATE=$(COST_ESTIMATE) \
	    COST_ACTIVITY=$(COST_ACTIVITY) COST_OUT=$(COST_OUT) \
	    openroad -threads $(NUM_CORES) -exit -no_init -no_splash scripts/clock_cost.tcl

include flow/handoff.mk

include eco/revb.mk
