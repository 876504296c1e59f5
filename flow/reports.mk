# ============================================================================
# reports.mk : network, port clock and area reports, hand-off views
# ============================================================================

REPORTS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REPORT_WORK    ?= $(REPORTS_ROOT)/build/reports
HANDOFF_DIR    ?= $(REPORTS_ROOT)/build/handoff
REPORT_THREADS ?= 3
PYTHON         ?= python3

# Databases are read, never built, by these targets
REPORT_RESULTS ?= $(FLOW_RESULTS)
ODB      ?= $(REPORT_RESULTS)/6_final.odb
SPEF     ?= $(REPORT_RESULTS)/6_final.spef
SDC      ?= $(REPORTS_ROOT)/constraints/rdoq_func.sdc
NETLIST  ?= $(REPORT_RESULTS)/6_final.v
GDS      ?= $(REPORT_RESULTS)/6_final.gds
ESTIMATE ?= placement

# Databases without routing and without a tree, for the negative targets
PLACED_ODB    ?= $(REPORT_RESULTS)/3_place.odb
FLOORPLAN_ODB ?= $(REPORT_RESULTS)/2_floorplan.odb

NETWORK_LANES := $(shell sed -n 's/^`define RDOQ_LANES \([0-9]*\)/\1/p' $(REPORTS_ROOT)/rtl/rdoq_pkg.sv)

.PHONY: network-report network-report-fails port-clock-report port-clock-report-fails \
        utilization-report utilization-report-fails handoff \
        clock-arrival-report clock-arrival-report-fails

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

