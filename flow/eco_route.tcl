# ============================================================================
# eco_route.tcl : post-route timing repair with incremental routing
# ============================================================================
#
# Runs after the threshold-voltage rounds (eco.tcl) when RDOQ_ECO_ROUTE is 1
# and setup or hold still misses its margin, on the database they wrote.

if {!$::env(RDOQ_ECO_ROUTE)} {
  puts "ECO: routing repair left out (RDOQ_ECO_ROUTE = 0)"
  exit
}

utl::set_metrics_stage "eco_route__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RDOQ_FLOW_DIR)/eco_common.tcl
eco_load 5_route.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RDOQ_FLOW_DIR)/repair_cells.tcl
set block [ord::get_db_block]
set setup_margin $::env(RDOQ_ECO_SETUP_MARGIN)
set hold_margin  $::env(RDOQ_ECO_HOLD_MARGIN)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each instance's master and place, and each net's pins, before the repair
proc eco_snapshot {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set state inst [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

# Global-route estimates for any net the repair creates or changes; the
# extraction is read again over them on every existing net
eco_read_spef $spef
eco_read_sdc
estimate_parasitics -global_routing
eco_read_spef $spef
lassign [eco_report "before the routing repair"] setup hold
remove_fillers
set before [eco_snapshot $block]
global_route -start_incremental

if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -skip_buffer_removal
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(RDOQ_FLOW_DIR)/slvt_cap.tcl

# Only new and resized cells move
set insts_before [dict get $before inst]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[lindex [dict get $insts_before $name] 0] ne $master} {
    continue
  }
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Where a new cell finds no room among the locked ones, the placement is
# repeated with every cell free; the cells it moves then lose their wires too
if {[catch {detailed_placement} message]} {
  utl::warn FLW 906 "ECO: placement around the locked cells failed ($message); placing again with every cell free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Nets whose pins changed, or whose cells changed master or place, lose their
# wires and are routed again
set after [eco_snapshot $block]
set moved {}
dict for {name old} $insts_before {
  if {![dict exists $after inst $name] || [dict get $after inst $name] ne $old} {
    dict set moved $name 1
  }
}
set nets_before [dict get $before net]
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $after net $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 903 "ECO: [dict size $moved] cells changed or moved, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The router's markers are counted from its database category, or from its
# report where it made no category; neither found is a failure
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  set violations [$category getMarkerCount]
} elseif {[file isfile $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
} else {
  utl::error FLW 907 "ECO: no violation count from the detailed router"
}
utl::info FLW 908 "ECO: detailed route left $violations violations"
if {$violations > 0} {
  utl::error FLW 904 "ECO: detailed route left $violations violations ($::env(REPORTS_DIR)/5_4_eco_drc.rpt)"
}
if {![design_is_routed]} {
  utl::error FLW 905 "ECO: nets left unrouted"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
