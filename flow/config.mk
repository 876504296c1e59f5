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
# Hold is repaired with a margin for the gap between the estimated and the
# extracted parasitics. In R5 the extracted slack of endpoints under 30 ps
# fell below the global route estimate by 11.7 ps at the 5th percentile and
# 18.1 ps at the 1st (runs/r5_causes.rst). A 15 ps margin covers the first;
# the rest is left to hold repair on the routed database.
export HOLD_SLACK_MARGIN  = 15

# Branches behind clock gates that the builder leaves early get buffers ahead
# of the gate (gate_balance.tcl), to within this many ps of the free
# registers' mean latency at the slow corner
export RDOQ_GATE_BALANCE  = 1
export RDOQ_GATE_BALANCE_TOLERANCE = 10

# A late branch's gate is moved up the tree only onto a net whose driver lies
# within this many um. Further moves in R7 left gates' clock pins 130 to
# 210 um from their driver, at 400 to 500 ps of slew at TT.
export RDOQ_GATE_BALANCE_REACH = 40

# A BUFx12 tree in the flops' Vt; the wire estimate follows the layer the
# tree is routed on (cts_pre.tcl)
export CTS_BUF_LIST       = BUFx12_ASAP7_75t_L

# The clk trunk (clock_trunk.tcl): 16 columns, the trunk 40 um above the core
# edge between the banks and the rate tables, a repeater in any segment
# longer than 70 um, and a gate tap for every 12 clock gates of a column
export RDOQ_TRUNK_BUFFER  = BUFx12_ASAP7_75t_L
export RDOQ_TRUNK_COLUMNS = 16
export RDOQ_TRUNK_Y       = 40.23
export RDOQ_TRUNK_SEGMENT = 70
export RDOQ_TRUNK_GATES   = 12

# Leaf clusters of at most 20 registers within 30 um, and clock gates grouped
# by four within 30 um, in place of the builder's own choice of 30 registers
# within 50 um and four gates within 110 um
export RDOQ_CTS_ARGS      = -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
                            -macro_clustering_size 4 -macro_clustering_max_diameter 30

# The RTL instantiates the clock gates as ICGx1 in RVT. Before the tree each
# takes the flops' Vt and a drive by its fan-out, the larger one above this
# many registers.
export RDOQ_CLOCK_GATE_SMALL = ICGx2_ASAP7_75t_L
export RDOQ_CLOCK_GATE_LARGE = ICGx4_ASAP7_75t_L
export RDOQ_CLOCK_GATE_SPLIT = 64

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

# Clock leaves split before global route (clock_split.tcl): each SRAM clock
# pin gets a leaf buffer of its own, and so does each group of registers
# farther than RDOQ_CLOCK_SPLIT_REACH um from their leaf buffer. On R12's
# global route the registers beside an SRAM read up to 87 ps of clock slew
# at SS and the start_qp registers 62 to 112 ps, 67 to 95 um from their
# buffer; the next farthest registers lie 57 um from theirs, and none of them
# was among the pins over 60 ps at TT in R12's sign-off. Trial T1 took the
# pins over 64 ps at SS on global route from 27 to 12 (worst 111.9 to
# 71.3 ps), but its setup repair ended at -34.8 ps against R12's -26.8, over
# the 30 ps within which a global route is taken to detailed routing, so the
# split is off (runs/clock_split_t1.rst).
export RDOQ_CLOCK_SPLIT       = 0
export RDOQ_CLOCK_SPLIT_REACH = 60

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router runs to convergence in one stage, then repairs antennas and
# routes again. A new session on a routed database keeps the wires but spends
# its first three passes repairing nothing, about three hours here
# (runs/drt_study.rst), so the route is not split into restartable stages and
# needs a working session of its own. The router's memory is that of each
# batch of its workers, not of its threads: R9's first pass peaked at 44.8 GB
# on 12 threads and 44.6 GB on 14. On jemalloc (flow.mk) the memory is given
# back between batches, so the stage runs 14 threads (ROUTE_CORES) of the 15
# cores: the first pass took 51 minutes against 58 on 12 (runs/route_r9.rst).
export DETAILED_ROUTE_END_ITERATION = 64
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The post-route ECO (eco.tcl) times the flow's own extraction, which gave
# the same parasitics as sign-off's on R5's database, so its margins only
# cover the difference between the two timers' settings. Setup is repaired
# below 2 ps at the slow corner and hold below 3 ps at the fast one.
export RDOQ_ECO_SETUP_MARGIN = 2
export RDOQ_ECO_HOLD_MARGIN  = 3

# Misses are repaired first by threshold-voltage swaps, which change no wire.
# The repair with new buffers and sizes needs the router again, and on a
# routed database the router spends whole passes checking before it repairs:
# a small case with 16 nets to route again took a full pass each time
# (runs/drt_study.rst, section 3.3), about 50 minutes a pass here. At 0 the
# stage stops after the swaps and writes the database with what is left.
export RDOQ_ECO_ROUTE        = 0

# Clock pins are judged at TT against 60 ps by sign-off. The flow has no TT
# corner, and on R9e's routed database the same pins read 1.07 to 1.20
# times their TT slew at SS, so a leaf buffer is swapped where a pin of its
# net is over 64 ps at SS.
export RDOQ_ECO_CLOCK_SLEW   = 64

# ----------------------------------------------------------------------------
# ECO fix
# ----------------------------------------------------------------------------

# The clock-leaf and setup-driver ECO (eco_fix.tcl), whose edits are named
# for run R14's database (runs/route_r15.rst), is routed again as a whole
# from its global-route guides (eco_fix_route.tcl), with the settings of
# the section Detailed routing on ROUTE_CORES threads, and then gets the
# threshold-voltage rounds of the section ECO. Setup (SS) and hold (FF)
# slack in ps that its hold-buffer trimming keeps, on its estimate:
export RDOQ_ECO_FIX_TRIM_SETUP = 25
export RDOQ_ECO_FIX_TRIM_HOLD  = 10

# ----------------------------------------------------------------------------
# ECO clock
# ----------------------------------------------------------------------------

# The clock-cell flavour swaps (eco_clock.tcl) are named for run R16's
# database (runs/route_r16.rst) and need no router; the result is timed on
# the extraction of the eco-fix stage and judged by sign-off.

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# The final stage writes the database, netlist and DEF and extracts; the
# project's sign-off times the result, so the flow's metric report is left out
export SKIP_REPORT_METRICS = 1
