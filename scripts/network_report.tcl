# ============================================================================
# network_report.tcl : routed wires and slack of the network stages
# ============================================================================

# The report is made on sign-off's extraction only, so an empty SPEF, which
# would leave load_corner.tcl to estimate the parasitics, is refused here.
if {![info exists ::env(REPORT_SPEF)] || $::env(REPORT_SPEF) eq ""} {
  puts "FAIL network report at $::env(REPORT_CORNER): no parasitics given"
  exit 1
}

source [file join [file dirname [info script]] load_corner.tcl]

set corner $::env(REPORT_CORNER)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A register has a D input and a clock, which leaves out the clock gates
proc is_register {cell} {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  return [expr {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}

# Each lane's result register is a stage, and so is every generate block of
# u_network that holds registers: the four thread buffers, and any stage
# added there later. NETWORK_STAGES replaces this with its own label and
# full-name pattern pairs.
set registers [dict create]
if {[info exists ::env(NETWORK_STAGES)] && $::env(NETWORK_STAGES) ne ""} {
  set stages $::env(NETWORK_STAGES)
  foreach {label pattern} $stages {
    dict set registers $label {}
  }
  foreach cell [get_cells *] {
    foreach {label pattern} $stages {
      if {[regexp $pattern [get_full_name $cell]] && [is_register $cell]} {
        dict lappend registers $label $cell
      }
    }
  }
} else {
  set lanes $::env(NETWORK_LANES)
  if {![string is integer -strict $lanes] || $lanes < 1} {
    fail "network report: no lane count given"
  }
  set stages {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set label "lane $lane result"
    lappend stages $label "^g_lane\\\[$lane\\\]\\.u_lane/result\\\["
    dict set registers $label {}
  }
  set found [dict create]
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^g_lane\[([0-9]+)\]\.u_lane/result\[} $name -> lane]} {
      if {$lane < $lanes && [is_register $cell]} {
        dict lappend registers "lane $lane result" $cell
      }
    } elseif {[regexp {^u_network/g_([a-z_]+)\[([0-9]+)\]\.} $name -> block index]} {
      if {[is_register $cell]} {
        dict lappend found [list $block $index] $cell
      }
    }
  }
  foreach key [lsort -dictionary [dict keys $found]] {
    lassign $key block index
    if {$block eq "buffer"} {
      set label "thread buffer $index"
    } else {
      set label "[string map {_ { }} $block] $index"
    }
    lappend stages $label "^u_network/g_$block\\\[$index\\\]\\."
    dict set registers $label [dict get $found $key]
  }
  for {set buffer 0} {$buffer < 4} {incr buffer} {
    if {![dict exists $registers "thread buffer $buffer"]} {
      fail "network stage 'thread buffer $buffer': no register under u_network/g_buffer\[$buffer\]"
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
# Routed wire length
# ----------------------------------------------------------------------------

# Point to point along each path of the net's wire. The wire's own getLength
# returns no number in Tcl, so the wire is decoded.
proc routed_length {net} {
  global micron
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net [$net getName] has no routed wire"
  }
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
  return [expr {double($length) / $micron}]
}

# Nets into (D) and out of (Q, QN) the registers of each stage
set nets [dict create]
foreach {label pattern} $stages {
  dict set nets $label {}
  foreach cell [dict get $registers $label] {
    foreach pin [get_pins -of_objects $cell] {
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name eq "D"} {
        set side in
      } elseif {$pin_name in {Q QN}} {
        set side out
      } else {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict lappend nets $label $side $net
      }
    }
  }
}

set longest [dict create]
foreach {label pattern} $stages {
  dict set longest $label [dict create in {0.0 -} out {0.0 -}]
  foreach {side net} [dict get $nets $label] {
    set length [routed_length [sta::sta_to_db_net $net]]
    if {$length > [lindex [dict get $longest $label $side] 0]} {
      dict set longest $label $side [list $length [get_full_name $net]]
    }
  }
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Every net of a stage must carry extracted parasitics. A net whose driver
# the SPEF does not annotate would be timed as a bare pin load.
set scene [sta::cmd_scene]
foreach {label pattern} $stages {
  foreach {side net} [dict get $nets $label] {
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        lappend drivers $pin
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        lappend drivers [sta::get_port_pin $port]
      }
    }
    foreach driver $drivers {
      if {![sta::parasitics_annotated $driver $scene]} {
        fail "network stage '$label': net [get_full_name $net] has no extracted parasitics in $report_spef"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Worst slack and its pin on one side, ignoring unconstrained pins. The
# input side takes the scan pins too (SI, SE), since sign-off times them in
# both modes.
proc worse {slack pin worst} {
  if {$slack eq "INF" || $slack eq "-INF" || $slack eq ""} {
    return $worst
  }
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    return [list $slack [get_full_name $pin]]
  }
  return $worst
}

set output [open $::env(REPORT_OUT) w]
puts $output "corner\t$corner"
puts $output "database\t$::env(REPORT_DB)"
puts $output "parasitics\textracted, $report_spef"
puts $output "clock_tree\t$::clock_tree_built"

foreach {label pattern} $stages {
  set worst [dict create in_max "" out_max "" in_min "" out_min ""]
  foreach cell [dict get $registers $label] {
    foreach pin [get_pins -of_objects $cell] {
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name in {Q QN}} {
        set side out
      } elseif {$pin_name ne "CLK" && [get_property $pin direction] eq "input"} {
        set side in
      } else {
        continue
      }
      foreach delay {max min} {
        dict set worst ${side}_$delay [worse [get_property $pin slack_$delay] $pin [dict get $worst ${side}_$delay]]
      }
    }
  }

  # Every stage is timed on both sides
  dict for {key slack} $worst {
    if {$slack eq ""} {
      fail "network stage '$label': no $key slack at $corner"
    }
  }
  set setup [lindex [lsort -real -index 0 [list [dict get $worst in_max] [dict get $worst out_max]]] 0]
  set hold  [lindex [lsort -real -index 0 [list [dict get $worst in_min] [dict get $worst out_min]]] 0]
  lassign [dict get $longest $label in] in_length in_net
  lassign [dict get $longest $label out] out_length out_net
  puts $output [join [list stage $label [llength [dict get $registers $label]] \
    [format %.1f $in_length] $in_net [format %.1f $out_length] $out_net \
    [format %.1f [lindex [dict get $worst in_max] 0]] [format %.1f [lindex [dict get $worst out_max] 0]] \
    [format %.1f [lindex [dict get $worst in_min] 0]] [format %.1f [lindex [dict get $worst out_min] 0]] \
    [lindex $setup 1] [lindex $hold 1]] "\t"]
}
close $output
puts "network report at $corner written to $::env(REPORT_OUT)"
