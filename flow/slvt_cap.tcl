# ============================================================================
# slvt_cap.tcl : SLVT share of the cells held under its limit
# ============================================================================

# Timing repair swaps cells to SLVT with no regard to their share. Past the
# limit, the SLVT cells with the most setup slack go back to LVT, which has
# the same footprint and pins.
set block [ord::get_db_block]
set limit [expr {$::env(RDOQ_SLVT_SHARE) / 100.0}]

set cells 0
set slvt {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    continue
  }
  incr cells
  if {$flavour eq "SL"} {
    lappend slvt $inst
  }
}

set excess [expr {[llength $slvt] - int(floor($limit * $cells))}]
utl::report [format "SLVT cells: %d of %d (%.1f%%), limit %s%%" \
  [llength $slvt] $cells [expr {100.0 * [llength $slvt] / max($cells, 1)}] $::env(RDOQ_SLVT_SHARE)]

if {$excess > 0} {
  set ranked {}
  foreach inst $slvt {
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend ranked [list $slack $inst]
  }

  set db [ord::get_db]
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} {
      break
    }
    set inst [lindex $entry 1]
    set lvt [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if {$lvt ne "NULL" && [$inst swapMaster $lvt]} {
      incr swapped
    }
  }
  utl::report "SLVT cells swapped to LVT: $swapped"
  estimate_parasitics -placement
}
