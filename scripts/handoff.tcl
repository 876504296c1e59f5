# ============================================================================
# handoff.tcl : hand-off views and timing reports of rdoq
# ============================================================================

source [file join [file dirname [info script]] load_corner.tcl]

if {!$::clock_tree_built} {
  fail "$::env(REPORT_DB) has no clock tree, so it gives no hand-off view"
}

set corner $::env(REPORT_CORNER)

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

if {[info exists ::env(HANDOFF_LIB)]} {
  set library rdoq_$corner
  write_timing_model -library_name $library -cell_name rdoq $::env(HANDOFF_LIB)
  if {![file size $::env(HANDOFF_LIB)]} {
    fail "write_timing_model gave an empty $::env(HANDOFF_LIB)"
  }
  puts "timing model $library written to $::env(HANDOFF_LIB)"
}

# ----------------------------------------------------------------------------
# Abstract and constraints
# ----------------------------------------------------------------------------

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "abstract written to $::env(HANDOFF_LEF)"
}

if {[info exists ::env(HANDOFF_SDC)]} {
  # The port delays are written with the reference pins that this layout's
  # mean clock arrival chose
  write_sdc -no_timestamp $::env(HANDOFF_SDC)
  puts "constraints written to $::env(HANDOFF_SDC)"
}

# ----------------------------------------------------------------------------
# Timing reports of one corner and mode
# ----------------------------------------------------------------------------

if {[info exists ::env(HANDOFF_TIMING)]} {
  set mode    $::env(HANDOFF_MODE)
  set timing  $::env(HANDOFF_TIMING)
  set paths   5

  # Mode pins
  set mode_values {func 0 shift 1}
  if {![dict exists $mode_values $mode]} {
    fail "unknown mode $mode"
  }
  foreach port {scan_en test_mode} {
    set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value ne [dict get $mode_values $mode]} {
      fail "$port is $value in mode $mode with $::env(REPORT_SDC), not [dict get $mode_values $mode]"
    }
  }

  # Drivers that the SPEF leaves without parasitics are listed in the report,
  # except those that drive no load (the tree's dummy loads)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set block [ord::get_db_block]
  set kind ""
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (.*) drivers\.$} $name match kind]} {
      continue
    }
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst [file dirname $name]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]]}]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
    }
    lappend unannotated "$kind: $name"
  }

  set output [open $timing w]
  puts $output "Timing of rdoq at $corner in mode $mode"
  puts $output "database     $::env(REPORT_DB)"
  puts $output "parasitics   $parasitics"
  foreach driver $unannotated {
    puts $output "annotation   $driver"
  }
  puts $output "constraints  $::env(REPORT_SDC)"
  puts $output "paths        the worst $paths of each group, one for each endpoint"
  close $output

  proc section {title group check} {
    set output [open $::timing a]
    puts $output ""
    puts $output [string repeat - 78]
    puts $output "[string totitle $check], $title"
    puts $output [string repeat - 78]
    puts $output ""
    close $output
    set delay [dict get {setup max hold min} $check]
    report_checks -path_delay $delay -path_group [list $group] -group_path_count $::paths \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::timing
  }

  # Bounded paths (set_max_delay) form the group "path delay"
  set clock_groups [concat [lmap clock [all_clocks] {get_name $clock}] [list "path delay"]]

  # By clock
  foreach group $clock_groups {
    foreach check {setup hold} {
      section "clock group $group" $group $check
    }
  }

  # By port group. A path matches the group of its start port, or of its end
  # port if it starts at a register. What is left stays in its clock group:
  # the clock gate enables and the reset pins.
  set input_groups {
    from_coef coef_*
    from_tu   tu_*
    from_lvl  lvl_*
    from_snap snap_*
    from_reg  reg_*
    from_scan scan_*
  }
  foreach {group pattern} $input_groups {
    set ports [get_ports -quiet -filter "direction == input" $pattern]
    if {![llength $ports]} {
      fail "no input port matches $pattern"
    }
    group_path -name $group -from $ports
  }
  group_path -name to_outputs -to [all_outputs]
  group_path -name reg_to_reg -from [all_registers] -to [all_registers]

  foreach group [concat [dict keys $input_groups] to_outputs reg_to_reg] {
    foreach check {setup hold} {
      section "port group $group" $group $check
    }
  }
  foreach group $clock_groups {
    foreach check {setup hold} {
      section "remaining in $group" $group $check
    }
  }
  puts "timing report at $corner in mode $mode written to $timing"
}
