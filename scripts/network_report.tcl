# ============================================================================
# network_report.tcl : wires and slack of the network register stages
# ============================================================================

source [file join [file dirname [info script]] load_corner.tcl]

set corner  $::env(REPORT_CORNER)
set lengths $::env(REPORT_LENGTH)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Label and full-name pattern of the registers of each stage
if {[info exists ::env(NETWORK_STAGES)] && $::env(NETWORK_STAGES) ne ""} {
  set stages $::env(NETWORK_STAGES)
} else {
  if {![string is integer -strict $::env(NETWORK_LANES)] || $::env(NETWORK_LANES) < 1} {
    fail "no lane count given"
  }
  set stages {}
  for {set lane 0} {$lane < $::env(NETWORK_LANES)} {incr lane} {
    lappend stages "lane $lane result" "^g_lane\\\[$lane\\\]\\.u_lane/result\\\["
  }
  for {set buffer 0} {$buffer < 4} {incr buffer} {
    lappend stages "thread buffer $buffer" "^u_network/g_buffer\\\[$buffer\\\]\\."
  }
}

# A register has a D input and a clock, which leaves out the clock gates
set registers [dict create]
foreach {label pattern} $stages {
  dict set registers $label {}
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  foreach {label pattern} $stages {
    if {[regexp $pattern $name]} {
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
        dict lappend registers $label $cell
      }
    }
  }
}
foreach {label pattern} $stages {
  set count [llength [dict get $registers $label]]
  puts "stage $label: $count registers"
  if {$count == 0} {
    fail "network stage '$label': no register matches $pattern"
  }
}

# ----------------------------------------------------------------------------
# Wire length
# ----------------------------------------------------------------------------

# Routed length, point to point along each path of the net's wire. The
# wire's own getLength gives no number in Tcl, so the wire is decoded.
proc routed_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) \
                                  + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $length
}

# Routed length of the net, or its half perimeter over the placed pins
proc net_length {net} {
  global lengths micron
  if {$lengths eq "routed"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      fail "net [$net getName] has no routed wire"
    }
    return [expr {double([routed_length $wire]) / $micron}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $micron}]
}

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------

proc worse {slack worst} {
  if {$slack eq "INF" || $slack eq "-INF"} {
    return $worst
  }
  if {$worst eq "" || $slack < $worst} {
    return $slack
  }
  return $worst
}

set output [open $::env(REPORT_OUT) w]
puts $output "corner\t$corner"
puts $output "database\t$::env(REPORT_DB)"
puts $output "parasitics\t$parasitics"
puts $output "lengths\t$lengths"
puts $output "clock_tree\t$::clock_tree_built"

foreach {label pattern} $stages {
  set longest [dict create in {0.0 -} out {0.0 -}]
  set worst   [dict create in_max "" out_max "" in_min "" out_min ""]
  foreach cell [dict get $registers $label] {
    set inst [sta::sta_to_db_inst $cell]
    foreach pin [get_pins -of_objects $cell] {
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name eq "D"} {
        set side in
      } elseif {$pin_name in {Q QN}} {
        set side out
      } else {
        continue
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL"} {
        set length [net_length $net]
        if {$length > [lindex [dict get $longest $side] 0]} {
          dict set longest $side [list $length [string map {\\ {}} [$net getName]]]
        }
      }
      foreach delay {max min} {
        dict set worst ${side}_$delay [worse [get_property $pin slack_$delay] [dict get $worst ${side}_$delay]]
      }
    }
  }

  # Every stage is timed on both sides
  dict for {key slack} $worst {
    if {$slack eq ""} {
      fail "network stage '$label': no $key slack at $corner"
    }
  }
  lassign [dict get $longest in] in_length in_net
  lassign [dict get $longest out] out_length out_net
  puts $output [join [list stage $label [llength [dict get $registers $label]] \
    [format %.1f $in_length] $in_net [format %.1f $out_length] $out_net \
    [format %.1f [dict get $worst in_max]] [format %.1f [dict get $worst out_max]] \
    [format %.1f [dict get $worst in_min]] [format %.1f [dict get $worst out_min]]] "\t"]
}
close $output
puts "network report at $corner written to $::env(REPORT_OUT)"
