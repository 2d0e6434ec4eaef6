# ---------------------------------------------------------------------------
# Makefile : Willet-FEC build, test and sign-off
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
PYTHON      ?= python3
SIGNOFF_CFG := signoff/willet_fec.toml
SIGNOFF_JOBS ?= 12
UNITS       := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/unit/*/files.f))))

.PHONY: all test ci ci-rtl ci-flow unit model-test cases-check bench mutants coverage four-state checks-selftest \
        scan-shift check-gds clock-report check-views check-views-planted project-checks signoff clean

all: test

# ---------------------------------------------------------------------------
# Tests that CI runs
# ---------------------------------------------------------------------------

test: model-test cases-check unit bench

# CI runs two lanes side by side, each a serial make with its own thread count: the RTL checks and the
# flow through placement. The kit comes first because the GDS layer check reads its layer map. Each
# lane's output is held back and printed in one piece when that lane ends.
CI_FLOW_THREADS ?= 10
CI_SIGNOFF_JOBS ?= 5
CI_CHECK_THREADS ?= 3

ci: check-kit
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-rtl ci-flow

ci-rtl:
	$(call lane,SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS),test mutants coverage four-state checks-selftest)

# The placed reports, the early sign-off and the floorplan check only read the placed database, so they
# run side by side once it exists.
ci-flow:
	$(call lane,FLOW_THREADS=$(CI_FLOW_THREADS) SIGNOFF_JOBS=$(CI_FLOW_THREADS),$(FLOW_BUILD)/3_place.odb,1)
	$(call lane,FLOW_THREADS=$(CI_CHECK_THREADS) SIGNOFF_JOBS=$(CI_CHECK_THREADS),place early check-floorplan,3)

# Arguments: thread settings, targets, jobs (one by default)
define lane
	@echo "$@: $(2) with $(1)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(or $(3),1) $(1) $(2); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$@: exit $$status after $$(( seconds / 60 )) min $$(( seconds % 60 )) s"; \
	exit $$status
endef

model-test:
	cd model && $(PYTHON) -m unittest test_model

# The committed vectors must equal what the model makes now
cases-check:
	rm -rf build/cases
	$(PYTHON) tests/cases/make_cases.py --out build/cases
	@set -e; for d in build/cases/*/; do diff -r $$d tests/cases/$$(basename $$d); done
	@echo "cases-check: committed vectors match the model"

unit:
	@set -e; for u in $(UNITS); do VERILATOR_JOBS=$(SIGNOFF_JOBS) scripts/unit_test.sh $$u; done

bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CFG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CFG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

# Whole RTL from unknown state in Icarus; no control output may be unknown after reset
four-state:
	scripts/four_state.sh --out build/four_state

# Each project check fails once on its planted bad input
checks-selftest:
	$(PYTHON) tests/cases/gds_layers/make_gds.py --out build/gds_layers
	$(PYTHON) scripts/check_gds_layers.py build/gds_layers/clean.gds
	! $(PYTHON) scripts/check_gds_layers.py build/gds_layers/stray_m8.gds
	! $(PYTHON) scripts/check_gds_layers.py build/gds_layers/no_top.gds
	! $(PYTHON) scripts/check_gds_layers.py build/gds_layers/truncated.gds
	! scripts/four_state.sh --plant ack --out build/four_state_ack
	$(PYTHON) tests/cases/views/make_views.py --out build/views_case
	$(VIEWS_CASE) VIEWS_STEP=pins   VIEWS_DIR=build/views_case/clean $(CHECK_VIEWS)
	$(VIEWS_CASE) VIEWS_STEP=routed VIEWS_DIR=build/views_case/clean $(CHECK_VIEWS)
	$(VIEWS_CASE) VIEWS_STEP=model  VIEWS_DIR=build/views_case/clean $(CHECK_VIEWS)
	! $(VIEWS_CASE) VIEWS_STEP=pins  VIEWS_DIR=build/views_case/moved_pin $(CHECK_VIEWS)
	! $(VIEWS_CASE) VIEWS_STEP=model VIEWS_DIR=build/views_case/shifted_arc $(CHECK_VIEWS)
	! $(VIEWS_CASE) VIEWS_STEP=model VIEWS_DIR=build/views_case/unknown_sdc_line $(CHECK_VIEWS)
	! $(VIEWS_CASE) VIEWS_STEP=pins  VIEWS_DIR=build/views_case/missing $(CHECK_VIEWS)

