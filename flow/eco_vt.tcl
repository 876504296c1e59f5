# ============================================================================
# eco_vt.tcl : threshold-voltage swaps of the post-route ECO
# ============================================================================
#
# The kit's three threshold flavours of a cell (SLVT _SL, LVT _L, RVT _R)
# share one footprint and one pin geometry, so swapping between them changes
# no placement and no wire of a routed database. The ECO tries these swaps
# before any repair that needs routing: setup by swapping combinational cells
# on a failing setup path to the next faster flavour where the cell's hold
# slack allows, hold by swapping them to the next slower flavour where its
# setup slack allows. The swaps are made on the database (swapMaster), not by
# the resizer: in R9d the resizer's Vt move, timing on global-route
# estimates, routed again globally the nets around each cell it swapped and
# dropped their wires (73 nets), and on placement estimates it stopped in
# the global router's callback (signal 11).

# The next slower flavour's master of a cell, or "" if there is none.
# XOR, XNOR and half-adder cells are left alone: their slow and fast
# Liberty views disagree on the timing groups of their arcs (STA-1111), and
# after a swap of one the timer's incremental update gave slacks that a
# new session did not (an XNOR2x2 swap took a small case's WNS from +144 to
# -227 ps, where the same database read again gave +144).
proc eco_vt_slower {master} {
  if {[regexp {^(XOR|XNOR|HA)} $master]} {
    return ""
  }
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
    set next [expr {$vt eq "SL" ? "L" : "R"}]
    set candidate [[ord::get_db] findMaster $stem$next]
    if {$candidate ne "NULL"} {
      return $candidate
    }
  }
  return ""
}

# The next faster flavour's master of a cell, or "" if there is none
proc eco_vt_faster {master} {
  if {[regexp {^(XOR|XNOR|HA)} $master]} {
    return ""
  }
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    set next [expr {$vt eq "R" ? "L" : "SL"}]
    set candidate [[ord::get_db] findMaster $stem$next]
    if {$candidate ne "NULL"} {
      return $candidate
    }
  }
  return ""
}

# Worst hold slack (ps) over a cell's output pins, at every corner
proc eco_vt_hold_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup slack (ps) over a cell's output pins, at every corner
proc eco_vt_setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Data-path cells of a hold path, from its endpoint back to the register or
# port that launched it: combinational cells only, never the clock network
proc eco_vt_path_cells {path_end block} {
  set cells {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end] {
    set name [get_full_name $pin]
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      break
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      break
    }
    set master [$inst getMaster]
    # The launching register ends the data path
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
      break
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# Swaps to slower flavours until no hold path misses hold_margin (ps) or a
# round swaps nothing. A swap stands only if the cell's setup slack stays at
# or above setup_margin (ps). Returns the number of swaps.
proc eco_vt_hold {hold_margin setup_margin {rounds 8}} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay min -slack_max $hold_margin \
                     -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
      break
    }
    # The paths are read out before any swap: a swap rebuilds the cell's
    # timing graph vertices, which the path objects point into
    set paths {}
    foreach path_end $path_ends {
      lappend paths [eco_vt_path_cells $path_end $block]
    }
    set path_count [llength $path_ends]
    unset path_ends
    set done {}
    set round_swaps 0
    foreach cells $paths {
      foreach inst $cells {
        if {[dict exists $done [$inst getName]]} {
          continue
        }
        set old [$inst getMaster]
        set new [eco_vt_slower [$old getName]]
        if {$new eq ""} {
          continue
        }
        if {[eco_vt_setup_slack $inst] < $setup_margin + 10} {
          continue
        }
        $inst swapMaster $new
        if {[eco_vt_setup_slack $inst] < $setup_margin} {
          $inst swapMaster $old
          continue
        }
        dict set done [$inst getName] 1
        incr round_swaps
        # One swap a path a round; the path is timed again in the next round
        break
      }
    }
    utl::info FLW 911 "ECO hold Vt swaps, round $round: $path_count paths under $hold_margin ps, $round_swaps swaps"
    incr swaps $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  return $swaps
}

# Swaps to faster flavours, up to three cells a path a round, until no setup
# path misses setup_margin (ps) or a round swaps nothing. A swap stands only
# if the cell's hold slack stays at or above hold_margin (ps). The caller
# sets the mode's case analysis. Returns the number of swaps.
proc eco_vt_setup {setup_margin hold_margin {rounds 8}} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay max -slack_max $setup_margin \
                     -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
      break
    }
    set paths {}
    foreach path_end $path_ends {
      lappend paths [eco_vt_path_cells $path_end $block]
    }
    set path_count [llength $path_ends]
    unset path_ends
    set done {}
    set round_swaps 0
    foreach cells $paths {
      set path_swaps 0
      foreach inst $cells {
        if {$path_swaps >= 3} {
          break
        }
        if {[dict exists $done [$inst getName]]} {
          continue
        }
        set old [$inst getMaster]
        set new [eco_vt_faster [$old getName]]
        if {$new eq ""} {
          continue
        }
        if {[eco_vt_hold_slack $inst] < $hold_margin + 10} {
          continue
        }
        $inst swapMaster $new
        if {[eco_vt_hold_slack $inst] < $hold_margin} {
          $inst swapMaster $old
          continue
        }
        dict set done [$inst getName] 1
        incr round_swaps
        incr path_swaps
      }
    }
    utl::info FLW 918 "ECO setup Vt swaps, round $round: $path_count paths under $setup_margin ps, $round_swaps swaps"
    incr swaps $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  return $swaps
}
