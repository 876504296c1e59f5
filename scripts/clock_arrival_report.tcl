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
close $output
puts "clock arrival report at $corner written to $::env(REPORT_OUT)"