# View check: openroad runs scripts/check_views.tcl one step a session. The case is a seven-cell block
# with its own views, made by tests/cases/views/make_views.py, timed at the slow corner without parasitics.
CHECK_VIEWS = FLOW_THREADS=$(FLOW_THREADS) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/check_views.tcl
VIEWS_CASE  = FLOW_BUILD=build/views_case VIEWS_TOP=mini VIEWS_DB=build/views_case/mini.odb VIEWS_SPEF=none \
              VIEWS_SDC=build/views_case/mini.sdc VIEWS_OUT=build/views_case/check VIEWS_CORNER=slow

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------

-include flow/flow.mk

# ---------------------------------------------------------------------------
# Project checks on the final layout
# ---------------------------------------------------------------------------
scan-shift: $(FLOW_BUILD)/6_final.odb
	scripts/scan_shift.sh --db $(FLOW_BUILD)/6_final.odb --out build/scan_shift

scan-shift-cut: $(FLOW_BUILD)/6_final.odb
	! scripts/scan_shift.sh --db $(FLOW_BUILD)/6_final.odb --out build/scan_shift_cut --cut 3

check-gds: $(FLOW_BUILD)/6_final.gds
	$(PYTHON) scripts/check_gds_layers.py $(FLOW_BUILD)/6_final.gds

clock-report: $(FLOW_BUILD)/6_final_func_timing.rpt
	CLOCK_DB=$(FLOW_BUILD)/6_final.odb CLOCK_SPEF=$(FLOW_BUILD)/6_final_func.spef CLOCK_REPORT=$(FLOW_BUILD)/clock_report.rpt \
	    FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) openroad -no_init -no_splash -exit scripts/clock_report.tcl

# The routed tables take a few minutes a corner and are kept in build/check_views until the layout changes.
check-views: views build/check_views/routed_slow.tsv build/check_views/routed_fast.tsv
	FLOW_BUILD=$(FLOW_BUILD) VIEWS_STEP=pins $(CHECK_VIEWS)
	FLOW_BUILD=$(FLOW_BUILD) VIEWS_STEP=model VIEWS_CORNER=slow $(CHECK_VIEWS)
	FLOW_BUILD=$(FLOW_BUILD) VIEWS_STEP=model VIEWS_CORNER=fast $(CHECK_VIEWS)

# The same faults planted in copies of the block's own views; each run must fail.
check-views-planted: views build/check_views/routed_slow.tsv
	$(PYTHON) tests/cases/views/make_views.py --plant-only $(FLOW_BUILD) --out build/views_planted
	! FLOW_BUILD=$(FLOW_BUILD) VIEWS_STEP=pins VIEWS_DIR=build/views_planted/moved_pin $(CHECK_VIEWS)
	! FLOW_BUILD=$(FLOW_BUILD) VIEWS_STEP=model VIEWS_CORNER=slow VIEWS_DIR=build/views_planted/shifted_arc \
	    VIEWS_OUT=build/views_planted/check VIEWS_TABLES=build/check_views $(CHECK_VIEWS)

build/check_views/routed_%.tsv: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/willet_fec_func.sdc $(FLOW_BUILD)/6_final_func_timing.rpt \
                                scripts/check_views.tcl $(SDC_FILES)
	FLOW_BUILD=$(FLOW_BUILD) VIEWS_STEP=routed VIEWS_CORNER=$* $(CHECK_VIEWS)

project-checks: checks-selftest check-gds scan-shift clock-report check-views four-state check-floorplan

# ---------------------------------------------------------------------------
# Full sign-off, from a clean checkout
# ---------------------------------------------------------------------------
# The project checks run first; the signoff verdict is the last line. SIGNOFF_ARGS passes the run's own
# options: the run of record takes --record, which writes runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: gds report views project-checks
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

clean:
	rm -rf build/*
