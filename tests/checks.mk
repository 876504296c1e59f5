# ============================================================================
# checks.mk : four-state, scan shift and SLVT share checks
# ============================================================================

CHECKS_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK       ?= $(CHECKS_ROOT)/build/checks
PYTHON            ?= python3

FOURSTATE_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
SCAN_DB           ?= $(FLOW_RESULTS)/3_3_place_gp.odb
SLVT_DB           ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: fourstate fourstate-fails scan-shift scan-shift-fails slvt-share slvt-share-fails regions regions-fails final-checks

# ----------------------------------------------------------------------------
# Four-state outputs after reset, on the synthesized netlist
# ----------------------------------------------------------------------------

fourstate: synth
	$(CHECKS_ROOT)/tests/fourstate.sh $(FOURSTATE_NETLIST) $(CHECKS_WORK)/fourstate

# The check must fail on a copy whose lvl_valid flop has an undriven D
fourstate-fails: synth
	rm -rf $(CHECKS_WORK)/fourstate_cut
	mkdir -p $(CHECKS_WORK)/fourstate_cut
	$(PYTHON) $(CHECKS_ROOT)/tests/fourstate_cut.py --port lvl_valid \
	  $(FOURSTATE_NETLIST) $(CHECKS_WORK)/fourstate_cut/netlist.v
	! $(CHECKS_ROOT)/tests/fourstate.sh $(CHECKS_WORK)/fourstate_cut/netlist.v $(CHECKS_WORK)/fourstate_cut \
	  > $(CHECKS_WORK)/fourstate_cut/run.log 2>&1
	grep -q '^FOURSTATE FAIL cycle [0-9]*: lvl_valid is unknown' $(CHECKS_WORK)/fourstate_cut/run.log
	@echo "fourstate-fails: the undriven lvl_valid flop was caught"

# ----------------------------------------------------------------------------
# Scan shift through all 16 chains, on the stitched netlist
# ----------------------------------------------------------------------------

scan-shift: global-place
	$(CHECKS_ROOT)/tests/scan_shift.sh $(SCAN_DB) $(CHECKS_WORK)/scan_shift

# A copy with one link broken must fail in the trace, and in the simulation
# when it is given the chains of the intact netlist
SCAN_BROKEN = $(CHECKS_WORK)/scan_shift_broken
SCAN_INTACT = $(if $(filter %.odb,$(SCAN_DB)),$(SCAN_WRITE_VERILOG),cp $(SCAN_DB) $(SCAN_BROKEN)/intact.v)
SCAN_WRITE_VERILOG = echo 'read_db $(SCAN_DB); write_verilog $(SCAN_BROKEN)/intact.v' > $(SCAN_BROKEN)/write_verilog.tcl && \
                     openroad -no_init -exit $(SCAN_BROKEN)/write_verilog.tcl > $(SCAN_BROKEN)/write_verilog.log 2>&1

scan-shift-fails: global-place
	rm -rf $(SCAN_BROKEN)
	mkdir -p $(SCAN_BROKEN)
	$(SCAN_INTACT)
	$(PYTHON) $(CHECKS_ROOT)/tests/scan_shift_chains.py $(SCAN_BROKEN)/intact.v --include $(SCAN_BROKEN)/intact.vh
	$(PYTHON) $(CHECKS_ROOT)/tests/scan_shift_break.py $(SCAN_BROKEN)/intact.v $(SCAN_BROKEN)/broken.v
	! $(CHECKS_ROOT)/tests/scan_shift.sh $(SCAN_BROKEN)/broken.v $(SCAN_BROKEN)/traced \
	  > $(SCAN_BROKEN)/traced.log 2>&1
	grep -q '^SCAN_SHIFT FAIL chain [0-9]*: .* reaches 0 scan inputs or ports' $(SCAN_BROKEN)/traced.log
	! SCAN_SHIFT_TABLE=$(SCAN_BROKEN)/intact.vh $(CHECKS_ROOT)/tests/scan_shift.sh \
	  $(SCAN_BROKEN)/broken.v $(SCAN_BROKEN)/simulated > $(SCAN_BROKEN)/simulated.log 2>&1
	grep -q '^SCAN_SHIFT FAIL chain [0-9]* cycle' $(SCAN_BROKEN)/simulated.log
	[ "$$(grep -c '^SCAN_SHIFT chain [0-9]*: .* [1-9][0-9]* mismatches' $(SCAN_BROKEN)/simulated.log)" -eq 1 ]
	@echo "scan-shift-fails: the broken link was caught by the trace and by the simulation"