ASAP7_DIR      = $(FLOW_HOME)/platforms/asap7
ASAP7_NLDM     = $(ASAP7_DIR)/lib/NLDM
corner_liberty = $(foreach vt,LVT RVT SLVT, \
                   $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                 $(foreach macro,fakeram7_128x64 fakeram7_64x256 fakeram_256x64,$(ASAP7_NLDM)/$(macro).lib)

# The SRAMs have typical views only, which both corners take
slow_LIBERTY = $(strip $(call corner_liberty,SS))
fast_LIBERTY = $(strip $(call corner_liberty,FF))

# ----------------------------------------------------------------------------
# One OpenROAD session per corner
# ----------------------------------------------------------------------------

# $(call session,corner,script,output[,settings]); the log sits beside the
# output, and its FAIL and error lines are shown when the session fails
session = echo "openroad $(2) at $(1): $(notdir $(3))" && env -u RDOQ_FLOW PLATFORM_DIR=$(ASAP7_DIR) REPORT_THREADS=$(REPORT_THREADS) \
            REPORT_DB='$(ODB)' REPORT_SPEF='$(SPEF)' REPORT_SDC='$(SDC)' REPORT_ESTIMATE=$(ESTIMATE) \
            NETWORK_LANES=$(NETWORK_LANES) NETWORK_STAGES='$(NETWORK_STAGES)' \
            REPORT_CORNER=$(1) REPORT_LIBERTY='$($(1)_LIBERTY)' REPORT_OUT=$(3) $(4) \
            openroad -no_init -exit $(REPORTS_ROOT)/scripts/$(2).tcl > $(3).log 2>&1 \
          || { grep -h '^FAIL\|ERROR' $(3).log; exit 1; }

# ----------------------------------------------------------------------------
# Network stages
# ----------------------------------------------------------------------------

# Sign-off's extraction, one file per corner, as its last whole run wrote it
SIGNOFF_PARASITICS ?= $(REPORTS_ROOT)/build/signoff/rdoq/parasitics
NETWORK_SPEF_SS    ?= $(SIGNOFF_PARASITICS)/SS.spef
NETWORK_SPEF_FF    ?= $(SIGNOFF_PARASITICS)/FF.spef

network-report:
	mkdir -p $(REPORT_WORK)
	rm -f $(REPORT_WORK)/network_slow.tsv $(REPORT_WORK)/network_fast.tsv $(REPORT_WORK)/network_report.rst
	@$(call session,slow,network_report,$(REPORT_WORK)/network_slow.tsv,REPORT_SPEF='$(NETWORK_SPEF_SS)')
	@$(call session,fast,network_report,$(REPORT_WORK)/network_fast.tsv,REPORT_SPEF='$(NETWORK_SPEF_FF)')
	$(PYTHON) $(REPORTS_ROOT)/scripts/network_table.py $(REPORT_WORK)/network_slow.tsv \
	  $(REPORT_WORK)/network_fast.tsv > $(REPORT_WORK)/network_report.rst
	cat $(REPORT_WORK)/network_report.rst

# The report must refuse a corner without parasitics, a missing SPEF, a
# placed database, which has no routed wires, a stage that matches no
# register, a SPEF that leaves the stages' nets out, and figures that lack
# a stage at one corner. The SPEF of the database cases holds the clock
# port's net only. The last database case reads the routed database (ODB).
NETWORK_FAILS   = $(REPORT_WORK)/network_fails
NETWORK_NOWHERE = "lane 9 result" "^g_lane\\\[9\\\]\\.u_lane/result\\\["
NETWORK_HEADER  = *SPEF "ieee 1481-1999"\n*DESIGN "rdoq"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n*VERSION ""\n*DESIGN_FLOW ""\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*D_NET clk 0\n*END\n
NETWORK_STAGE   = \t84\t1.0\tin\t1.0\tout\t1.0\t1.0\t1.0\t1.0\tsetup\thold\n

network-report-fails:
	rm -rf $(NETWORK_FAILS)
	mkdir -p $(NETWORK_FAILS)
	printf '$(NETWORK_HEADER)' > $(NETWORK_FAILS)/header.spef
	! $(MAKE) --no-print-directory network-report NETWORK_SPEF_SS= \
	  REPORT_WORK=$(NETWORK_FAILS)/empty > $(NETWORK_FAILS)/empty.log 2>&1
	grep -q '^FAIL network report at slow: no parasitics given' $(NETWORK_FAILS)/empty.log
	! $(MAKE) --no-print-directory network-report ODB=$(PLACED_ODB) NETWORK_SPEF_SS=$(NETWORK_FAILS)/absent.spef \
	  REPORT_WORK=$(NETWORK_FAILS)/absent > $(NETWORK_FAILS)/absent.log 2>&1
	grep -q '^FAIL REPORT_SPEF: .*absent.spef not found' $(NETWORK_FAILS)/absent.log
	! $(MAKE) --no-print-directory network-report ODB=$(PLACED_ODB) \
	  NETWORK_SPEF_SS=$(NETWORK_FAILS)/header.spef NETWORK_SPEF_FF=$(NETWORK_FAILS)/header.spef \
	  REPORT_WORK=$(NETWORK_FAILS)/unrouted > $(NETWORK_FAILS)/unrouted.log 2>&1
	grep -q '^FAIL net .* has no routed wire' $(NETWORK_FAILS)/unrouted.log
	! $(MAKE) --no-print-directory network-report ODB=$(PLACED_ODB) NETWORK_STAGES='$(NETWORK_NOWHERE)' \
	  NETWORK_SPEF_SS=$(NETWORK_FAILS)/header.spef NETWORK_SPEF_FF=$(NETWORK_FAILS)/header.spef \
	  REPORT_WORK=$(NETWORK_FAILS)/nowhere > $(NETWORK_FAILS)/nowhere.log 2>&1
	grep -q "^FAIL network stage 'lane 9 result': no register matches" $(NETWORK_FAILS)/nowhere.log
	! $(MAKE) --no-print-directory network-report \
	  NETWORK_SPEF_SS=$(NETWORK_FAILS)/header.spef NETWORK_SPEF_FF=$(NETWORK_FAILS)/header.spef \
	  REPORT_WORK=$(NETWORK_FAILS)/unannotated > $(NETWORK_FAILS)/unannotated.log 2>&1
	grep -q "^FAIL network stage '.*': net .* has no extracted parasitics" $(NETWORK_FAILS)/unannotated.log
	printf 'corner\tslow\ndatabase\tx.odb\nparasitics\textracted, SS.spef\nclock_tree\t1\n' > $(NETWORK_FAILS)/slow.tsv
	sed 's/slow/fast/; s/SS/FF/' $(NETWORK_FAILS)/slow.tsv > $(NETWORK_FAILS)/fast.tsv
	printf 'stage\tlane 0 result$(NETWORK_STAGE)stage\tlane 1 result$(NETWORK_STAGE)' >> $(NETWORK_FAILS)/slow.tsv
	printf 'stage\tlane 0 result$(NETWORK_STAGE)' >> $(NETWORK_FAILS)/fast.tsv
	! $(PYTHON) $(REPORTS_ROOT)/scripts/network_table.py $(NETWORK_FAILS)/slow.tsv $(NETWORK_FAILS)/fast.tsv \
	  > $(NETWORK_FAILS)/section.log 2>&1
	grep -q "^FAIL network report: stage 'lane 1 result' has no figures at fast" $(NETWORK_FAILS)/section.log
	@echo "network-report-fails: no parasitics, a missing SPEF, the unrouted database, the empty stage, the unannotated nets and a missing stage were all refused"

# ----------------------------------------------------------------------------
# Clock arrival at port registers
# ----------------------------------------------------------------------------

port-clock-report:
	mkdir -p $(REPORT_WORK)
	rm -f $(REPORT_WORK)/port_clock_slow.rst $(REPORT_WORK)/port_clock_fast.rst $(REPORT_WORK)/port_clock_report.rst
	@$(call session,slow,port_clock_report,$(REPORT_WORK)/port_clock_slow.rst)
	@$(call session,fast,port_clock_report,$(REPORT_WORK)/port_clock_fast.rst)
	cat $(REPORT_WORK)/port_clock_slow.rst $(REPORT_WORK)/port_clock_fast.rst > $(REPORT_WORK)/port_clock_report.rst
	cat $(REPORT_WORK)/port_clock_report.rst

# The placed database has no tree, so its clocks stay ideal
PORT_CLOCK_FAILS = $(REPORT_WORK)/port_clock_fails

port-clock-report-fails:
	rm -rf $(PORT_CLOCK_FAILS)
	mkdir -p $(PORT_CLOCK_FAILS)
	! $(MAKE) --no-print-directory port-clock-report ODB=$(PLACED_ODB) SPEF= \
	  REPORT_WORK=$(PORT_CLOCK_FAILS) > $(PORT_CLOCK_FAILS)/placed.log 2>&1
	grep -q '^FAIL clock .* is ideal at slow: no built clock tree' $(PORT_CLOCK_FAILS)/placed.log
	@echo "port-clock-report-fails: the placed database without a tree was refused"

# ----------------------------------------------------------------------------
# Clock arrival by unit: gated and free registers, clock gates, SRAMs
# ----------------------------------------------------------------------------

clock-arrival-report:
	mkdir -p $(REPORT_WORK)
	rm -f $(REPORT_WORK)/clock_arrival_slow.rst $(REPORT_WORK)/clock_arrival_fast.rst $(REPORT_WORK)/clock_arrival_report.rst
	@$(call session,slow,clock_arrival_report,$(REPORT_WORK)/clock_arrival_slow.rst)
	@$(call session,fast,clock_arrival_report,$(REPORT_WORK)/clock_arrival_fast.rst)
	cat $(REPORT_WORK)/clock_arrival_slow.rst $(REPORT_WORK)/clock_arrival_fast.rst > $(REPORT_WORK)/clock_arrival_report.rst
	cat $(REPORT_WORK)/clock_arrival_report.rst

CLOCK_ARRIVAL_FAILS = $(REPORT_WORK)/clock_arrival_fails

clock-arrival-report-fails:
	rm -rf $(CLOCK_ARRIVAL_FAILS)
	mkdir -p $(CLOCK_ARRIVAL_FAILS)
	! $(MAKE) --no-print-directory clock-arrival-report ODB=$(PLACED_ODB) SPEF= \
	  REPORT_WORK=$(CLOCK_ARRIVAL_FAILS) > $(CLOCK_ARRIVAL_FAILS)/placed.log 2>&1
	grep -q '^FAIL clock .* is ideal at slow: no built clock tree' $(CLOCK_ARRIVAL_FAILS)/placed.log
	@echo "clock-arrival-report-fails: the placed database without a tree was refused"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

utilization-report:
	mkdir -p $(REPORT_WORK)
	openroad -python -exit $(REPORTS_ROOT)/scripts/utilization.py $(ODB) > $(REPORT_WORK)/utilization.log 2>&1 \
	  || { grep '^FAIL' $(REPORT_WORK)/utilization.log; exit 1; }
	grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(REPORT_WORK)/utilization.log \
	  > $(REPORT_WORK)/utilization.txt
	cat $(REPORT_WORK)/utilization.txt

# Cells of the floorplan database are not yet placed
utilization-report-fails:
	mkdir -p $(REPORT_WORK)
	! $(MAKE) --no-print-directory utilization-report ODB=$(FLOORPLAN_ODB) \
	  REPORT_WORK=$(REPORT_WORK)/utilization_fails > $(REPORT_WORK)/utilization_fails.log 2>&1
	grep -q '^FAIL utilization: [0-9]* instances of .* are not placed' $(REPORT_WORK)/utilization_fails.log
	@echo "utilization-report-fails: the unplaced floorplan database was refused"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The timing models are written from a copy of the SDC without
# set_driving_cell, so that an input's model holds the block's own delay and
# the top's driver is timed at the top.
HANDOFF_WORK      = $(HANDOFF_DIR)/work
HANDOFF_SPEF_SS   ?= $(SPEF)
HANDOFF_SPEF_FF   ?= $(SPEF)
HANDOFF_SHIFT_SDC ?= $(REPORTS_ROOT)/constraints/rdoq_shift.sdc
HANDOFF_TOP       ?= $(REPORTS_ROOT)/tests/cases/rdoq_top.v

handoff_slow = REPORT_SPEF='$(HANDOFF_SPEF_SS)'
handoff_fast = REPORT_SPEF='$(HANDOFF_SPEF_FF)'
handoff_timing = HANDOFF_MODE=$(2) HANDOFF_TIMING=$(HANDOFF_DIR)/rdoq_$(1)_$(2)_timing.txt

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which leaves every gated register untimed in shift. The shift sessions read
# copies of the SEQ libraries without the when conditions of the gates' arcs.
ICG_CONDITION = when : "(ENA) + (!ENA \* SE)";
shift_liberty = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_WORK)/$(notdir $(lib)),$(lib)))
handoff_shift = REPORT_LIBERTY='$(call shift_liberty,$($(1)_LIBERTY))' REPORT_SDC=$(HANDOFF_SHIFT_SDC)

