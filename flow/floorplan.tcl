# ============================================================================
# floorplan.tcl : macro, keep-out and pin placement of the strip
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set die    [$block getDieArea]

set core_left   [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right  [expr {double([$core xMax]) / $micron}]
set core_top    [expr {double([$core yMax]) / $micron}]
set core_width  [expr {$core_right - $core_left}]
set halo        $::env(RDOQ_MACRO_HALO)

# x of a fraction of the core width
proc strip_x {fraction} {
  upvar core_left core_left core_width core_width
  return [expr {$core_left + $fraction * $core_width}]
}

# The one macro of this master inside this unit
proc unit_macro {master unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${unit}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one $master in $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orient} {
  upvar micron micron
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  upvar micron micron
  return [expr {double([[$inst getMaster] getWidth]) / $micron}]
}

proc macro_height {inst} {
  upvar micron micron
  return [expr {double([[$inst getMaster] getHeight]) / $micron}]
}

# ----------------------------------------------------------------------------
# Coefficient banks
# ----------------------------------------------------------------------------

# Each pair stands flush with the south edge, back to back around its
# centre line, so the pins of bank 0 face west and those of bank 1 east.
# Their pins are on the left edge of the master in M4.
set bank_a0 [unit_macro fakeram7_128x64 u_bank_a0]
set bank_b0 [unit_macro fakeram7_128x64 u_bank_b0]
set bank_a1 [unit_macro fakeram7_128x64 u_bank_a1]
set bank_b1 [unit_macro fakeram7_128x64 u_bank_b1]
set bank_width [macro_width $bank_a0]

place_at $bank_a0 [expr {[strip_x 0.17] - $bank_width}] $core_bottom R0
place_at $bank_b0 [strip_x 0.17]                         $core_bottom MY
place_at $bank_a1 [expr {[strip_x 0.83] - $bank_width}] $core_bottom R0
place_at $bank_b1 [strip_x 0.83]                         $core_bottom MY

# ----------------------------------------------------------------------------
# Rate tables and snapshot bank
# ----------------------------------------------------------------------------

# The rate tables stand flush with the north edge at the two ends of the
# centre region, pins facing their engines. The snapshot bank leans on the
# pinless east side of u_rate1 with its pins facing east.
set rate0    [unit_macro fakeram7_64x256 u_rate0]
set rate1    [unit_macro fakeram7_64x256 u_rate1]
set snapshot [unit_macro fakeram_256x64 u_snapshot]

set rate_top [expr {$core_top - [macro_height $rate0]}]
place_at $rate0 [strip_x 0.26]                                 $rate_top MY
place_at $rate1 [expr {[strip_x 0.74] - [macro_width $rate1]}] $rate_top R0

set snapshot_left [strip_x 0.74]
place_at $snapshot $snapshot_left [expr {$core_top - [macro_height $snapshot]}] MY

# ----------------------------------------------------------------------------
# Macro pins on the M4 tracks
# ----------------------------------------------------------------------------

# The macro pins are M4 bars, and their centre lines must lie on M4 tracks.
# The banks at the core's south edge were off the grid, and the router could
# not reach pins of two of them (DRT-0255), so each macro is moved by less
# than one track pitch, up or, at the north edge, down.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch  [expr {[lindex $m4_tracks 1] - $m4_origin}]
foreach macro [list $bank_a0 $bank_b0 $bank_a1 $bank_b1 $rate0 $rate1 $snapshot] {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      break
    }
  }
  set shift [expr {($m4_origin - ([$box yMin] + [$box yMax]) / 2) % $m4_pitch}]
  lassign [$macro getLocation] x y
  if {$y + [[$macro getMaster] getHeight] + $shift > [$core yMax]} {
    set shift [expr {$shift - $m4_pitch}]
  }
  if {$shift != 0} {
    $macro setPlacementStatus PLACED
    $macro setLocation $x [expr {$y + $shift}]
    $macro setPlacementStatus FIRM
    utl::report [format "Macro %s moved %d nm onto the M4 tracks" [$macro getName] $shift]
  }
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

set halo_dbu [expr {round($halo * $micron)}]
foreach macro [list $bank_a0 $bank_b0 $bank_a1 $bank_b1 $rate0 $rate1 $snapshot] {
  odb::dbBox_create $macro $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pin names of the given patterns
proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc edge_span {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

# The constraints are kept in the database, and the placement stage places
# the pins within them once the cells have a first place

# Core clock: fixed at the middle of the south edge on an M5 track, so the
# tree's trunk reaches both ends of the strip over half its length
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch  [expr {[lindex $m5_tracks 1] - $m5_origin}]
set clock_x   [expr {round([strip_x 0.5] * $micron)}]
set clock_x   [expr {$m5_origin + round(double($clock_x - $m5_origin) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list [expr {double($clock_x) / $micron}] 0.042] \
  -pin_size {0.024 0.084} -force_to_die_boundary
utl::report [format "Clock pin clk at x = %.3f um" [expr {double($clock_x) / $micron}]]

# Coefficient input, TU header and core reset: south centre
set south_pins [port_names coef_* tu_* rst_n]
set_io_pin_constraint -pin_names $south_pins -region [edge_span bottom [strip_x 0.32] [strip_x 0.68]]

# Levels and cost: north, between the rate tables
set lvl_pins [port_names lvl_*]
set_io_pin_constraint -pin_names $lvl_pins -region [edge_span top [strip_x 0.40] [strip_x 0.60]]

# Snapshot write: north, beside the snapshot bank's pin edge
set snap_left [expr {$snapshot_left + [macro_width $snapshot] + $halo}]
set snap_pins [port_names snap_*]
set_io_pin_constraint -pin_names $snap_pins -region [edge_span top $snap_left [expr {$snap_left + 25}]]

# Register port, configuration clock and reset, scan inputs and mode pins: west
set west_pins [port_names reg_* cfg_clk cfg_rst_n scan_in* scan_en test_mode]
set_io_pin_constraint -pin_names $west_pins -region [edge_span left $core_bottom $core_top]

# Scan outputs: east
set east_pins [port_names scan_out*]
set_io_pin_constraint -pin_names $east_pins -region [edge_span right $core_bottom $core_top]
