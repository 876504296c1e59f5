# ============================================================================
# ci_check.tcl : constraint and supply checks on the placed database
# ============================================================================

# Run through ORFS 'make run' with RDOQ_CHECK_DB set to a database in
# RESULTS_DIR; ci_check.py reads what this prints

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RDOQ_CHECK_DB)

# The committed SDC is read afresh, so a name that matches nothing is
# reported in this session's log
puts "CI BEGIN sdc"
read_sdc $::env(RDOQ_SDC)
puts "CI END sdc"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------

puts "CI BEGIN check_setup"
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
puts "CI END check_setup"

# check_setup also lists an endpoint that only a set_max_delay from an
# unclocked input bounds (the reset synchronizers), so each listed endpoint
# is looked up and counted only when no path constrains it
set listing $::env(REPORTS_DIR)/3_ci_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $listing
set unconstrained 0
set stream [open $listing]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} {
    set object [get_ports -quiet $endpoint]
  }
  set bounded 0
  foreach path_end [find_timing_paths -to $object -path_delay max] {
    if {![$path_end is_unconstrained] && [$path_end is_path_delay]} {
      set bounded 1
    }
  }
  if {$bounded} {
    puts "CI bounded by set_max_delay $endpoint"
  } else {
    puts "CI unconstrained $endpoint"
    incr unconstrained
  }
}
close $stream
puts "CI unconstrained_endpoints $unconstrained"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "CI unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
puts "CI supply_pins_unconnected $unconnected"

# Cells are not yet in their rows after global placement, so the grid is
# checked for its own continuity and its macro and block pins
foreach net {VDD VSS} {
  puts "CI BEGIN power_grid $net"
  check_power_grid -net $net -floorplanning
  puts "CI END power_grid $net"
}

puts "CI DONE"
