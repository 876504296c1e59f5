# ============================================================================
# grt_build.tcl : global route stage of rdoq with timing repair
# ============================================================================

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Leaf buffers of their own for SRAM clock pins and far registers
# ----------------------------------------------------------------------------

# Before global route, so that the new leaves are routed with the rest and
# the repair below sees their arrivals. Left out at RDOQ_CLOCK_SPLIT = 0
# (config.mk, trial T1 in runs/clock_split_t1.rst).
if {$::env(RDOQ_CLOCK_SPLIT)} {
  source $::env(RDOQ_FLOW_DIR)/clock_split.tcl
  clock_split::run
  detailed_placement
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Capacity adjustments by layer. The floorplan stage sets the platform's
# flat 0.25, under which global route loaded M2, the cells' pin-access layer,
# to 48% while M5 and M7 carried under 5%, and detailed routing left 46,741
# violations after its first pass, two thirds of them on M2 (run R3).
foreach {layer adjustment} $::env(RDOQ_GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

# Slews are repaired with a fifth of margin and wires cut at 150 um, since
# the estimate read long single-load nets of up to 285 um well under the
# 320 ps that sign-off then measured at 494 ps (runs/r5_causes.rst)
source $::env(RDOQ_FLOW_DIR)/repair_cells.tcl
global_route -start_incremental
repair_design -slew_margin 20 -max_wire_length 150
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt
estimate_parasitics -global_routing

# Setup is repaired with scan enable and test mode at their functional
# values, since the flow's SDC leaves them free and the shift paths from
# scan_en would otherwise take the repair. Hold is repaired with both free.
global_route -start_incremental
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0 -repair_tns 30 -max_passes 20 -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20
source $::env(RDOQ_FLOW_DIR)/slvt_cap.tcl
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -corner slow
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -corner fast

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
