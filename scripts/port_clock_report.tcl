# ============================================================================
# port_clock_report.tcl : clock arrival at the port registers
# ============================================================================

source [file join [file dirname [info script]] load_corner.tcl]

set corner $::env(REPORT_CORNER)

# Port groups by interface. Clocks and the asynchronous resets are left out.
set groups {
  coef  {coef_*}
  tu    {tu_*}
  snap  {snap_*}
  lvl   {lvl_*}
  reg   {reg_*}
  scan  {scan_in* scan_out*}
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The mean of each clock counts the flops only, as the port budgets do
set means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![$clock is_propagated]} {
    fail "clock $name is ideal at $corner: no built clock tree"
  }
  lassign [::clock_arrival::measure $name] name pins corner_means
  if {[dict size $corner_means] != 1} {
    fail "clock $name has no measured arrival at $corner"
  }
  dict set means $name [sta::time_sta_ui [lindex [dict values $corner_means] 0]]
}

# Arrival at every register and SRAM clock pin, by instance
set macros [::clock_arrival::macros]
set arrivals [dict create]
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corner_times} $pins {
    set inst [$pin instance]
    set kind [expr {[[$inst cell] name] in $macros ? "SRAM" : "flop"}]
    dict set arrivals [get_full_name $inst] [list $clock $kind [sta::time_sta_ui [lindex [dict values $corner_times] 0]]]
  }
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

set rows {}
foreach {group patterns} $groups {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
      continue
    }
    if {$direction eq "input"} {
      set pins [get_fanout -from $ports -endpoints_only -flat -trace_arcs enabled]
    } else {
      set pins [get_fanin -to $ports -startpoints_only -flat -trace_arcs enabled]
    }
    set found [dict create]
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set inst_name [get_full_name [$pin instance]]
      if {[dict exists $arrivals $inst_name]} {
        lassign [dict get $arrivals $inst_name] clock kind time
        dict set found "$clock $kind" $inst_name $time
      }
    }
    if {![dict size $found]} {
      fail "$group ${direction}s reach no clocked register at $corner"
    }
    dict for {key registers} $found {
      lassign $key clock kind
      set times [lsort -real [dict values $registers]]
      set mean [dict get $means $clock]
      set first [lindex $times 0]
      set last [lindex $times end]
      set skew [expr {max(abs($first - $mean), abs($last - $mean))}]
      lappend rows [list "$group $direction" $clock $kind [llength $times] \
        [format %.1f $first] [format %.1f $last] [format %.1f $mean] \
        [format %+.1f [expr {$first - $mean}]] [format %+.1f [expr {$last - $mean}]] [format %.1f $skew]]
    }
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set corner_name [dict get {slow SS fast FF} $corner]
set columns {Ports Clock Kind Registers {Insertion min} {Insertion max} {Clock mean} {Min - mean} {Max - mean} Skew}
set widths {}
for {set i 0} {$i < [llength $columns]} {incr i} {
  set width [string length [lindex $columns $i]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $i]])}]
  }
  lappend widths $width
}
proc table_line {values widths} {
  set cells {}
  foreach value $values width $widths {
    lappend cells [format "%-${width}s" $value]
  }
  return [string trimright [join $cells "  "]]
}
set rule [table_line [lmap width $widths {string repeat = $width}] $widths]

set output [open $::env(REPORT_OUT) w]
puts $output "Corner $corner_name, database ``$::env(REPORT_DB)``, parasitics $parasitics. Times in ps."
puts $output ""
puts $output $rule
puts $output [table_line $columns $widths]
puts $output $rule
foreach row $rows {
  puts $output [table_line $row $widths]
}
puts $output $rule
close $output
puts "port clock report at $corner written to $::env(REPORT_OUT)"
