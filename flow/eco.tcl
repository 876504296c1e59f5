# ============================================================================
# eco.tcl : post-route timing ECO of rdoq
# ============================================================================
#
# Reads the routed database with its fillers (5_3_fillcell.odb) and the
# extraction that eco_extract.tcl wrote of it in a session of its own (an
# extraction rewrites the wires, after which the detailed router finds pins
# that it cannot reach), and times both corners on it. If setup at the slow
# corner and hold at the fast corner meet their ECO margins and no pin is
# over its slew limit, the database is written on unchanged as 5_route.odb.
# Otherwise the misses are first repaired by threshold-voltage swaps alone
# (eco_vt.tcl), which change no footprint, place or wire: the router is not
# run again, since on a routed database it spends whole passes checking
# before it repairs (runs/drt_study.rst, section 1). If those swaps meet the
# margins and the slew limits, the database is written with them. Otherwise,
# with RDOQ_ECO_ROUTE at 1:
#   1. fillers are removed and the global router starts an incremental round
#   2. repair_timing mends hold, then setup, on the extracted parasitics
#   3. cells that the repair did not add, resize or move are locked, so the
#      detailed placer moves only new and resized cells
#   4. the wires of every net whose pins changed or moved are destroyed
#   5. the global router routes those nets again, the detailed router routes
#      them, and fillers and supplies are restored
#   6. eco_extract.tcl extracts and times the result again for the record
# The stage fails if the router leaves violations or open nets.

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RDOQ_FLOW_DIR)/repair_cells.tcl
set_propagated_clock [all_clocks]

source $::env(RDOQ_FLOW_DIR)/eco_common.tcl
source $::env(RDOQ_FLOW_DIR)/eco_vt.tcl
set block [ord::get_db_block]
set setup_margin $::env(RDOQ_ECO_SETUP_MARGIN)
set hold_margin  $::env(RDOQ_ECO_HOLD_MARGIN)

eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
lassign [eco_report "before"] setup hold

set slew_pins [llength [eco_vt_slew_pins]]
if {$setup >= $setup_margin && $hold >= $hold_margin && $slew_pins == 0} {
  utl::info FLW 902 "ECO: setup, hold and slew meet their limits, no change"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# ----------------------------------------------------------------------------
# Threshold-voltage swaps, no wire changed
# ----------------------------------------------------------------------------

# Each cell's place, orientation and master with its flavour taken off
proc eco_vt_footprints {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set master [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
    dict set state [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set footprints [eco_vt_footprints $block]
set masters_before [lmap inst [$block getInsts] {[$inst getMaster] getName}]
set vt_hold_swaps 0
set vt_setup_swaps 0
set vt_slew_swaps 0
if {$setup < $setup_margin} {
  set vt_setup_swaps [eco_vt_repair max $setup_margin $hold_margin $::env(RESULTS_DIR)/5_4_eco_before.spef]
}
if {$slew_pins > 0} {
  set vt_slew_swaps [eco_vt_slew $hold_margin]
}
# After cell swaps the timer's running worst slack was seen to go stale (on a
# small case), so the extraction is read again, which times every path anew,
# before hold is judged and again before the result is
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
lassign [eco_slack] setup tns hold
if {$hold < $hold_margin} {
  set vt_hold_swaps [eco_vt_repair min $hold_margin $setup_margin $::env(RESULTS_DIR)/5_4_eco_before.spef]
}
source $::env(RDOQ_FLOW_DIR)/slvt_cap.tcl
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
if {[eco_vt_footprints $block] ne $footprints} {
  utl::error FLW 913 "ECO: the threshold-voltage step changed a footprint or a place"
}
set unrouted [eco_unrouted_nets $block]
if {[llength $unrouted] > 0} {
  utl::error FLW 917 "ECO: the threshold-voltage step left [llength $unrouted] nets without wires, [lrange $unrouted 0 4] ..."
}
set swapped 0
foreach inst [$block getInsts] old $masters_before {
  if {[[$inst getMaster] getName] ne $old} {
    incr swapped
  }
}
lassign [eco_report "after Vt swaps"] setup hold
set slew_pins [llength [eco_vt_slew_pins]]
utl::info FLW 914 "ECO: $swapped cells changed flavour, $vt_setup_swaps for setup, $vt_slew_swaps for slew and $vt_hold_swaps for hold; $slew_pins pins over their slew limit"

if {$setup >= $setup_margin && $hold >= $hold_margin && $slew_pins == 0} {
  utl::info FLW 912 "ECO: setup, hold and slew meet their limits after threshold-voltage swaps; no wire changed"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# The repair below routes again, which on rdoq costs about three of the
# router's passes (runs/route_r9.rst). With RDOQ_ECO_ROUTE at 0 the stage
# ends here and writes the swapped database with its misses, which sign-off
# then reports.
if {!$::env(RDOQ_ECO_ROUTE)} {
  utl::warn FLW 916 [format "ECO: setup %.1f ps, hold %.1f ps and %d pins over their slew limit after threshold-voltage swaps; routing repair left out (RDOQ_ECO_ROUTE = 0)" $setup $hold $slew_pins]
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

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
# extraction is read again over them on every existing net. They are set up
# only here: with the global router set up from the start, a session that
# had swapped cells through the timer crashed on its way out (signal 11 in
# the global router's destructor).
estimate_parasitics -global_routing
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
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
