# ============================================================================
# eco.tcl : one round of the post-route timing ECO of rdoq
# ============================================================================
#
# A round is a session of its own (eco.sh runs them). It makes the swaps
# that the last round chose (ECO_APPLY) on the database before the timer
# is built, writes the result (ECO_OUT), times it on the routed database's
# extraction, and chooses the next swaps. Steps in order, each until it
# finds nothing or runs out of rounds:
#   setup  data cells of failing setup paths to the next faster flavour
#   skew   clock leaves of the paths still failing (eco_vt_skew_swaps)
#   slew   drivers of pins over their slew limit, data and clock
#   hold   data cells of failing hold paths to the next slower flavour
# Threshold-voltage swaps change no footprint, place or wire, so the
# extraction of the routed database (5_4_eco_before.spef) stays valid. When
# no step has more to do, the round writes 5_route.odb.

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RDOQ_FLOW_DIR)/eco_common.tcl
eco_load $::env(ECO_DB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RDOQ_FLOW_DIR)/eco_vt.tcl
set block [ord::get_db_block]
set setup_margin $::env(RDOQ_ECO_SETUP_MARGIN)
set hold_margin  $::env(RDOQ_ECO_HOLD_MARGIN)
set clock_slew   $::env(RDOQ_ECO_CLOCK_SLEW)
lassign $::env(ECO_STATE) step round

# ----------------------------------------------------------------------------
# Swaps of the last round
# ----------------------------------------------------------------------------

set db $::env(ECO_DB)
if {[info exists ::env(ECO_APPLY)] && $::env(ECO_APPLY) ne ""} {
  set count [eco_vt_apply $::env(RESULTS_DIR)/$::env(ECO_APPLY)]
  set db $::env(ECO_OUT)
  orfs_write_db $::env(RESULTS_DIR)/$db
  utl::info FLW 923 "ECO: $count swaps of $::env(ECO_APPLY) made, written to $db"
}

eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_read_sdc
lassign [eco_report "round $step $round"] setup hold

# ----------------------------------------------------------------------------
# Next swaps
# ----------------------------------------------------------------------------

set steps  {setup skew slew hold}
set rounds {setup 4 skew 2 slew 1 hold 3}
set swaps {}
for {set index [lsearch $steps $step]} {$index < [llength $steps]} {incr index} {
  set current [lindex $steps $index]
  if {$current ne $step} {
    set round 1
  }
  if {$round > [dict get $rounds $current]} {
    continue
  }
  switch $current {
    setup {
      if {$setup < $setup_margin} {
        set swaps [eco_vt_path_swaps max $setup_margin $hold_margin]
      }
    }
    skew {
      if {$setup < $setup_margin} {
        set swaps [eco_vt_skew_swaps $setup_margin $hold_margin]
      }
    }
    slew {
      set swaps [eco_vt_slew_swaps $setup_margin $hold_margin $clock_slew]
    }
    hold {
      if {$hold < $hold_margin} {
        set swaps [eco_vt_path_swaps min $hold_margin $setup_margin]
      }
    }
  }
  if {[llength $swaps] > 0} {
    break
  }
}

if {[llength $swaps] > 0} {
  eco_vt_write $::env(RESULTS_DIR)/$::env(ECO_SWAPS) $swaps
  set stream [open $::env(RESULTS_DIR)/$::env(ECO_NEXT) w]
  puts $stream "$current [expr {$round + 1}]"
  close $stream
  exit
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set unrouted [eco_unrouted_nets $block]
if {[llength $unrouted] > 0} {
  utl::error FLW 917 "ECO: [llength $unrouted] nets without wires, [lrange $unrouted 0 4] ..."
}

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > $::env(RDOQ_SLVT_SHARE)} {
  utl::error FLW 924 [format "ECO: SLVT share %.2f%% over its limit of %s%%" $share $::env(RDOQ_SLVT_SHARE)]
}

set slew_pins [llength [eco_vt_slew_pins]]
set clock_pins [llength [eco_vt_clock_slew_pins $clock_slew]]
set summary [format "setup %.1f ps, hold %.1f ps, %d data pins over their slew limit, %d clock pins over %s ps, SLVT %.2f%%" \
               $setup $hold $slew_pins $clock_pins $clock_slew $share]
set met [expr {$setup >= $setup_margin && $hold >= $hold_margin && $slew_pins == 0 && $clock_pins == 0}]
if {$met} {
  utl::info FLW 912 "ECO: $summary; every margin met with threshold-voltage swaps alone"
} else {
  utl::warn FLW 916 "ECO: $summary after threshold-voltage swaps"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
set stream [open $::env(RESULTS_DIR)/$::env(ECO_NEXT) w]
puts $stream [expr {$met ? "met" : "missed"}]
close $stream