# The load test's top holds no SRAM
slow_CELL_LIBERTY = $(filter-out $(ASAP7_NLDM)/fakeram%,$(slow_LIBERTY))
fast_CELL_LIBERTY = $(filter-out $(ASAP7_NLDM)/fakeram%,$(fast_LIBERTY))
handoff_load = $(handoff_$(1)) HANDOFF_LEF=$(HANDOFF_DIR)/rdoq.lef HANDOFF_LIB=$(HANDOFF_DIR)/rdoq_$(1).lib \
               HANDOFF_TOP=$(HANDOFF_TOP) REPORT_LIBERTY='$($(1)_CELL_LIBERTY)'

handoff:
	for file in '$(ODB)' '$(HANDOFF_SPEF_SS)' '$(HANDOFF_SPEF_FF)' '$(NETLIST)' '$(GDS)' '$(SDC)' \
	            '$(HANDOFF_SHIFT_SDC)' '$(HANDOFF_TOP)'; do \
	  [ -f "$$file" ] || { echo "FAIL handoff: '$$file' not found"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)
	sed '/^set_driving_cell/d' $(SDC) > $(HANDOFF_WORK)/rdoq_func_model.sdc
	! cmp -s $(SDC) $(HANDOFF_WORK)/rdoq_func_model.sdc
	for lib in $(foreach lib,$(slow_LIBERTY) $(fast_LIBERTY),$(if $(findstring _SEQ_,$(lib)),$(lib))); do \
	  grep -q '$(ICG_CONDITION)' $$lib || { echo "FAIL handoff: no clock gate condition in $$lib"; exit 1; }; \
	  sed '/$(ICG_CONDITION)/d' $$lib > $(HANDOFF_WORK)/$$(basename $$lib); done

	@# Timing models, abstract, constraints and timing reports, one corner a session
	@$(call session,slow,handoff,$(HANDOFF_WORK)/model_slow,$(handoff_slow) \
	  HANDOFF_LIB=$(HANDOFF_DIR)/rdoq_slow.lib REPORT_SDC=$(HANDOFF_WORK)/rdoq_func_model.sdc)
	@$(call session,fast,handoff,$(HANDOFF_WORK)/model_fast,$(handoff_fast) \
	  HANDOFF_LIB=$(HANDOFF_DIR)/rdoq_fast.lib REPORT_SDC=$(HANDOFF_WORK)/rdoq_func_model.sdc)
	@$(call session,slow,handoff,$(HANDOFF_WORK)/func_slow,$(handoff_slow) $(call handoff_timing,slow,func) \
	  HANDOFF_LEF=$(HANDOFF_DIR)/rdoq.lef HANDOFF_SDC=$(HANDOFF_DIR)/rdoq_func.sdc)
	@$(call session,slow,handoff,$(HANDOFF_WORK)/shift_slow,$(handoff_slow) $(call handoff_timing,slow,shift) \
	  $(call handoff_shift,slow) HANDOFF_SDC=$(HANDOFF_DIR)/rdoq_shift.sdc)
	@$(call session,fast,handoff,$(HANDOFF_WORK)/func_fast,$(handoff_fast) $(call handoff_timing,fast,func))
	@$(call session,fast,handoff,$(HANDOFF_WORK)/shift_fast,$(handoff_fast) $(call handoff_timing,fast,shift) \
	  $(call handoff_shift,fast))

	cp $(NETLIST) $(HANDOFF_DIR)/rdoq.v
	cp $(GDS) $(HANDOFF_DIR)/rdoq.gds
	cp $(HANDOFF_SPEF_SS) $(HANDOFF_DIR)/rdoq_slow.spef
	@# The kit's extraction rules hold one corner, so the two files are usually the same
	if cmp -s $(HANDOFF_SPEF_SS) $(HANDOFF_SPEF_FF); then ln -f $(HANDOFF_DIR)/rdoq_slow.spef $(HANDOFF_DIR)/rdoq_fast.spef; \
	else cp $(HANDOFF_SPEF_FF) $(HANDOFF_DIR)/rdoq_fast.spef; fi

	@# Views checked, then loaded in a top at each corner
	grep -q 'cell ("rdoq")' $(HANDOFF_DIR)/rdoq_slow.lib
	grep -q 'cell ("rdoq")' $(HANDOFF_DIR)/rdoq_fast.lib
	$(PYTHON) $(REPORTS_ROOT)/scripts/handoff_check.py lef $(HANDOFF_DIR)/rdoq.lef
	$(PYTHON) $(REPORTS_ROOT)/scripts/handoff_check.py timing $(HANDOFF_DIR)/rdoq_*_timing.txt \
	  > $(HANDOFF_DIR)/rdoq_timing_summary.txt
	@$(call session,slow,handoff_load,$(HANDOFF_WORK)/load_slow.txt,$(call handoff_load,slow))
	@$(call session,fast,handoff_load,$(HANDOFF_WORK)/load_fast.txt,$(call handoff_load,fast))
	grep -h '^load test\|agree on' $(HANDOFF_WORK)/load_slow.txt.log $(HANDOFF_WORK)/load_fast.txt.log
	ls -l $(HANDOFF_DIR)
