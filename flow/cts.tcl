# ============================================================================
# cts.tcl : constraints on the built tree and timing repair
# ============================================================================

# Port delays count from the mean arrival at the registers, which exists only
# once the tree is built, so the SDC is read again before repair
set ::clock_tree_built 1
read_sdc $::env(RDOQ_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
source $::env(RDOQ_FLOW_DIR)/slvt_cap.tcl
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
