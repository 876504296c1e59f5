# ============================================================================
# cts_build.tcl : clock tree stage of rdoq
# ============================================================================

utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

source $::env(RDOQ_FLOW_DIR)/cts_pre.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Clock gate sizes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set sized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set fanout [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  set cell [expr {$fanout > $::env(RDOQ_CLOCK_GATE_SPLIT) ? $::env(RDOQ_CLOCK_GATE_LARGE) : $::env(RDOQ_CLOCK_GATE_SMALL)}]
  if {[$inst swapMaster [[ord::get_db] findMaster $cell]]} {
    incr sized
  }
}
utl::report "Clock gates sized: $sized"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

source $::env(RDOQ_FLOW_DIR)/clock_trunk.tcl
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) {*}$::env(RDOQ_CTS_ARGS) \
  -clk_nets [join $::rdoq_clock_nets " "]
gate_taps
source $::env(RDOQ_FLOW_DIR)/clock_relocate.tcl

# ----------------------------------------------------------------------------
# Buffers left on a macro or outside the core
# ----------------------------------------------------------------------------

# The builder places its latency buffers without regard to the macros, and
# one landed over u_rate1, further from a free row than the legalizer
# searches. Each such buffer is moved to the nearest point outside the
# macro's halo before legalization.
set core   [$block getCoreArea]
set halo   [expr {round($::env(RDOQ_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set new_x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set new_y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {$new_x + $width <= $left || $new_x >= $right || $new_y + $height <= $bottom || $new_y >= $top} {
      continue
    }
    set choices {}
    if {$left - $width >= [$core xMin]} {
      lappend choices [list [expr {$new_x - ($left - $width)}] [expr {$left - $width}] $new_y]
    }
    if {$right + $width <= [$core xMax]} {
      lappend choices [list [expr {$right - $new_x}] $right $new_y]
    }
    if {$bottom - $height >= [$core yMin]} {
      lappend choices [list [expr {$new_y - ($bottom - $height)}] $new_x [expr {$bottom - $height}]]
    }
    if {$top + $height <= [$core yMax]} {
      lappend choices [list [expr {$top - $new_y}] $new_x $top]
    }
    lassign [lindex [lsort -integer -index 0 $choices] 0] distance new_x new_y
  }
  if {$new_x != $x || $new_y != $y} {
    utl::report [format "Moved %s from (%.3f, %.3f) to (%.3f, %.3f) um" [$inst getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$new_x / 1000.0}] [expr {$new_y / 1000.0}]]
    $inst setLocation $new_x $new_y
    incr moved
  }
}
utl::report "Cells moved off macros or into the core: $moved"

estimate_parasitics -placement
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clocks, constraints on the tree and repair
# ----------------------------------------------------------------------------

source $::env(RDOQ_FLOW_DIR)/cts.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
