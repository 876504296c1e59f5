# ============================================================================
# eco_vt.tcl : threshold-voltage swaps of the post-route ECO
# ============================================================================
#
# The kit's three threshold flavours of a cell (SLVT _SL, LVT _L, RVT _R)
# share one footprint and one pin geometry, so swapping between them changes
# no placement and no wire of a routed database. Each procedure below reads
# the timer and returns swaps as pairs of an instance name and a master
# name; none of them changes the design. eco.tcl writes them to a file, and
# the next session makes them on the database before its timer is built.
# Swaps made and timed in one session crashed OpenROAD (signal 11) in 6 of
# 9 ECO runs on R9d (runs/route_r9.rst, section 5.4).

# Next flavour of a master, slower or faster, or "" if there is none.
# XOR, XNOR and half-adder cells are left alone: their slow and fast
# Liberty views disagree on the timing groups of their arcs (STA-1111), and
# after a swap of one the timer's incremental update gave slacks that a
# new session did not.
proc eco_vt_next {master direction} {
  if {[regexp {^(XOR|XNOR|HA)} $master]} {
    return ""
  }
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set candidate [[ord::get_db] findMaster $stem[lindex $order $index]]
  if {$candidate eq "NULL"} {
    return ""
  }
  return [$candidate getName]
}

proc eco_vt_is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

# Worst slack (ps) of a cell's pins of one direction, min or max, over
# every corner. Clock pins are left out.
proc eco_vt_pin_slack {cell direction delay} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      continue
    }
    set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells of a timing path from its endpoint back to its launching register or
# port: the combinational cells and the two registers, never the clock
# network. Cells come from the path's pins: STA escapes the brackets of
# generate blocks and the database does not, so no cell is looked up by
# name.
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

# Cells, pins and slack of each path end, read before the next search
proc eco_vt_collect {path_ends} {
  foreach path_end $path_ends {
    lappend ::eco_vt_found [list [eco_vt_path_cells $path_end] \
                              [[$path_end path] pins] [$path_end slack]]
  }
}

# Paths under a margin: setup with scan enable and test mode at 0, hold
# with both free
proc eco_vt_failing {delay margin} {
  if {$delay eq "max"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  set ::eco_vt_found {}
  eco_vt_collect [find_timing_paths -path_delay $delay -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1]
  # Port paths with the reference's offset on top of the margin
  # (eco_common.tcl); a path found twice gives its cells once
  if {$::eco_port_extra > 0} {
    eco_port_searches $delay [list -slack_max [expr {$margin + $::eco_port_extra}] \
                                -group_path_count 100000] eco_vt_collect
  }
  set found $::eco_vt_found
  if {$delay eq "max"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Data cells of failing paths
# ----------------------------------------------------------------------------

# Every cell of the paths that miss their margin takes the next flavour,
# faster for setup and slower for hold, where its other check has 10 ps more
# than that check's margin. Guards are read with scan enable free, so that
# a faster register is held to the hold of its scan path too.
proc eco_vt_path_swaps {delay margin guard_margin} {
  set guard_delay [expr {$delay eq "max" ? "min" : "max"}]
  set direction [expr {$delay eq "max" ? "faster" : "slower"}]
  set failing [eco_vt_failing $delay $margin]
  set cells {}
  foreach path $failing {
    foreach pair [lindex $path 0] {
      dict set cells [[lindex $pair 0] getName] $pair
    }
  }
  set swaps {}
  set last 0
  set guarded 0
  dict for {name pair} $cells {
    lassign $pair inst cell
    set new [eco_vt_next [[$inst getMaster] getName] $direction]
    if {$new eq ""} {
      incr last
    } elseif {[eco_vt_pin_slack $cell output $guard_delay] < $guard_margin + 10} {
      incr guarded
    } else {
      lappend swaps [list $name $new]
    }
  }
  utl::info FLW 918 "ECO $delay swaps: [llength $failing] paths under $margin ps, [dict size $cells] cells on them, [llength $swaps] to swap, $last without a next flavour, $guarded held by the guard"
  return $swaps
}

# ----------------------------------------------------------------------------
# Clock leaves of failing setup paths
# ----------------------------------------------------------------------------

# The buffer that drives a register's clock pin, as STA's instance, with its
# sink cells; "" where the driver is no buffer (a clock gate) or a sink is
# neither a register nor a macro.
# The tree builder's dummy loads drive nothing
proc eco_vt_is_dummy {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc eco_vt_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      return $pin
    }
  }
  return ""
}

proc eco_vt_leaf {cell} {
  set clock [eco_vt_clock_pin $cell]
  if {$clock eq ""} {
    return ""
  }
  set net [get_nets -of_objects $clock]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set leaf [$driver instance]
  if {![string match BUF* [get_property $leaf ref_name]]} {
    return ""
  }
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set sink [$pin instance]
    set inst [sta::sta_to_db_inst $sink]
    if {[eco_vt_is_register $inst] || [[$inst getMaster] isBlock]} {
      lappend sinks $sink
    } elseif {![eco_vt_is_dummy $inst]} {
      return ""
    }
  }
  return [list $leaf $sinks]
}

