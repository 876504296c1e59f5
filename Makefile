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

.PHONY: all test ci model-test cases bench lanes8 signoff-ci signoff-ci-bench signoff-ci-coverage signoff-ci-mutants signoff clean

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

# Three runs side by side under make -j, each in a folder of its own because
# every run empties its folder first
CI_BENCH_JOBS    ?= 2
CI_COVERAGE_JOBS ?= 2
CI_MUTANTS_JOBS  ?= 2

signoff-ci: signoff-ci-bench signoff-ci-coverage signoff-ci-mutants

signoff-ci-bench:
	$(SIGNOFF) run $(CONFIG) -j $(CI_BENCH_JOBS) --only lock,design,bench --out build/signoff/ci-bench

signoff-ci-coverage:
	$(SIGNOFF) run $(CONFIG) -j $(CI_COVERAGE_JOBS) --only coverage --out build/signoff/ci-coverage

signoff-ci-mutants:
	$(SIGNOFF) run $(CONFIG) -j $(CI_MUTANTS_JOBS) --only mutants --out build/signoff/ci-mutants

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

# The parts run side by side, each into its own log, and every part runs to
# its end even when another fails. Their cores stay within 14 because the
# flow takes its 8 only in global placement, which starts after the 8-lane
# build (4 cores) has ended.
CI_PARTS := ci-flow signoff-ci-mutants signoff-ci-coverage signoff-ci-bench lanes8 model-test
CI_RUNS  := $(addprefix ci-part-,$(CI_PARTS))
CI_LOGS  := build/ci

.PHONY: $(CI_RUNS)

test:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	date +%s > $(CI_LOGS)/start
	$(MAKE) --no-print-directory -j $(words $(CI_PARTS)) $(CI_RUNS) || true
	@failed=0; \
	echo; \
	printf '%-20s %-6s %8s  %s\n' part result seconds log; \
	for part in $(CI_PARTS); do \
	  status=missing; seconds=-; \
	  [ -f $(CI_LOGS)/$$part.status ] && read status seconds < $(CI_LOGS)/$$part.status; \
	  if [ "$$status" = 0 ]; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-20s %-6s %8s  %s\n' $$part $$result $$seconds $(CI_LOGS)/$$part.log; \
	done; \
	echo "wall $$(( $$(date +%s) - $$(cat $(CI_LOGS)/start) )) s"; \
	for part in $(CI_PARTS); do \
	  if [ "$$(cut -d' ' -f1 $(CI_LOGS)/$$part.status 2>/dev/null)" != 0 ]; then \
	    echo; echo "---- $$part: end of $(CI_LOGS)/$$part.log"; tail -n 20 $(CI_LOGS)/$$part.log; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "CI PASS"; else echo "CI FAIL"; exit 1; fi

# Each part's exit status and seconds go to a status file for the summary
$(CI_RUNS): ci-part-%:
	@echo "$*: started, log in $(CI_LOGS)/$*.log"
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory $* > $(CI_LOGS)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds" > $(CI_LOGS)/$*.status; \
	if [ $$status -eq 0 ]; then echo "$*: pass in $$seconds s"; else echo "$*: FAIL (exit $$status) in $$seconds s"; fi

ci: test

clean:
	rm -rf build/tb build/lanes4 build/lanes8 build/signoff