# ----------------------------------------------------------------------------
# SLVT share of the placed cells
# ----------------------------------------------------------------------------

SLVT_SHARE = openroad -python -exit $(CHECKS_ROOT)/scripts/slvt_share.py

slvt-share: place
	mkdir -p $(CHECKS_WORK)
	$(SLVT_SHARE) $(SLVT_DB) > $(CHECKS_WORK)/slvt_share.log 2>&1 || { cat $(CHECKS_WORK)/slvt_share.log; exit 1; }
	grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(CHECKS_WORK)/slvt_share.log

# A limit just below the measured share must fail
slvt-share-fails: place
	mkdir -p $(CHECKS_WORK)
	$(SLVT_SHARE) $(SLVT_DB) > $(CHECKS_WORK)/slvt_share_measured.log 2>&1 || true
	share=$$(sed -n 's/^[A-Z]* slvt share \([0-9.]*\)% .*/\1/p' $(CHECKS_WORK)/slvt_share_measured.log) && \
	  [ -n "$$share" ] && \
	  limit=$$(awk -v share="$$share" 'BEGIN { if (share > 0.01) printf "%.2f", share - 0.01; else exit 1 }') && \
	  ! $(SLVT_SHARE) --limit $$limit $(SLVT_DB) > $(CHECKS_WORK)/slvt_share_fails.log 2>&1 && \
	  grep -q "^FAIL slvt share $$share% against a limit of $$limit%" $(CHECKS_WORK)/slvt_share_fails.log && \
	  echo "slvt-share-fails: a limit of $$limit% failed on a share of $$share%"

# ----------------------------------------------------------------------------
# Region density and boundary wires, on the placed design
# ----------------------------------------------------------------------------

REGIONS_DB ?= $(FLOW_RESULTS)/3_place.odb

regions: place
	openroad -python -exit $(CHECKS_ROOT)/scripts/region_check.py $(REGION_FLAGS) $(REGIONS_DB)

# With a spread of 5 points in place of 10, the west end of the placement of
# R12 (7.0 points under the block) must fail
regions-fails: place
	mkdir -p $(CHECKS_WORK)
	! openroad -python -exit $(CHECKS_ROOT)/scripts/region_check.py --spread 5 $(REGIONS_DB) \
	  > $(CHECKS_WORK)/regions_fails.log 2>&1
	grep -q '^west end .*FAIL$$' $(CHECKS_WORK)/regions_fails.log
	grep -q '^REGIONS FAIL$$' $(CHECKS_WORK)/regions_fails.log
	@echo "regions-fails: a region 5 points off the block was caught"

# ----------------------------------------------------------------------------
# The same checks on the final database and netlist
# ----------------------------------------------------------------------------

# scan_out is the last flop of each chain there, which has no reset: its
# unknown samples are printed and not judged (+scan_out_unreset)
final-checks: final
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FLOW_RESULTS)/6_final.odb CHECKS_WORK=$(CHECKS_WORK)/final
	$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=$(FLOW_RESULTS)/6_final.v CHECKS_WORK=$(CHECKS_WORK)/final \
	  FOURSTATE_PLUSARGS=+scan_out_unreset
	$(MAKE) --no-print-directory slvt-share SLVT_DB=$(FLOW_RESULTS)/6_final.odb CHECKS_WORK=$(CHECKS_WORK)/final
