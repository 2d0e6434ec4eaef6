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
	$(PYTHON) scripts/check_abstract.py --tech $(CASE_TECH_LEF) build/views_case/clean/mini.lef
	$(VIEWS_CASE) VIEWS_STEP=routed VIEWS_DIR=build/views_case/clean $(CHECK_VIEWS)
	$(VIEWS_CASE) VIEWS_STEP=sdc    VIEWS_DIR=build/views_case/clean $(CHECK_VIEWS)
	$(VIEWS_CASE) VIEWS_STEP=model  VIEWS_DIR=build/views_case/clean $(CHECK_VIEWS)
	! $(VIEWS_CASE) VIEWS_STEP=pins  VIEWS_DIR=build/views_case/moved_pin $(CHECK_VIEWS)
	! $(PYTHON) scripts/check_abstract.py --tech $(CASE_TECH_LEF) build/views_case/abstract_gap/mini.lef
	! $(VIEWS_CASE) VIEWS_STEP=model VIEWS_DIR=build/views_case/optimistic_arc $(CHECK_VIEWS)
	! $(VIEWS_CASE) VIEWS_STEP=model VIEWS_DIR=build/views_case/late_only $(CHECK_VIEWS)
	! $(VIEWS_CASE) VIEWS_STEP=sdc   VIEWS_DIR=build/views_case/sdc_without_derates $(CHECK_VIEWS)
	! $(VIEWS_CASE) VIEWS_STEP=model VIEWS_DIR=build/views_case/unknown_sdc_line $(CHECK_VIEWS)
	! $(VIEWS_CASE) VIEWS_STEP=pins  VIEWS_DIR=build/views_case/missing $(CHECK_VIEWS)
	rm -rf $(FLOW_CHECKS_DIR) && mkdir -p $(FLOW_CHECKS_DIR)
	CHECK_CASE=share_at_limit $(FLOW_CHECKS)
	CHECK_CASE=clock_within   $(FLOW_CHECKS)
	CHECK_CASE=shift_timed    $(FLOW_CHECKS)
	! CHECK_CASE=share_over          $(FLOW_CHECKS) > $(FLOW_CHECKS_DIR)/share_over.log && grep "FAIL: SLVT share" $(FLOW_CHECKS_DIR)/share_over.log
	! CHECK_CASE=skew_over           $(FLOW_CHECKS) > $(FLOW_CHECKS_DIR)/skew_over.log && grep "CLOCK REPORT FAIL: .* register skew" $(FLOW_CHECKS_DIR)/skew_over.log
	! CHECK_CASE=sram_outside        $(FLOW_CHECKS) > $(FLOW_CHECKS_DIR)/sram_outside.log && grep "CLOCK REPORT FAIL: .* is outside" $(FLOW_CHECKS_DIR)/sram_outside.log
	! CHECK_CASE=shift_unconstrained $(FLOW_CHECKS) > $(FLOW_CHECKS_DIR)/shift_unconstrained.log && grep "FAIL: shift has" $(FLOW_CHECKS_DIR)/shift_unconstrained.log

# Limit checks of the flow on planted figures (tests/cases/flow_checks/flow_checks.tcl): the SLVT share of
# a 25-cell block, the clock report's register skew and SRAM window, and the placed report's check_setup
# listing in shift. Each planted run must fail and print its own FAIL line, which grep shows. A session
# stopped by a Tcl error prints none, so it cannot pass for a planted failure.
FLOW_CHECKS_DIR = build/flow_checks
FLOW_CHECKS     = FLOW_BUILD=$(FLOW_CHECKS_DIR) FLOW_THREADS=1 CHECK_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
                  openroad -no_init -no_splash -exit tests/cases/flow_checks/flow_checks.tcl

# View check: openroad runs scripts/check_views.tcl one step a session. The case is a seven-cell block
# with its own views, made by tests/cases/views/make_views.py with the flow's view stages, timed in func
# at the slow corner without parasitics.
CHECK_VIEWS = FLOW_THREADS=$(FLOW_THREADS) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/check_views.tcl
VIEWS_CASE  = FLOW_BUILD=build/views_case VIEWS_TOP=mini VIEWS_DB=build/views_case/mini.odb VIEWS_SPEF=none \
              VIEWS_SDC=build/views_case/mini.sdc VIEWS_OUT=build/views_case/check VIEWS_MODE=func VIEWS_CORNER=slow
CASE_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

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

