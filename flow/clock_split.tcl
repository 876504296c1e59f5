# ============================================================================
# clock_split.tcl : leaf buffers of their own for SRAM clock pins and for
#                   registers far from their leaf buffer
# ============================================================================
#
# Sign-off holds every register clock pin to 60 ps of slew at TT. After the
# tree of R9 six pins stayed over it on two kinds of leaf (run R12):
#   - a leaf that also drives an SRAM clock pin (cts.tcl joins each SRAM to
#     the leaf of its nearest register). The pin is 25 fF, some forty
#     register clock pins, so the whole leaf switches slowly:
#     u_out/lvl_data[38] read 68.6 ps at 8.5 um from its buffer, on the leaf
#     that drives u_rate1;
#   - a leaf whose registers include one far from the rest: the coefficient
#     input's start_qp registers sit beside their ports, 67 to 95 um from the
#     leaf buffer of their write gate, and start_qp[0] read 77.2 ps.
# Neither is a drive problem: R9f's threshold-voltage swaps of the leaf
# buffers left the worst pin at 76.0 ps (runs/route_r9.rst). Here each SRAM
# clock pin, and each group of registers farther than RDOQ_CLOCK_SPLIT_REACH
# um from their leaf buffer, is moved to a buffer of its own beside it. The
# new buffer is a sibling of the leaf buffer: the same cell, driven by the
# same net, so that it adds no level to the tree and the moved pins keep
# about the same arrival.

namespace eval ::clock_split {
  variable created {}
  variable touched {}

  proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
  }

  # Output and input terminals of a single-input buffer, or empty
  proc buffer_terms {inst} {
    set output ""
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      } elseif {[$iterm isInputSignal]} {
        if {$input ne ""} {
          return {}
        }
        set input $iterm
      }
    }
    if {$output eq "" || $input eq "" || [$input getNet] eq "NULL"} {
      return {}
    }
    return [list $output $input]
  }

  # A sibling of the leaf buffer that drives net, beside the pins given
  proc sibling {net pins label} {
    variable created
    variable touched
    set block [ord::get_db_block]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set terms [buffer_terms $driver]
    if {$terms eq ""} {
      utl::warn FLW 941 "Clock split: [$net getName] is not driven by a buffer; left as it is"
      return 0
    }
    lassign $terms output input
    set master [$driver getMaster]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set index [llength $created]
    set name "clkbuf_split_$index"
    set inst [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block "clknet_split_$index"]
    $new_net setSigType CLOCK
    [$inst findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$inst findITerm [[$output getMTerm] getName]] connect $new_net
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $new_net
    }
    lappend created $inst
    lappend touched [$input getNet] $net $new_net
    set micron [$block getDbUnitsPerMicron]
    lassign [$output getAvgXY] ok dx dy
    utl::report [format "Clock split: %s drives %d %s of %s, placed at (%.1f, %.1f) um, %.1f um from %s" \
      $name [llength $pins] $label [$net getName] [expr {$x / $micron}] [expr {$y / $micron}] \
      [expr {[distance [list $x $y] [list $dx $dy]] / $micron}] [$driver getName]]
    return 1
  }

  proc run {} {
    variable created
    variable touched
    set created {}
    set touched {}
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {$::env(RDOQ_CLOCK_SPLIT_REACH) * $micron}]

    # SRAM clock pins on a buffered leaf with other loads
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set iterm [$inst findITerm clk]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 2} {
        sibling $net [list $iterm] "SRAM clock pin"
      }
    }

    # Registers far from their leaf buffer, in groups whose members lie
    # within the reach of each other
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $iterm
        }
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$driver getAvgXY] ok dx dy
      set far {}
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        if {[distance [list $x $y] [list $dx $dy]] > $reach} {
          lappend far [list $iterm $x $y]
        }
      }
      if {[llength $far] == 0 || [llength $far] == [llength $sinks]} {
        continue
      }
      # Single-linkage groups
      set groups {}
      foreach entry $far {
        set joined {}
        set rest {}
        foreach group $groups {
          set near 0
          foreach member $group {
            if {[distance [lrange $member 1 2] [lrange $entry 1 2]] <= $reach} {
              set near 1
              break
            }
          }
          if {$near} {
            lappend joined {*}$group
          } else {
            lappend rest $group
          }
        }
        lappend joined $entry
        set groups [concat $rest [list $joined]]
      }
      foreach group $groups {
        sibling $net [lmap member $group {lindex $member 0}] "registers far from the buffer"
      }
    }
    set touched [lsort -unique $touched]
    utl::report "Clock split: [llength $created] leaf buffers added, [llength $touched] clock nets changed"
  }
}
