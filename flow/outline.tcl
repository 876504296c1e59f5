# ============================================================================
# outline.tcl : scan flop swap and core outline
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flop swap
# ----------------------------------------------------------------------------

# Synthesis maps every flop to DFFHQN, whose scan twin is SDFH with the same
# QN polarity. odb cannot swap masters with different pins, so each flop is
# rebuilt under its own name. SE and SI are connected by the chain stitch
# after global placement, so that the unbuffered scan enable does not steer
# the timing-driven placement.
set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [[$flop getMaster] getName] -> drive suffix]} {
    continue
  }
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr swapped
}
utl::report "Scan flops swapped: $swapped"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The stock floorplan step sweeps dead logic only after this hook, so the
# sweep is done here first to size the outline on what remains
eliminate_dead_logic

set micron       [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height   [expr {double([$site getHeight]) / $micron}]
set site_width   [expr {double([$site getWidth]) / $micron}]
set margin       $::env(RDOQ_CORE_MARGIN)

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps are counted in the utilization: one every 25 um of each row plus
# two end caps, estimated on the outline without them
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area   [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $micron / $micron}]
set target     [expr {$::env(RDOQ_UTILIZATION) / 100.0}]
set aspect     $::env(RDOQ_ASPECT_RATIO)
set taps       0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area   [expr {($cell_area + $macro_area + $taps) / $target}]
  set core_height [expr {2 * $row_height * round(sqrt($core_area / $aspect) / (2 * $row_height))}]
  set core_width  [expr {4 * $site_width * round($core_area / $core_height / (4 * $site_width))}]
  set rows        [expr {round($core_height / $row_height)}]
  set taps        [expr {$rows * (ceil($core_width / 25.0) + 2) * $tap_area}]
}
utl::report [format "Core outline derived: %.3f x %.3f um for %.0f um2 of cells, %.0f um2 of macros, %.0f um2 of taps at %s%%" \
  $core_width $core_height $cell_area $macro_area $taps $::env(RDOQ_UTILIZATION)]

# From RTL freeze the outline is fixed, and the derived one is only reported
if {$::env(RDOQ_CORE_SIZE) ne ""} {
  lassign $::env(RDOQ_CORE_SIZE) core_width core_height
  utl::report "Core outline fixed at $core_width x $core_height um"
}

set die_width  [expr {$core_width  + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA)  "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]"
