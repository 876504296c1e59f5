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
  variable splits 0

  proc level {name} {
    # clkbuf_<level>_... and clkbuf_leaf_... as the builder names its
    # buffers; leaves rank below every level
    if {[regexp {^clkbuf_(\d+)_} $name -> level]} {
      return $level
    }
    if {[string match clkbuf_leaf_* $name] || [string match clkbuf_split_* $name]} {
      return 1000
    }
    return -1
  }

  # A buffer whose registers span more than RDOQ_CLOCK_LEAF_SPAN um (half
  # perimeter) is split in two along the longer side, the new buffer on the
  # same input. On R9's tree a leaf of the coefficient input's write gate
  # drove seven registers from x 167 to 295 um at 69 ps of slew at TT.
  proc split_leaf {block inst span} {
    set output NULL
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL"} {
      return {}
    }
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} { continue }
      if {[string match clkbuf_* [[$iterm getInst] getName]]} { return {} }
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $x $y $iterm]
    }
    if {[llength $sinks] < 2} { return {} }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span} { return {} }
    set sinks [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    variable splits
    incr splits
    set name "clkbuf_split_${splits}_[$inst getName]"
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$twin findITerm [[$output getMTerm] getName]] connect $net
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    foreach sink [lrange $sinks [expr {[llength $sinks] / 2}] end] {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    return $twin
  }

  proc run {} {
    set block [ord::get_db_block]
    set span [expr {$::env(RDOQ_CLOCK_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]
    set candidates {}
    foreach inst [$block getInsts] {
      if {[string match clkbuf_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend candidates $inst
      }
    }
    set split 0
    while {[llength $candidates]} {
      set candidates [lassign $candidates inst]
      set twin [split_leaf $block $inst $span]
      if {$twin ne ""} {
        incr split
        lappend candidates $inst $twin
      }
    }
    utl::report "Clock buffers split over registers more than $::env(RDOQ_CLOCK_LEAF_SPAN) um apart: $split"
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
