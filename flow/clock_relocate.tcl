# ============================================================================
# clock_relocate.tcl : the builder's clock buffers to the centre of their loads
# ============================================================================
#
# The tree builder places its buffers on the points of an H-tree over the
# sinks' bounding box and then hangs each cluster of sinks on the nearest
# leaf point. Where a branch's sinks do not fill their box, a leaf buffer can
# sit far from its cluster: in R7 a BUFx12 drove 24 registers 60 to 80 um
# away, which gave them 245 ps of clock slew at TT against 60 ps. Each of the
# builder's buffers is moved here to the mean position of its loads, leaves
# first, so that the wire lies on the few upper nets that larger drives and
# fewer pins serve. Legalization follows in cts_build.tcl.

namespace eval ::clock_relocate {
  proc level {name} {
    # clkbuf_<level>_... as the builder names its buffers
    if {[regexp {^clkbuf_(\d+)_} $name -> level]} {
      return $level
    }
    return -1
  }

  proc run {} {
    set block [ord::get_db_block]
    set buffers {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match clkbuf_* $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      lappend buffers [list [level $name] $inst]
    }
    set moved 0
    set before 0.0
    set after 0.0
    foreach entry [lsort -integer -decreasing -index 0 $buffers] {
      set inst [lindex $entry 1]
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "NULL"} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set loads 0
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
      if {!$loads} {
        continue
      }
      set master [$inst getMaster]
      set cx [expr {$sum_x / $loads}]
      set cy [expr {$sum_y / $loads}]
      lassign [$inst getLocation] x y
      set ox [expr {$x + [$master getWidth] / 2.0}]
      set oy [expr {$y + [$master getHeight] / 2.0}]
      set distance [expr {abs($cx - $ox) + abs($cy - $oy)}]
      set before [expr {max($before, $distance)}]
      if {$distance < 1000} {
        continue
      }
      $inst setLocation [expr {round($cx - [$master getWidth] / 2.0)}] [expr {round($cy - [$master getHeight] / 2.0)}]
      incr moved
    }
    utl::report [format "Clock buffers moved to their loads' centre: %d of %d (farthest %.1f um away)" \
      $moved [llength $buffers] [expr {$before / [$block getDbUnitsPerMicron]}]]
  }
}

::clock_relocate::run
