# ============================================================================
# cts.tcl : SRAM clocks on the register tree, constraints on the built tree
#           and timing repair
# ============================================================================

# Each SRAM clock pin joins the leaf net of the register found nearest to it
# before the tree was built (cts_pre.tcl)
set block [ord::get_db_block]
foreach entry $::rdoq_macro_clocks {
  lassign $entry macro ref
  set iterm [$block findITerm "$macro/clk"]
  set leaf [[$block findITerm $ref] getNet]
  if {$iterm eq "NULL" || $leaf eq "NULL"} {
    utl::error FLW 904 "Cannot join $macro/clk to the leaf of $ref"
  }
  $iterm connect $leaf
  utl::report "Macro clock $macro/clk joined to leaf net [$leaf getName] of $ref"
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The clock gates' branches are balanced first, since the SDC's port delays
# take their reference from the register nearest the mean arrival
if {$::env(RDOQ_GATE_BALANCE)} {
  source $::env(RDOQ_FLOW_DIR)/gate_balance.tcl
}

# Port delays count from the mean arrival at the registers, which exists only
# once the tree is built, so the SDC is read again before repair
read_sdc $::env(RDOQ_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold

# Slews and long wires, with the margins of the global route stage
source $::env(RDOQ_FLOW_DIR)/repair_cells.tcl
repair_design -slew_margin 20 -max_wire_length 150

# Setup repair with scan enable and test mode at their functional values;
# hold repair with both free, so that shift paths are repaired too. Buffer
# removal is skipped, since its slew estimate on the high-fanout operand nets
# stalled the first repair for over 15 minutes on one endpoint.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0 -repair_tns 30 -max_passes 20 -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]

source $::env(RDOQ_FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20
source $::env(RDOQ_FLOW_DIR)/slvt_cap.tcl
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
