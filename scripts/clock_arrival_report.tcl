# ============================================================================
# clock_arrival_report.tcl : clock arrival by unit, gated and free branches
# ============================================================================
#
# For each top-level unit of rdoq, the clock latency at its registers (split
# into registers behind a clock gate and registers on a free branch) and at
# its clock gates' clock pins, at one corner. The register latencies come
# from the mean-arrival helper that the SDC sources, the gate arrivals from
# the latest rising arrival at the gate's clock pin. Figures only: the report
# fails when no tree is built or a pin has no arrival.

source [file join [file dirname [info script]] load_corner.tcl]

set corner $::env(REPORT_CORNER)
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    fail "clock [get_name $clock] is ideal at $corner: no built clock tree"
  }
}

# ----------------------------------------------------------------------------
# Gated or free: walk from a register's clock pin up through the tree's
# buffers and inverters until a clock gate or a port
# ----------------------------------------------------------------------------

proc branch_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return free
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return gated
    }
    set iterm NULL
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq "NULL"} {
      return free
    }
  }
  fail "clock path of [[$iterm getInst] getName] deeper than 64 cells"
}

proc unit_of {name} {
  return [lindex [split $name /] 0]
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set samples [dict create]
set macros [::clock_arrival::macros]
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corner_times} $pins {
    set inst [$pin instance]
    set name [get_full_name $inst]
    set time [sta::time_sta_ui [lindex [dict values $corner_times] 0]]
    if {[[$inst cell] name] in $macros} {
      set kind SRAM
    } else {
      lassign [sta::sta_to_db_pin $pin] clock_iterm
      if {$clock_iterm eq "" || $clock_iterm eq "NULL"} {
        fail "clock pin [get_full_name $pin] not found in the database"
      }
      set kind "[branch_of $clock_iterm] flop"
    }
    dict lappend samples [list [unit_of $name] $clock $kind] $time
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $gate -filter "name == CLK"]
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time]} {
    fail "clock gate [get_full_name $gate] has no arrival at $corner"
  }
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  dict lappend samples [list [unit_of [get_full_name $gate]] $clock "gate"] $time
}

if {![dict size $samples]} {
  fail "no register clock pin has an arrival at $corner"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set rows {}
dict for {key times} $samples {
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend rows [concat $key [list [llength $times] [format %.1f [lindex $times 0]] \
    [format %.1f $mean] [format %.1f [lindex $times end]] \
    [format %.1f [expr {[lindex $times end] - [lindex $times 0]}]]]]
}
set rows [lsort -index 1 [lsort -index 2 [lsort -index 0 $rows]]]

set corner_name [dict get {slow SS fast FF} $corner]
set columns {Unit Clock Pins Count Min Mean Max Spread}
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

# ----------------------------------------------------------------------------
# Targets of the tree
# ----------------------------------------------------------------------------

# Insertion is the mean latency of every clk register. Spread is the range
# over one unit's clk registers, free and gated. A pair's skew is the
# difference of the two units' mean latencies, for units that exchange data.
set targets {
  slow {insertion 500 spread 60 pair 20}
  fast {insertion 320 spread 40 pair 15}
}
set pairs {
  {u_coef_in u_tables} {u_coef_in g_lane} {u_tables g_lane} {u_tables g_engine}
  {g_lane u_network} {u_network g_engine} {u_snapshot g_engine} {g_engine u_settle}
  {u_settle u_out} {u_regs u_tables}
}
set unit_times [dict create]
set all_times {}
dict for {key times} $samples {
  lassign $key unit clock kind
  if {$clock eq "clk" && [string match "* flop" $kind]} {
    dict lappend unit_times $unit {*}$times
    lappend all_times {*}$times
  }
}
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set limits [dict get $targets $corner]
set lines {}
set insertion [mean_of $all_times]
lappend lines [list insertion "every clk register" [format %.1f $insertion] [dict get $limits insertion]]
foreach unit [lsort [dict keys $unit_times]] {
  set times [lsort -real [dict get $unit_times $unit]]
  lappend lines [list spread $unit [format %.1f [expr {[lindex $times end] - [lindex $times 0]}]] [dict get $limits spread]]
}
foreach pair $pairs {
  lassign $pair from_pattern to_pattern
  foreach from [dict keys $unit_times "${from_pattern}*"] {
    foreach to [dict keys $unit_times "${to_pattern}*"] {
      set skew [expr {[mean_of [dict get $unit_times $to]] - [mean_of [dict get $unit_times $from]]}]
      lappend lines [list pair "$from to $to" [format %+.1f $skew] [dict get $limits pair]]
    }
  }
}
set missed 0
set target_rows {}
foreach line $lines {
  lassign $line kind scope value limit
  set result [expr {abs($value) <= $limit ? "met" : "missed"}]
  if {$result eq "missed"} {
    incr missed
  }
  lappend target_rows [list $kind $scope $value $limit $result]
}
set target_columns {Target Scope Value Limit Result}
set target_widths {}
for {set i 0} {$i < [llength $target_columns]} {incr i} {
  set width [string length [lindex $target_columns $i]]
  foreach row $target_rows {
    set width [expr {max($width, [string length [lindex $row $i]])}]
  }
  lappend target_widths $width
}
set target_rule [table_line [lmap width $target_widths {string repeat = $width}] $target_widths]
puts $output ""
puts $output "Tree targets at $corner_name: $missed of [llength $target_rows] missed."
puts $output ""
puts $output $target_rule
puts $output [table_line $target_columns $target_widths]
puts $output $target_rule
foreach row $target_rows {
  puts $output [table_line $row $target_widths]
}
puts $output $target_rule
close $output
puts "clock arrival report at $corner written to $::env(REPORT_OUT): $missed tree targets missed"
