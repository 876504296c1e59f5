# ============================================================================
# place_report.tcl : placed timing by unit, area and outline
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# The flow times scan_en and test_mode free; this report holds them at their
# functional values, as the functional mode does at sign-off, and gives the
# worst scan enable path on its own
set scan_enable_report [open $::env(REPORTS_DIR)/3_place_scan_enable.rpt w]
foreach path_end [find_timing_paths -from [get_ports {scan_en test_mode}] -path_delay max -scenes slow -group_path_count 1] {
  puts $scan_enable_report [format "worst path from scan_en or test_mode at slow: slack %.1f ps to %s" \
    [sta::time_sta_ui [$path_end slack]] [get_full_name [[$path_end vertex] pin]]]
}
close $scan_enable_report
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]

# Unit of a pin: the leading instance names, generate index kept
proc unit_of {pin_name} {
  set parts [split $pin_name /]
  if {[llength $parts] < 2} {
    return "(top)"
  }
  return [lindex $parts 0]
}

# ----------------------------------------------------------------------------
# Outline and area
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
puts $report [format "die          %.3f x %.3f um" [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}]]
puts $report [format "core         %.3f x %.3f um" [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}]]

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts $report [format "cells        %d, %.1f um2 with taps" $cells $cell_area]
puts $report [format "macros       %.1f um2" $macro_area]
puts $report [format "utilization  %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

foreach {scene delay} {slow max slow min fast min} {
  set worst ""
  set total 0.0
  set count 0
  set units {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set slack [$path_end slack]
    set endpoint [get_full_name [[$path_end vertex] pin]]
    set unit [unit_of $endpoint]
    if {$worst eq ""} {
      set worst $slack
    }
    set total [expr {$total + $slack}]
    incr count
    if {![dict exists $units $unit]} {
      dict set units $unit [list $slack 0 0.0]
    }
    lassign [dict get $units $unit] unit_worst unit_count unit_total
    dict set units $unit [list $unit_worst [expr {$unit_count + 1}] [expr {$unit_total + $slack}]]
  }
  if {$worst eq ""} {
    set worst 0.0
  }
  puts $report ""
  puts $report [format "%s %s: worst %.1f ps, total %.1f ps, %d failing endpoints" $scene $delay \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $count]
  dict for {unit figures} $units {
    lassign $figures unit_worst unit_count unit_total
    puts $report [format "  %-28s worst %8.1f ps  total %10.1f ps  endpoints %6d" $unit \
      [sta::time_sta_ui $unit_worst] [sta::time_sta_ui $unit_total] $unit_count]
  }
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $::env(REPORTS_DIR)/3_place_timing.rpt

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# The routability estimate of the global placement; a trial global route of
# the whole block took more than half an hour and is left out
set congestion [open $::env(REPORTS_DIR)/3_place_timing.rpt a]
set placement_log [open $::env(LOG_DIR)/3_3_place_gp.log]
puts $congestion "\nRoutability of the global placement"
foreach line [split [read $placement_log] "\n"] {
  if {[regexp {GPL-00(4[0-7]|89)|GPL-100[35]} $line]} {
    puts $congestion "  $line"
  }
}
close $placement_log
close $congestion