# A leaf's clock moved earlier (faster buffer) costs setup on the paths its
# sinks capture and hold on the paths they launch; moved later (slower), the
# reverse. The move is allowed where each such slack exceeds its margin by
# 10 ps.
proc eco_vt_leaf_allowed {sinks direction setup_margin hold_margin} {
  foreach sink $sinks {
    if {$direction eq "faster"} {
      set setup [eco_vt_pin_slack $sink input max]
      set hold  [eco_vt_pin_slack $sink output min]
    } else {
      set setup [eco_vt_pin_slack $sink output max]
      set hold  [eco_vt_pin_slack $sink input min]
    }
    if {$setup < $setup_margin + 10 || $hold < $hold_margin + 10} {
      return 0
    }
  }
  return 1
}

# Useful skew on what the data swaps left: the leaf buffer of each failing
# path's capturing register takes the next slower flavour and that of its
# launching register the next faster one, each where the leaf's other
# registers allow it. On R9e's last two paths the launching leaf in SLVT
# gave 3.1 ps and each capturing leaf in RVT cleared its endpoint (runs/
# route_r9.rst, section 5.5).
proc eco_vt_skew_swaps {setup_margin hold_margin} {
  set failing [eco_vt_failing max $setup_margin]
  set swaps {}
  set refused 0
  foreach path $failing {
    set cells [lindex $path 0]
    set capture_leaf [eco_vt_leaf [lindex $cells 0 1]]
    set launch_leaf ""
    if {[llength $cells] > 1 && [eco_vt_is_register [lindex $cells end 0]]} {
      set launch_leaf [eco_vt_leaf [lindex $cells end 1]]
    }
    foreach {leaf_sinks direction} [list $capture_leaf slower $launch_leaf faster] {
      if {$leaf_sinks eq ""} {
        incr refused
        continue
      }
      lassign $leaf_sinks leaf sinks
      set name [[sta::sta_to_db_inst $leaf] getName]
      if {[dict exists $swaps $name]} {
        continue
      }
      if {$launch_leaf ne "" && $capture_leaf ne "" && [lindex $launch_leaf 0] eq [lindex $capture_leaf 0]} {
        incr refused
        continue
      }
      set new [eco_vt_next [get_property $leaf ref_name] $direction]
      if {$new eq "" || ![eco_vt_leaf_allowed $sinks $direction $setup_margin $hold_margin]} {
        incr refused
        continue
      }
      dict set swaps $name $new
    }
  }
  utl::info FLW 921 "ECO clock leaf swaps: [llength $failing] paths under $setup_margin ps, [dict size $swaps] leaves to swap, $refused refused"
  return [lmap {name new} $swaps {list $name $new}]
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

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

# Register and macro clock pins whose slew at the slow corner exceeds
# RDOQ_ECO_CLOCK_SLEW (ps)
proc eco_vt_clock_slew_pins {limit} {
  set pins {}
  set clock_pins [get_pins -hierarchical */clk]
  foreach cell [all_registers] {
    set pin [eco_vt_clock_pin $cell]
    if {$pin ne ""} {
      lappend clock_pins $pin
    }
  }
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# The driver of each data pin over its slew limit takes the next faster
# flavour where its hold has 10 ps over the margin, and the leaf buffer of
# each clock pin over RDOQ_ECO_CLOCK_SLEW where its registers allow the
# earlier clock
proc eco_vt_slew_swaps {setup_margin hold_margin clock_limit} {
  set swaps {}
  foreach name [eco_vt_slew_pins] {
    set pin [get_pins $name]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [$driver instance]
      set inst [sta::sta_to_db_inst $cell]
      set new [eco_vt_next [[$inst getMaster] getName] faster]
      if {$new eq "" || [eco_vt_pin_slack $cell output min] < $hold_margin + 10} {
        continue
      }
      dict set swaps [$inst getName] $new
    }
  }
  set data [dict size $swaps]
  set clock_pins [eco_vt_clock_slew_pins $clock_limit]
  set refused 0
  foreach pin $clock_pins {
    set leaf_sinks [eco_vt_leaf [$pin instance]]
    if {$leaf_sinks eq ""} {
      incr refused
      continue
    }
    lassign $leaf_sinks leaf sinks
    set name [[sta::sta_to_db_inst $leaf] getName]
    if {[dict exists $swaps $name]} {
      continue
    }
    set new [eco_vt_next [get_property $leaf ref_name] faster]
    if {$new eq "" || ![eco_vt_leaf_allowed $sinks faster $setup_margin $hold_margin]} {
      incr refused
      continue
    }
    dict set swaps $name $new
  }
  utl::info FLW 920 "ECO slew swaps: $data data drivers; [llength $clock_pins] clock pins over $clock_limit ps, [expr {[dict size $swaps] - $data}] leaves to swap, $refused refused"
  return [lmap {name new} $swaps {list $name $new}]
}

# ----------------------------------------------------------------------------
# Swap lists
# ----------------------------------------------------------------------------

proc eco_vt_write {file swaps} {
  set stream [open $file w]
  foreach swap $swaps {
    lassign $swap name master
    puts $stream [list $name $master]
  }
  close $stream
}

# Swaps of a list file, made on the database before the timer is built.
# Each master must be another flavour of the cell's own, so that no
# footprint or pin changes.
proc eco_vt_apply {file} {
  set block [ord::get_db_block]
  set stream [open $file]
  set count 0
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master
    set inst [$block findInst $name]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
      utl::error FLW 922 "ECO: swap '$line' names no instance or master"
    }
    set old [[$inst getMaster] getName]
    if {[regsub {_(SL|L|R)$} $old {}] ne [regsub {_(SL|L|R)$} $master {}]} {
      utl::error FLW 913 "ECO: swap of $name from $old to $master is not a flavour swap"
    }
    $inst swapMaster $new
    incr count
  }
  close $stream
  return $count
}
