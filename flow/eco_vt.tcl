# ============================================================================
# eco_vt.tcl : threshold-voltage swaps of the post-route ECO
# ============================================================================
#
# The kit's three threshold flavours of a cell (SLVT _SL, LVT _L, RVT _R)
# share one footprint and one pin geometry, so swapping between them changes
# no placement and no wire of a routed database. The ECO tries these swaps
# before any repair that needs routing: setup by swapping the cells of each
# failing setup path to the next faster flavour where their hold slack
# allows, slew by swapping the drivers of pins over their limit, and hold by
# swapping cells to the next slower flavour where their setup slack allows.
# The swaps are made on the database (swapMaster), not by the resizer:
# in R9d the resizer's Vt move, timing on global-route estimates, routed
# again globally the nets around each cell it swapped and dropped their
# wires (73 nets), and on placement estimates it stopped in the global
# router's callback (signal 11).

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

# Worst slack (ps) over a cell's output pins, at every corner, min or max.
# The cell is STA's instance, whose pins need no name lookup.
proc eco_vt_cell_slack {cell delay} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells of a timing path from its endpoint back to its launching register or
# port: the combinational cells and the two registers, never the clock
# network. Each is a pair of the database's and STA's instance. STA's names
# escape the brackets of generate blocks and the database's do not, so no
# cell is looked up by name.
proc eco_vt_path_cells {path_end} {
  set cells {}
  set seen {}
  set pins [[$path_end path] pins]
  foreach pin $pins {
    set cell [$pin instance]
    if {$cell eq "NULL" || $cell eq ""} {
      break
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} {
      break
    }
    if {![dict exists $seen $inst]} {
      dict set seen $inst 1
      lappend cells [list $inst $cell]
    }
    if {$pin ne [lindex $pins 0] && [eco_vt_is_register $inst]} {
      break
    }
  }
  return $cells
}

# A cell takes another flavour on the database, whose callbacks update the
# timer. Swaps are made in batches and timed only after the extraction is
# read again: a slack query between single swaps crashed after thirteen of
# them, and the timer's replace_cell, timed the same way, crashed in a later
# round or, with the global router set up, on the session's exit.
proc eco_vt_swap {cell master} {
  [sta::sta_to_db_inst $cell] swapMaster $master
}

proc eco_vt_is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

# Swaps in rounds. A round takes the cells of every path that misses its
# margin, swaps each one that has a next flavour and at least 10 ps more
# than its margin on the other check (hold for a setup swap, setup for a
# hold swap), all at once, and reads the extraction again, which times the
# whole design anew. The cells are not swapped and timed one by one: after
# about twenty such swaps the timer fell back to computing every delay again
# (minutes a query), or crashed.
# Setup paths are found with scan enable and test mode at 0, guards are read
# with both free, so that a faster register is held to the hold of its scan
# path too. Margins in ps. Returns the number of swaps.
proc eco_vt_repair {delay margin guard_margin spef {rounds 4}} {
  set guard_delay [expr {$delay eq "max" ? "min" : "max"}]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$delay eq "max"} {
      set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
    set path_ends [find_timing_paths -path_delay $delay -slack_max $margin \
                     -group_path_count 100000 -endpoint_path_count 1]
    set path_count [llength $path_ends]
    set cells {}
    foreach path_end $path_ends {
      foreach pair [eco_vt_path_cells $path_end] {
        dict set cells [[lindex $pair 0] getName] $pair
      }
    }
    unset path_ends
    if {$delay eq "max"} {
      unset_case_analysis [get_ports {scan_en test_mode}]
    }
    if {$path_count == 0} {
      break
    }

    # Guards are read before the first swap of the round
    set chosen {}
    set fastest 0
    set guarded 0
    dict for {name pair} $cells {
      lassign $pair inst cell
      set old [[$inst getMaster] getName]
      set new [expr {$delay eq "max" ? [eco_vt_faster $old] : [eco_vt_slower $old]}]
      if {$new eq ""} {
        incr fastest
      } elseif {[eco_vt_cell_slack $cell $guard_delay] < $guard_margin + 10} {
        incr guarded
      } else {
        lappend chosen [list $cell $new]
      }
    }
    foreach pair $chosen {
      eco_vt_swap {*}$pair
    }
    eco_read_spef $spef
    utl::info FLW 918 "ECO $delay Vt swaps, round $round: $path_count paths under $margin ps, [dict size $cells] cells on them, [llength $chosen] swapped, $fastest without a next flavour, $guarded held by the guard"
    incr swaps [llength $chosen]
    if {[llength $chosen] == 0} {
      break
    }
  }
  return $swaps
}

# Pins over their slew limit at the slow corner, read from the timer's own
# report. The count is compared with the timer's, so that a line the pattern
# does not read fails the step instead of passing it.
proc eco_vt_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    }
  }
  set count [sta::max_slew_violation_count]
  if {[llength $pins] != $count} {
    utl::error FLW 919 "ECO: read [llength $pins] pins over their slew limit where the timer counts $count"
  }
  return $pins
}

# The driver of each pin over its slew limit takes the next faster flavour
# where its hold slack is 10 ps or more above the margin. The caller reads
# the extraction again. Returns the number of swaps.
proc eco_vt_slew {hold_margin} {
  set chosen {}
  foreach name [eco_vt_slew_pins] {
    set pin [get_pins $name]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [$driver instance]
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $chosen $inst]} {
        continue
      }
      set new [eco_vt_faster [[$inst getMaster] getName]]
      if {$new eq "" || [eco_vt_cell_slack $cell min] < $hold_margin + 10} {
        continue
      }
      dict set chosen $inst [list $cell $new]
    }
  }
  dict for {inst pair} $chosen {
    eco_vt_swap {*}$pair
  }
  utl::info FLW 920 "ECO slew Vt swaps: [dict size $chosen] drivers"
  return [dict size $chosen]
}
