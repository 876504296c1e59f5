# ============================================================================
# eco_common.tcl : extraction and slack procedures of the post-route ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# The database is loaded without an SDC; the committed SDC is read once the
# routed extraction is in (eco_read_sdc). Port delays count from a register
# at the mean clock arrival, which the SDC's at_mean_arrival chooses when it
# is read. The flow's 5_1_grt.sdc keeps the register chosen at the tree stage
# on estimated wires, while sign-off chooses it on its extraction, one corner
# a session: in the release run R11 that left hold at SS 0.14 ps short on
# scan_in[0] where the ECO read at least +3.7 ps (runs/release_1_0.rst).
proc eco_load {db_file} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/$db_file
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    log_cmd source $::env(PLATFORM_DIR)/derate.tcl
  }
  log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
}

# Port paths are judged less the reference register's offset from the mean
# (ps): with the slow and fast corners in one session, at_mean_arrival takes
# the register nearest the mean at both, and at each corner it stands that
# far off the register sign-off takes there.
set ::eco_port_extra 0.0

proc eco_read_sdc {} {
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(RDOQ_SDC)
  set_propagated_clock [all_clocks]
  set ::eco_port_extra [eco_reference_offset]
  utl::info FLW 932 [format "ECO: port paths are judged %.2f ps under their slack" $::eco_port_extra]
}

# Largest offset (ps) of a port reference register from its clock's mean
# arrival at any corner. The register is the one the sign-off SDC helper
# recorded when the SDC chose it.
proc eco_reference_offset {} {
  set worst 0.0
  foreach clock {clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
      utl::error FLW 931 "ECO: no mean arrival of $clock: the tree or the SDC is missing"
    }
    set keys [array names ::clock_arrival::chosen "$name,*"]
    if {[llength $keys] != 1} {
      utl::error FLW 933 "ECO: [llength $keys] port reference registers recorded for $clock, one expected"
    }
    set pin $::clock_arrival::chosen([lindex $keys 0])
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $name]} {
      utl::error FLW 934 "ECO: no arrival of $clock at its port reference [sta::get_full_name $pin]"
    }
    dict for {corner time} [dict get $arrivals $name] {
      set offset [expr {($time - [dict get $means $corner]) * 1e12}]
      utl::info FLW 930 [format "ECO: %s port reference %s is %+.2f ps from the mean arrival at corner %s" \
                           $name [sta::get_full_name $pin] $offset $corner]
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  return $worst
}

# Port paths: from inputs (clocks aside) and to outputs. Each search is
# given to a command prefix before the next one starts, since the timer
# frees the path ends of a search when the next one begins.
proc eco_port_searches {delay options command} {
  foreach side {from to} {
    set ports [expr {$side eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
    {*}$command [find_timing_paths -$side $ports -path_delay $delay {*}$options -endpoint_path_count 1]
  }
}

# Worst slack (s) of the path ends given, into the variable named
proc eco_min_slack {name path_ends} {
  upvar #0 $name worst
  foreach path_end $path_ends {
    set worst [expr {min($worst, [$path_end slack])}]
  }
}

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
  # Port paths less the reference's offset
  set extra [expr {$::eco_port_extra * 1e-12}]
  set ::eco_port_worst 1e30
  eco_port_searches $delay {-group_path_count 1} {eco_min_slack ::eco_port_worst}
  set worst [expr {min($worst, $::eco_port_worst - $extra)}]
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