# One block session a mode and corner for each of the routed tables and the hand-off SDC comparisons,
# a short chip-of-one session for each pair of models. Each passing step leaves a stamp in
# build/check_views, so a rerun repeats only what its inputs changed.
VIEWS_TECH_LEF = $(KIT_DIR)/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_OF = VIEWS_MODE=$(word 1,$(subst _, ,$(1))) VIEWS_CORNER=$(word 2,$(subst _, ,$(1)))
VIEW_CHECKS = build/check_views/pins.pass \
              $(foreach view,$(MODEL_VIEWS),build/check_views/sdc_$(view).pass build/check_views/model_$(view).pass)

check-views: $(VIEW_CHECKS)
	@echo "check-views: abstract, $(words $(MODEL_VIEWS)) hand-off SDCs and $(words $(MODEL_VIEWS)) pairs of models pass"

build/check_views/pins.pass: $(FLOW_BUILD)/willet_fec.lef $(FLOW_BUILD)/6_final.odb scripts/check_views.tcl scripts/check_abstract.py
	FLOW_BUILD=$(FLOW_BUILD) VIEWS_STEP=pins $(CHECK_VIEWS)
	$(PYTHON) scripts/check_abstract.py --tech $(VIEWS_TECH_LEF) $(FLOW_BUILD)/willet_fec.lef
	touch $@

build/check_views/routed_%.tsv: $(FLOW_BUILD)/6_final_func_timing.rpt scripts/check_views.tcl $(SDC_FILES)
	FLOW_BUILD=$(FLOW_BUILD) VIEWS_STEP=routed $(call VIEWS_OF,$*) $(CHECK_VIEWS)

build/check_views/sdc_%.pass: build/check_views/routed_%.tsv $(FLOW_BUILD)/willet_fec_%.sdc
	FLOW_BUILD=$(FLOW_BUILD) VIEWS_STEP=sdc $(call VIEWS_OF,$*) $(CHECK_VIEWS)
	touch $@

build/check_views/model_%.pass: build/check_views/routed_%.tsv $(FLOW_BUILD)/willet_fec_%.sdc $(FLOW_BUILD)/willet_fec.lef \
                                $(FLOW_BUILD)/willet_fec_%_early.lib $(FLOW_BUILD)/willet_fec_%_late.lib
	FLOW_BUILD=$(FLOW_BUILD) VIEWS_STEP=model $(call VIEWS_OF,$*) $(CHECK_VIEWS)
	touch $@

# The faults of the view check planted in copies of the block's own views (tests/cases/views/make_views.py);
# each run must fail: a pin moved, an input's setup 10 ps optimistic, the early model of the outputs made
# the late one, a gap in the M3 obstruction, and the func SDC at the slow corner without its derates.
PLANTED = build/views_planted
check-views-planted: views build/check_views/routed_func_slow.tsv
	$(PYTHON) tests/cases/views/make_views.py --plant-only $(FLOW_BUILD) --out $(PLANTED)
	! FLOW_BUILD=$(FLOW_BUILD) VIEWS_STEP=pins VIEWS_DIR=$(PLANTED)/moved_pin $(CHECK_VIEWS)
	! FLOW_BUILD=$(FLOW_BUILD) VIEWS_STEP=model $(call VIEWS_OF,func_slow) VIEWS_DIR=$(PLANTED)/optimistic_arc \
	    VIEWS_OUT=$(PLANTED)/check VIEWS_TABLES=build/check_views $(CHECK_VIEWS)
	! FLOW_BUILD=$(FLOW_BUILD) VIEWS_STEP=model $(call VIEWS_OF,func_slow) VIEWS_DIR=$(PLANTED)/late_only \
	    VIEWS_OUT=$(PLANTED)/check VIEWS_TABLES=build/check_views $(CHECK_VIEWS)
	! $(PYTHON) scripts/check_abstract.py --tech $(VIEWS_TECH_LEF) $(PLANTED)/abstract_gap/willet_fec.lef
	! FLOW_BUILD=$(FLOW_BUILD) VIEWS_STEP=sdc $(call VIEWS_OF,func_slow) VIEWS_DIR=$(PLANTED)/sdc_without_derates \
	    VIEWS_OUT=$(PLANTED)/check VIEWS_TABLES=build/check_views $(CHECK_VIEWS)
	@echo "check-views-planted: each planted fault failed the view check"

project-checks: checks-selftest check-gds scan-shift clock-report check-views check-views-planted four-state check-floorplan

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
