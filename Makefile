# ============================================================================
# Makefile : rdoq build, tests, flow and hand-off views
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/rdoq.toml
JOBS    ?= 8

# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

.PHONY: all test ci model-test cases bench lanes8 signoff-ci signoff clean

all: test

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest discover -s model -v

cases:
	$(PYTHON) model/gen_cases.py

# ----------------------------------------------------------------------------
# Bench on RTL
# ----------------------------------------------------------------------------

bench:
	tests/run_bench.sh

lanes8:
	tests/lanes.sh 8

# ----------------------------------------------------------------------------
# Sign-off groups run at every landing
# ----------------------------------------------------------------------------

signoff-ci:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Whole sign-off, both modes at every corner, on the routed database, then
# the project's own checks and reports on the same database. Every part runs
# even when an earlier one fails, and the target fails if any did.
FINAL_SCRIPTS := final-checks network-report port-clock-report clock-arrival-report utilization-report

signoff: gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k $(FINAL_SCRIPTS) || status=1; \
	exit $$status

include flow/flow.mk
include tests/checks.mk
include flow/reports.mk

# ----------------------------------------------------------------------------
# Test command of the README
# ----------------------------------------------------------------------------

test: model-test signoff-ci lanes8 ci-flow

ci: test

clean:
	rm -rf build/tb build/lanes4 build/lanes8 build/signoff
