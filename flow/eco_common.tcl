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

# Worst slack and the sum of negative slacks (ps) over the worst path of each
# endpoint. They are read from the paths, not from the timer's running worst
# slack: after cell swaps in a session that running figure read -937 ps on a
# small case whose worst path, reported in the same session and in a new one,
# had +144 ps.
proc eco_path_slack {delay} {
  set worst 1e30
  set tns 0.0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set slack [$path_end slack]
    set tns [expr {$tns + $slack}]
  }
  # One path per path group: the worst of them all
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  if {$worst == 1e30} {
    utl::error FLW 915 "ECO: no timing path found for $delay delay"
  }
  return [list [expr {$worst * 1e12}] [expr {$tns * 1e12}]]
}

# Setup is judged with scan enable and test mode at their functional values,
# hold with both free, as at global route
proc eco_slack {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  lassign [eco_path_slack max] setup tns
  unset_case_analysis [get_ports {scan_en test_mode}]
  lassign [eco_path_slack min] hold
  return [list $setup $tns $hold]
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


# Signal nets of two pins or more without a wire. The threshold-voltage step
# must leave none: in R9d the resizer, timing on global-route estimates,
# dropped the wires of the 73 nets around the cells it swapped.
proc eco_unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
