# Pelotas-DSE hand-off: pin table and views for the chip team
#
# Both targets read whatever final database HANDOFF_ODB names and never start
# the flow, so that a hand-off can't rebuild a signed-off layout by accident.

HANDOFF_ODB     ?= $(SIGNOFF_ODB)
HANDOFF_GDS     ?= $(HANDOFF_ODB:6_final.odb=6_filled.gds)
HANDOFF_REV     ?= base
HANDOFF_DIR     ?= build/handoff/$(HANDOFF_REV)
HANDOFF_JOBS    ?= 3
PIN_TABLE       ?= doc/pins.rst
PIN_TABLE_SOURCE ?= $(HANDOFF_ODB)

.PHONY: pin-table handoff handoff-all

# pin table
pin-table:
	@test -f $(HANDOFF_ODB) || { echo "pin-table: no database $(HANDOFF_ODB)"; exit 1; }
	openroad -python -no_init -no_splash -exit scripts/pin_table.py $(HANDOFF_ODB) $(PIN_TABLE) \
	    --source "$(PIN_TABLE_SOURCE)" --command "make pin-table"

# views
# Every timing view is written in an OpenROAD session of its own, one mode
# and corner each, because with several corners loaded OpenROAD gives the
# fast model the slow corner's clock-to-output. The SDC views too are one a
# mode and corner (MODE_CORNER_sdc), since the reference register that the
# constraints pick for the port delays differs by corner; func_typ_sdc also
# writes the LEF abstract and the netlists.
HANDOFF_TIMING = func_slow func_typ func_fast shift_slow shift_typ shift_fast \
	func_slow_sdc func_typ_sdc func_fast_sdc shift_slow_sdc shift_typ_sdc shift_fast_sdc

HANDOFF_SESSION = env VIEWS_ODB=$(HANDOFF_ODB) VIEWS_DIR=$(HANDOFF_DIR) sh -c ' \
	/usr/bin/time -f "$$0: %e s, %M kB" -o $(HANDOFF_DIR)/logs/$$0.time \
	    env VIEWS_STEP=$$0 openroad -threads 1 -no_init -no_splash -exit flow/write_views.tcl \
	    > $(HANDOFF_DIR)/logs/$$0.log 2>&1; \
	status=$$?; cat $(HANDOFF_DIR)/logs/$$0.time; \
	[ $$status -eq 0 ] || echo "$$0: FAIL (exit $$status), see $(HANDOFF_DIR)/logs/$$0.log"; \
	exit $$status'

handoff:
	@test -f $(HANDOFF_ODB) || { echo "handoff: no database $(HANDOFF_ODB)"; exit 1; }
	@test -f $(HANDOFF_GDS) || { echo "handoff: no GDS $(HANDOFF_GDS)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/pelotas_dse.gds
	$(HANDOFF_SESSION) parasitics
	printf '%s\n' $(HANDOFF_TIMING) | xargs -P $(HANDOFF_JOBS) -n 1 $(HANDOFF_SESSION)
	cd $(HANDOFF_DIR) && sha256sum $(abspath $(HANDOFF_ODB)) pelotas_dse* > SHA256SUMS
	@echo "handoff: views of $(HANDOFF_ODB) in $(HANDOFF_DIR)"

# checks of the views against the whole sign-off run of the same database
# (SPEF, clock-to-output order of the models, flat timing, read-back)
CHECK_VIEWS_SIGNOFF ?= $(if $(filter revb,$(HANDOFF_REV)),build/signoff/revb_full,build/signoff/full)
.PHONY: check-views test-check-views
check-views:
	python3 scripts/check_views.py $(HANDOFF_DIR) $(CHECK_VIEWS_SIGNOFF) --work $(HANDOFF_DIR)/check

# the views check must fail on bad views and on an unreadable sign-off report
test-check-views:
	CHECK_VIEWS_DIR=$(HANDOFF_DIR) CHECK_VIEWS_SIGNOFF=$(CHECK_VIEWS_SIGNOFF) tests/check_views/run.sh

# the views of both revisions from their final databases, each checked:
# the base layout that signoff/pelotas_dse.toml judges, and revision B's ECO
handoff-all:
	$(MAKE) --no-print-directory handoff HANDOFF_ODB=$(SIGNOFF_ODB) HANDOFF_REV=base
	$(MAKE) --no-print-directory check-views HANDOFF_REV=base
	$(MAKE) --no-print-directory handoff HANDOFF_ODB=$(REVB_ODB) HANDOFF_REV=revb
	$(MAKE) --no-print-directory check-views HANDOFF_REV=revb

# every port arc of the views against an earlier release's views of the same
# revision (ARCS_OLD: a folder with base/ and revb/ as make handoff-all
# leaves them under build/handoff, for instance from a checkout of v1.0)
ARCS_OLD ?=
.PHONY: compare-arcs test-compare-arcs
compare-arcs:
	@test -n "$(ARCS_OLD)" || { echo "compare-arcs: set ARCS_OLD to the earlier release's hand-off folder"; exit 1; }
	python3 scripts/compare_port_arcs.py $(ARCS_OLD)/$(HANDOFF_REV) $(HANDOFF_DIR) \
	    --out $(HANDOFF_DIR)/port_arcs_against_old.txt

# the comparison must fail on a missing view and on a lost arc
test-compare-arcs:
	COMPARE_VIEWS=$(HANDOFF_DIR) tests/compare_port_arcs/run.sh
