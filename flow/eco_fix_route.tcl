# ============================================================================
# eco_fix_route.tcl : detailed route of the clock-leaf and setup-driver ECO
# ============================================================================
#
# Reads the edited database (ECO_FIX_DB, written by eco_fix.tcl), destroys
# every signal wire, keeps every net's global-route guide and routes the
# whole block again with the flow's router settings, its antenna repair
# and its fill cells, and writes ECO_FIX_OUT.odb.
#
# The wires of the unedited nets are not kept. On R14's database read back,
# the router's checker kept 1,809 M1 and M2 spacing markers that no pass
# reduced, each pass took 20 minutes, and its third pass stopped with
# DRT-1231 on a scan-enable pin that no edit touched; rerouting the 451
# scan-enable nets as well did not help (runs/route_r15.rst). From the
# guides alone the router starts as it did in the flow's route stage, where
# it converged to no marker.

utl::set_metrics_stage "eco_fix_route__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(ECO_FIX_DB)
set block [ord::get_db_block]

set destroyed 0
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 970 "ECO fix route: [llength $unguided] nets without a global-route guide, [lrange $unguided 0 4] ..."
}
utl::info FLW 971 "ECO fix route: wires of $destroyed nets destroyed, every net routed again from its guide"

set arguments [list -output_drc $::env(REPORTS_DIR)/5_8_eco_fix_route_drc.rpt \
                 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
log_cmd detailed_route {*}$arguments

# Antenna repair as in the flow's route stage
set iterations 0
while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$arguments
  incr iterations
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_fix_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  set violations [$category getMarkerCount]
} elseif {[file isfile $::env(REPORTS_DIR)/5_8_eco_fix_route_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/5_8_eco_fix_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
} else {
  utl::error FLW 972 "ECO fix route: no violation count from the detailed router"
}
utl::info FLW 973 "ECO fix route: the router's checker left $violations markers"
if {$violations > 0} {
  utl::error FLW 974 "ECO fix route: $violations routing markers left ($::env(REPORTS_DIR)/5_8_eco_fix_route_drc.rpt)"
}
source $::env(RDOQ_FLOW_DIR)/eco_common.tcl
set unrouted [eco_unrouted_nets $block]
if {[llength $unrouted] > 0} {
  utl::error FLW 975 "ECO fix route: [llength $unrouted] nets without wires, [lrange $unrouted 0 4] ..."
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_FIX_OUT).odb
file copy -force $::env(RESULTS_DIR)/[file rootname $::env(ECO_FIX_DB)].sdc \
  $::env(RESULTS_DIR)/$::env(ECO_FIX_OUT).sdc
