# ============================================================================
# load_corner.tcl : one timing corner of an rdoq database
# ============================================================================

# Each session loads the Liberty of one corner only. With two corners loaded
# the fast corner is timed with slow clock-to-output delays.

set_thread_count $::env(REPORT_THREADS)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {REPORT_DB REPORT_SDC} {
  if {![file isfile $::env($name)]} {
    fail "$name: $::env($name) not found"
  }
}
set report_spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
if {$report_spef ne "" && ![file isfile $report_spef]} {
  fail "REPORT_SPEF: $report_spef not found"
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach liberty $::env(REPORT_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(REPORT_DB)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(REPORT_DB) holds no design"
}
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Before the tree the net of a clock port reaches every ungated register and
# clock gate of its clock. After it, the port drives the root buffer only.
set ::clock_tree_built 1
foreach clock_port {clk cfg_clk} {
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $clock_port not found"
  }
  set sinks [llength [[$bterm getNet] getITerms]]
  puts "clock port $clock_port drives $sinks pins"
  if {$sinks > 4} {
    set ::clock_tree_built 0
  }
}
puts "clock tree built: $::clock_tree_built"

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The SDC takes its port reference register from the clock arrivals as it
# is read, so the parasitics are loaded ahead of it, and again after it for
# the clock nets and the ports' set_load. Read after the SDC only, port paths
# came out 7 to 9 ps worse than sign-off (runs/r5_causes.rst).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
proc load_parasitics {spef} {
  if {$spef ne ""} {
    read_spef $spef
    return "extracted, [file tail $spef]"
  }
  set estimate [expr {[info exists ::env(REPORT_ESTIMATE)] ? $::env(REPORT_ESTIMATE) : "placement"}]
  estimate_parasitics -$estimate
  return "estimated, estimate_parasitics -$estimate"
}
if {$::clock_tree_built} {
  load_parasitics $report_spef
}
read_sdc $::env(REPORT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set parasitics [load_parasitics $report_spef]
puts "parasitics: $parasitics"
