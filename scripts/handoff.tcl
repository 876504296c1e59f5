# ============================================================================
# handoff.tcl : timing model, abstract and constraints of rdoq
# ============================================================================

source [file join [file dirname [info script]] load_corner.tcl]

if {!$::clock_tree_built} {
  fail "$::env(REPORT_DB) has no clock tree, so it gives no hand-off view"
}

set step $::env(HANDOFF_STEP)
set out  $::env(REPORT_OUT)

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

if {$step eq "model"} {
  set library rdoq_$::env(REPORT_CORNER)
  write_timing_model -library_name $library -cell_name rdoq $out
  if {![file size $out]} {
    fail "write_timing_model gave an empty $out"
  }
  puts "timing model $library written to $out"
}

# ----------------------------------------------------------------------------
# Abstract and constraints
# ----------------------------------------------------------------------------

if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "abstract written to $::env(HANDOFF_LEF)"
}

if {$step in {abstract constraints}} {
  # The port delays are written with the reference pins that this layout's
  # mean clock arrival chose
  write_sdc -no_timestamp $out
  puts "constraints written to $out"
}
