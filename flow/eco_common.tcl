# ============================================================================
# eco_common.tcl : extraction and slack procedures of the post-route ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

# One extraction serves both corners: the platform has one rule set. Each
# corner reads it with -corner, since a single read_spef left fast-corner
# hold 6 ps off sign-off's.
proc eco_read_spef {spef} {
  if {![file isfile $spef]} {
    utl::error FLW 909 "ECO: $spef not found"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Setup is judged with scan enable and test mode at their functional values,
# hold with both free, as at global route
proc eco_slack {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set setup [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set hold [sta::worst_slack_cmd min]
  return [list [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
}

proc eco_report {label} {
  lassign [eco_slack] setup tns hold
  utl::info FLW 901 [format "ECO %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label $setup $tns $hold]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  report_checks -path_delay max -group_path_count 5 -format end -corner slow
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_checks -path_delay min -group_path_count 5 -format end -corner fast
  return [list $setup $hold]
}

