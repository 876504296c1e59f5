# ============================================================================
# flow.mk : synthesis, floorplan and placement of rdoq
# ============================================================================

RDOQ_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RDOQ_FLOW_DIR := $(RDOQ_ROOT)/flow
RDOQ_RTL_DIR  ?= $(RDOQ_ROOT)/rtl
FLOW_CONFIG   ?= $(RDOQ_FLOW_DIR)/config.mk
FLOW_WORK     ?= $(RDOQ_ROOT)/build/flow
FLOW_CORES    := 8
ROUTE_CORES   := 14

# The router runs on jemalloc (Debian's libjemalloc2).
# With the C library's allocator the router kept the memory of each batch
# of its workers, 42 GB after R9's first pass and 47 GB with 6.6 GB of swap
# in its second; with jemalloc the same pass gave the memory back between
# batches (4.7 GB after the pass, the same 44.6 GB peak) and its pin access
# took 28% less CPU time (runs/route_r9.rst, R9d). Capping the C library's
# arenas at four instead doubled pin access on lock contention.
ROUTE_MALLOC  := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV      = env LD_PRELOAD=$(ROUTE_MALLOC)

FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/rdoq/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/rdoq/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/rdoq/base
FLOW_STAMPS   = $(FLOW_WORK)/stamps
FLOW_PYTHON  ?= python3

# DFFHQx4 has no scan twin. The platform sets this list unconditionally, so
# the flow gives it on the command line.
# AO221 and AO32 are kept out of synthesis and repair: their inputs are M1
# fingers side by side at the gate pitch, 94 nm tall, and in R5's first
# routing pass they had 31 to 95 M2 violations per 100 cells against 1.5 for
# NAND2x1 (runs/drt_study.rst, section 2.3). Both drives share the pin
# geometry. OA211x2, the third such cell, stays: without it synthesis mapped
# its function to larger cells and the floorplan's utilization rose from
# 46.9% to 47.5%, past its target of 46 +- 1 (runs/route_r8.rst).
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
                AO221x*_ASAP7* AO32x*_ASAP7*

ORFS  = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
        DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
        RDOQ_ROOT=$(RDOQ_ROOT) RDOQ_FLOW_DIR=$(RDOQ_FLOW_DIR) RDOQ_RTL_DIR=$(RDOQ_RTL_DIR) \
        DONT_USE_CELLS='$(FLOW_DONT_USE)'
STAGE = $(FLOW_PYTHON) $(RDOQ_FLOW_DIR)/stage.py --stamps $(FLOW_STAMPS) --config $(FLOW_CONFIG)

