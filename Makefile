# ---------------------------------------------------------------------------
# Makefile : Willet-FEC build, test and sign-off
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
PYTHON      ?= python3
SIGNOFF_CFG := signoff/willet_fec.toml
SIGNOFF_JOBS ?= 12
UNITS       := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/unit/*/files.f))))

.PHONY: all test ci unit model-test cases-check bench mutants coverage signoff clean

all: test

# ---------------------------------------------------------------------------
# Tests that CI runs
# ---------------------------------------------------------------------------

test: model-test cases-check unit bench

ci: test mutants place early check-floorplan

model-test:
	cd model && $(PYTHON) -m unittest test_model

# The committed vectors must equal what the model makes now
cases-check:
	rm -rf build/cases
	$(PYTHON) tests/cases/make_cases.py --out build/cases
	@set -e; for d in build/cases/*/; do diff -r $$d tests/cases/$$(basename $$d); done
	@echo "cases-check: committed vectors match the model"

unit:
	@set -e; for u in $(UNITS); do scripts/unit_test.sh $$u; done

bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CFG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CFG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------

-include flow/flow.mk

# ---------------------------------------------------------------------------
# Full sign-off, from a clean checkout
# ---------------------------------------------------------------------------

signoff:
	signoff run $(SIGNOFF_CFG)

clean:
	rm -rf build/*
