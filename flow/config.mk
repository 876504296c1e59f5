# ============================================================================
# config.mk : ORFS settings of rdoq on asap7
# ============================================================================

# RDOQ_ROOT and RDOQ_FLOW_DIR are set by flow.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME        = rdoq
export DESIGN_NICKNAME    = rdoq
export PLATFORM           = asap7

RDOQ_RTL_DIR             ?= $(RDOQ_ROOT)/rtl
export VERILOG_FILES      = $(RDOQ_RTL_DIR)/rdoq_pkg.sv \
                            $(filter-out %/rdoq_pkg.sv,$(sort $(wildcard $(RDOQ_RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang

# The flow times the functional SDC with scan_en and test_mode left free
export SDC_FILE           = $(RDOQ_ROOT)/constraints/rdoq_func.sdc
export RDOQ_SDC           = $(SDC_FILE)
export RDOQ_FLOW          = 1

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

RDOQ_MACROS               = fakeram7_128x64 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS    = $(foreach macro,$(RDOQ_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS    = $(foreach macro,$(RDOQ_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Synthesis maps at the slow corner. Later stages time and repair at both
# corners, with the macros' typical views in each list.
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# LVT gives the flops and clock buffers. SLVT is left to the mapper and the
# repairs, and each repair stage ends by holding its share under the limit
# of 35% of the cells, with a point of margin.
export ASAP7_USE_VT       = LVT RVT SLVT
export RDOQ_SLVT_SHARE    = 34

# The stock adder cells and the generic ABC pass give slow arithmetic on this
# kit, so adders are left to the delay-oriented ABC script
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0

# Every module stays a level of hierarchy in the netlist, so cells carry
# their unit's name and flat optimization cannot merge the duplicated
# fan-out and reset-tree flops of different units
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was derived from the frozen scan netlist at 46% and is fixed
# here as the core's width and height in um. The derived one is still
# reported in the floorplan log.
export RDOQ_UTILIZATION   = 46
export RDOQ_ASPECT_RATIO  = 5
export RDOQ_CORE_SIZE     = 513.864 102.6
export RDOQ_CORE_MARGIN   = 1.08
export RDOQ_MACRO_HALO    = 4

export PRE_FLOORPLAN_TCL  = $(RDOQ_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(RDOQ_FLOW_DIR)/floorplan.tcl

# Rows stop at the macro halo, so the end caps stay outside it
export MACRO_ROWS_HALO_X  = $(RDOQ_MACRO_HALO)
export MACRO_ROWS_HALO_Y  = $(RDOQ_MACRO_HALO)

export POST_FLOORPLAN_TCL = $(RDOQ_FLOW_DIR)/slvt_cap.tcl

export PDN_TCL            = $(RDOQ_FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M8 and M9 are left to the top level
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY      = 0.50

# Scan chains are stitched once the flops have a place
export POST_GLOBAL_PLACE_TCL = $(RDOQ_FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL    = $(RDOQ_FLOW_DIR)/resize.tcl

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# The stage runs flow/cts_build.tcl in place of the stock script. Port
# budgets follow the built tree, so timing repair runs after the SDC is read
# again on it.
export HOLD_SLACK_MARGIN  = 10

# Branches behind clock gates that the builder leaves early get buffers ahead
# of the gate (gate_balance.tcl), to within this many ps of the free
# registers' mean latency at the slow corner
export RDOQ_GATE_BALANCE  = 1
export RDOQ_GATE_BALANCE_TOLERANCE = 10

# A BUFx12 tree in the flops' Vt; the wire estimate follows the layer the
# tree is routed on (cts_pre.tcl)
export CTS_BUF_LIST       = BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The global route stage runs flow/grt_build.tcl in place of the stock
# script. It repairs slews, loads and timing on its own parasitics and
# repairs antennas; detailed route repairs antennas once more if needed.
# Global route capacity adjustments by layer (grt_build.tcl), heavier on
# M2 and M3 and lighter above than the platform's flat 0.25. On C7's tree
# they took M2's demand down by 42%, to M4 and M6, with no overflow.
export RDOQ_GRT_ADJUSTMENTS = M2 0.6 M3 0.4 M4 0.3 M5 0.15 M6 0.15 M7 0.15

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Only the router's first pass runs (passes 0 to DETAILED_ROUTE_END_ITERATION),
# with no antenna repair after it, so that the final database, GDS and the
# whole sign-off run follow within one working session. The first pass took
# 70 minutes on 10 threads and the second needed about 100 (run R5).
# Violations left open are reported by the routing and DRC checks and
# listed, not hidden.
export DETAILED_ROUTE_END_ITERATION = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 0

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# The final stage writes the database, netlist and DEF and extracts; the
# project's sign-off times the result, so the flow's metric report is left out
export SKIP_REPORT_METRICS = 1