.PHONY: synth floorplan global-place place cts global-route route eco eco-fix eco-clock final gds flow layout-picture feed-points ci-flow check-floorplan check-floorplan-fails

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth:
	$(STAGE) synth \
	  --inputs $(sort $(wildcard $(RDOQ_RTL_DIR)/*.sv)) $(RDOQ_ROOT)/constraints/rdoq_func.sdc \
	  --sections Design Macros Corners Synthesis --settings '$(FLOW_DONT_USE)' \
	  --outputs $(FLOW_RESULTS)/1_synth.odb \
	  -- $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# ----------------------------------------------------------------------------
# Floorplan, taps and power grid
# ----------------------------------------------------------------------------

floorplan: synth
	$(STAGE) floorplan --after synth \
	  --inputs $(RDOQ_FLOW_DIR)/outline.tcl $(RDOQ_FLOW_DIR)/floorplan.tcl $(RDOQ_FLOW_DIR)/slvt_cap.tcl $(RDOQ_FLOW_DIR)/pdn.tcl \
	  --sections Floorplan 'Routing layers' \
	  --outputs $(FLOW_RESULTS)/2_floorplan.odb \
	  -- $(ORFS) do-floorplan

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global-place: floorplan
	$(STAGE) global-place --after floorplan \
	  --inputs $(RDOQ_FLOW_DIR)/scan_stitch.tcl \
	  --sections Placement \
	  --outputs $(FLOW_RESULTS)/3_3_place_gp.odb \
	  -- $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: global-place
	$(STAGE) place --after global-place \
	  --inputs $(RDOQ_FLOW_DIR)/resize.tcl $(RDOQ_FLOW_DIR)/repair_cells.tcl $(RDOQ_FLOW_DIR)/slvt_cap.tcl $(RDOQ_FLOW_DIR)/place_report.tcl $(RDOQ_FLOW_DIR)/placement_picture.py \
	  --outputs $(FLOW_RESULTS)/3_place.odb $(FLOW_REPORTS)/3_place_timing.rpt $(FLOW_REPORTS)/3_place.png \
	  -- sh -c "$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	            $(ORFS) run RUN_SCRIPT=$(RDOQ_FLOW_DIR)/place_report.tcl RUN_LOG_NAME_STEM=3_place_report && \
	            openroad -python -exit $(RDOQ_FLOW_DIR)/placement_picture.py \
	              $(FLOW_RESULTS)/3_place.odb $(FLOW_REPORTS)/3_place.png"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: place
	$(STAGE) cts --after place \
	  --inputs $(RDOQ_FLOW_DIR)/cts_build.tcl $(RDOQ_FLOW_DIR)/cts_pre.tcl $(RDOQ_FLOW_DIR)/clock_trunk.tcl $(RDOQ_FLOW_DIR)/clock_relocate.tcl $(RDOQ_FLOW_DIR)/cts.tcl $(RDOQ_FLOW_DIR)/gate_balance.tcl \
	           $(RDOQ_FLOW_DIR)/scan_reorder.tcl $(RDOQ_FLOW_DIR)/slvt_cap.tcl $(RDOQ_FLOW_DIR)/repair_cells.tcl \
	  --sections 'Clock tree and timing repair' \
	  --outputs $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc \
	  -- sh -c "$(ORFS) run RUN_SCRIPT=$(RDOQ_FLOW_DIR)/cts_build.tcl RUN_LOG_NAME_STEM=4_1_cts && \
	            $(ORFS) do-4_cts"

# ----------------------------------------------------------------------------
# Routing: global route with repair, detailed route, fill cells
# ----------------------------------------------------------------------------

global-route: cts
	$(STAGE) global-route --after cts \
	  --inputs $(RDOQ_FLOW_DIR)/grt_build.tcl $(RDOQ_FLOW_DIR)/clock_split.tcl $(RDOQ_FLOW_DIR)/slvt_cap.tcl $(RDOQ_FLOW_DIR)/repair_cells.tcl \
	  --sections 'Routing' \
	  --outputs $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc \
	  -- $(ORFS) run RUN_SCRIPT=$(RDOQ_FLOW_DIR)/grt_build.tcl RUN_LOG_NAME_STEM=5_1_grt

route: global-route
	$(STAGE) route --after global-route \
	  --sections 'Detailed routing' \
	  --outputs $(FLOW_RESULTS)/5_3_fillcell.odb \
	  -- sh -c "test -f $(ROUTE_MALLOC) || { echo 'route: $(ROUTE_MALLOC) is missing (Debian package libjemalloc2)'; exit 1; }; \
	            $(ROUTE_ENV) $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell"

# The post-route ECO writes 5_4_eco.odb: extraction of the routed database
# in a session of its own, rounds of threshold-voltage swaps a session each
# (eco.sh, eco.tcl, whose last round writes 5_route.odb, renamed here), the
# routing repair where enabled (eco_route.tcl), and extraction of the result
ECO_EXTRACT = $(ORFS) run RUN_SCRIPT=$(RDOQ_FLOW_DIR)/eco_extract.tcl

eco: route
	$(STAGE) eco --after route \
	  --inputs $(RDOQ_FLOW_DIR)/eco.sh $(RDOQ_FLOW_DIR)/eco.tcl $(RDOQ_FLOW_DIR)/eco_common.tcl \
	           $(RDOQ_FLOW_DIR)/eco_vt.tcl $(RDOQ_FLOW_DIR)/eco_route.tcl $(RDOQ_FLOW_DIR)/eco_extract.tcl \
	           $(RDOQ_FLOW_DIR)/repair_cells.tcl $(RDOQ_FLOW_DIR)/slvt_cap.tcl \
	  --sections 'ECO' \
	  --outputs $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.sdc \
	  -- sh -c "rm -f $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.sdc && \
	            $(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_4_eco_extract ECO_DB=5_3_fillcell.odb ECO_SPEF=5_4_eco_before.spef ECO_LABEL=before && \
	            RDOQ_FLOW_DIR=$(RDOQ_FLOW_DIR) sh $(RDOQ_FLOW_DIR)/eco.sh $(FLOW_RESULTS) $(ORFS) && \
	            mv $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_eco.odb && mv $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_4_eco.sdc && \
	            $(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_5_eco_extract ECO_DB=5_4_eco.odb ECO_SPEF=5_5_eco_after.spef ECO_LABEL=after"

# The clock-leaf and setup-driver ECO writes 5_9_eco_fix.odb: the edits on
# the ECO's database with a global route of the edited nets (eco_fix.tcl,
# 5_6_eco_fix.odb), the detailed route of the whole block from its guides
# (eco_fix_route.tcl, 5_8_eco_fix_route.odb), and the threshold-voltage
# rounds of the ECO once more on that route's extraction (eco.sh and eco.tcl
# in the flow variant fix, whose results folder takes the routed database
# as its 5_3_fillcell.odb), whose result is extracted (runs/route_r16.rst)
FIX_RESULTS = $(FLOW_WORK)/results/asap7/rdoq/fix

eco-fix: eco
	$(STAGE) eco-fix --after eco \
	  --inputs $(RDOQ_FLOW_DIR)/eco_fix.tcl $(RDOQ_FLOW_DIR)/eco_fix_route.tcl $(RDOQ_FLOW_DIR)/eco_common.tcl \
	           $(RDOQ_FLOW_DIR)/eco_extract.tcl $(RDOQ_FLOW_DIR)/repair_cells.tcl \
	           $(RDOQ_FLOW_DIR)/eco.sh $(RDOQ_FLOW_DIR)/eco.tcl $(RDOQ_FLOW_DIR)/eco_vt.tcl $(RDOQ_FLOW_DIR)/slvt_cap.tcl \
	  --sections 'ECO fix' 'Detailed routing' 'ECO' \
	  --outputs $(FLOW_RESULTS)/5_9_eco_fix.odb $(FLOW_RESULTS)/5_9_eco_fix.sdc \
	  -- sh -c "test -f $(ROUTE_MALLOC) || { echo 'eco-fix: $(ROUTE_MALLOC) is missing (Debian package libjemalloc2)'; exit 1; }; \
	            rm -rf $(FLOW_RESULTS)/5_9_eco_fix.odb $(FLOW_RESULTS)/5_9_eco_fix.sdc $(FLOW_RESULTS)/5_6_eco_fix.odb $(FLOW_RESULTS)/5_6_eco_fix.sdc \
	                   $(FLOW_RESULTS)/5_8_eco_fix_route.odb $(FLOW_RESULTS)/5_8_eco_fix_route.sdc $(FIX_RESULTS) && \
	            $(ORFS) run RUN_SCRIPT=$(RDOQ_FLOW_DIR)/eco_fix.tcl RUN_LOG_NAME_STEM=5_6_eco_fix \
	              ECO_FIX_DB=5_4_eco.odb ECO_FIX_OUT=5_6_eco_fix && \
	            $(ROUTE_ENV) $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(RDOQ_FLOW_DIR)/eco_fix_route.tcl RUN_LOG_NAME_STEM=5_8_eco_fix_route \
	              ECO_FIX_DB=5_6_eco_fix.odb ECO_FIX_OUT=5_8_eco_fix_route && \
	            mkdir -p $(FIX_RESULTS) && \
	            cp $(FLOW_RESULTS)/5_8_eco_fix_route.odb $(FIX_RESULTS)/5_3_fillcell.odb && \
	            $(ECO_EXTRACT) FLOW_VARIANT=fix RUN_LOG_NAME_STEM=5_4_eco_extract ECO_DB=5_3_fillcell.odb ECO_SPEF=5_4_eco_before.spef ECO_LABEL=routed && \
	            RDOQ_FLOW_DIR=$(RDOQ_FLOW_DIR) sh $(RDOQ_FLOW_DIR)/eco.sh $(FIX_RESULTS) $(ORFS) FLOW_VARIANT=fix && \
	            cp $(FIX_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_9_eco_fix.odb && cp $(FIX_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_9_eco_fix.sdc && \
	            $(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_9_eco_fix_extract ECO_DB=5_9_eco_fix.odb ECO_SPEF=5_9_eco_fix.spef ECO_LABEL=fixed"

# Clock-cell flavour swaps (eco_clock.tcl) on the eco-fix database, which
# need no router, write 5_route.odb, the database that the final stage
# reads, timed on the eco-fix extraction (runs/route_r16.rst)
eco-clock: eco-fix
	$(STAGE) eco-clock --after eco-fix \
	  --inputs $(RDOQ_FLOW_DIR)/eco_clock.tcl $(RDOQ_FLOW_DIR)/eco_common.tcl $(RDOQ_FLOW_DIR)/eco_vt.tcl \
	  --sections 'ECO clock' 'ECO' \
	  --outputs $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
	  -- sh -c "rm -f $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc && \
	            $(ORFS) run RUN_SCRIPT=$(RDOQ_FLOW_DIR)/eco_clock.tcl RUN_LOG_NAME_STEM=5_10_eco_clock \
	              ECO_CLOCK_DB=5_9_eco_fix.odb ECO_CLOCK_SPEF=5_9_eco_fix.spef"

# ----------------------------------------------------------------------------
# Final database, netlist and GDS
# ----------------------------------------------------------------------------

final: eco-clock
	$(STAGE) final --after eco-clock \
	  --sections 'Final' \
	  --outputs $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.def \
	  -- $(ORFS) do-finish

gds: final
	$(STAGE) gds --after final \
	  --outputs $(FLOW_RESULTS)/6_final.gds \
	  -- $(ORFS) do-gds

flow: gds

# The layout picture of the README, committed in doc/figures
layout-picture: final
	openroad -python -exit $(RDOQ_FLOW_DIR)/layout_picture.py \
	  $(FLOW_RESULTS)/6_final.odb $(RDOQ_ROOT)/doc/figures/layout.png

# ----------------------------------------------------------------------------
# Feed points of the drop analysis, committed in signoff/
# ----------------------------------------------------------------------------

feed-points: floorplan
	openroad -python -exit $(RDOQ_ROOT)/scripts/feed_points.py \
	  $(FLOW_RESULTS)/2_floorplan.odb $(RDOQ_ROOT)/signoff/rdoq.sources.toml

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

FLOW_LEF_DIR  = $(FLOW_HOME)/platforms/asap7/lef
FLOW_LEFS     = $(FLOW_LEF_DIR)/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(FLOW_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram7_128x64 fakeram7_64x256 fakeram_256x64,$(FLOW_LEF_DIR)/$(macro).lef)
CHECK_FLOORPLAN = openroad -python -exit $(RDOQ_ROOT)/scripts/check_floorplan.py --config $(FLOW_CONFIG) \
                  --floorplan $(FLOW_RESULTS)/2_floorplan.odb

# The CI flow stops at global placement
ci-flow: global-place
	rm -f $(FLOW_LOGS)/3_ci_check.log
	$(ORFS) run RUN_SCRIPT=$(RDOQ_FLOW_DIR)/ci_check.tcl RUN_LOG_NAME_STEM=3_ci_check RDOQ_CHECK_DB=3_3_place_gp.odb
	$(FLOW_PYTHON) $(RDOQ_FLOW_DIR)/ci_check.py $(FLOW_LOGS)/3_ci_check.log \
	  $(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/2_1_floorplan.log $(FLOW_LOGS)/3_3_place_gp.log
	$(CHECK_FLOORPLAN) --placed $(FLOW_RESULTS)/3_3_place_gp.odb --global-placement
	cd $(RDOQ_ROOT) && signoff run signoff/rdoq.toml --early $(patsubst $(RDOQ_ROOT)/%,%,$(FLOW_RESULTS))/3_3_place_gp.odb

check-floorplan: place
	$(CHECK_FLOORPLAN) --placed $(FLOW_RESULTS)/3_place.odb

# The check must fail on a placed DEF in which u_rate1 is turned by 180 degrees
check-floorplan-fails: place
	mkdir -p $(FLOW_WORK)/check
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/check/3_place.def' > $(FLOW_WORK)/check/write_def.tcl
	openroad -no_init -exit $(FLOW_WORK)/check/write_def.tcl > $(FLOW_WORK)/check/write_def.log
	sed -E '/^ *- u_rate1[./]u_ram fakeram7_64x256 /s/\) (N|FN) /) S /' $(FLOW_WORK)/check/3_place.def > $(FLOW_WORK)/check/rotated.def
	! cmp -s $(FLOW_WORK)/check/3_place.def $(FLOW_WORK)/check/rotated.def
	! $(CHECK_FLOORPLAN) --placed $(FLOW_WORK)/check/rotated.def $(foreach lef,$(FLOW_LEFS),--lef $(lef)) \
	  > $(FLOW_WORK)/check/rotated.log 2>&1
	grep -q '^FAIL macro u_rate1 orientation' $(FLOW_WORK)/check/rotated.log
	@echo "check-floorplan-fails: the rotated u_rate1 was caught"
