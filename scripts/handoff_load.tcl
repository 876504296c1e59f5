# ============================================================================
# handoff_load.tcl : rdoq views loaded and timed in a top
# ============================================================================

set_thread_count $::env(REPORT_THREADS)

proc fail {message} {
  puts "FAIL load test: $message"
  exit 1
}

set corner   $::env(REPORT_CORNER)
set lef      $::env(HANDOFF_LEF)
set liberty  $::env(HANDOFF_LIB)
set top      $::env(HANDOFF_TOP)
foreach file [list $lef $liberty $top] {
  if {![file isfile $file]} {
    fail "$file not found"
  }
}

# ----------------------------------------------------------------------------
# Kit and block views
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef

source $platform/liberty_suppressions.tcl
foreach kit_liberty $::env(REPORT_LIBERTY) {
  read_liberty $kit_liberty
}
read_liberty $liberty

read_verilog $top
link_design rdoq_top

# ----------------------------------------------------------------------------
# Pins of the abstract against the timing model
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster rdoq]
if {$master eq "NULL"} {
  fail "$lef holds no rdoq"
}
set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
set cells [get_lib_cells -quiet rdoq_$corner/rdoq]
if {[llength $cells] != 1} {
  fail "$liberty holds no cell rdoq in library rdoq_$corner"
}
set liberty_pins {}
foreach pin [get_lib_pins -of_objects $cells] {
  if {![$pin is_bus]} {
    lappend liberty_pins [get_name $pin]
  }
}
set liberty_pins [lsort $liberty_pins]
foreach name $lef_pins {
  if {$name ni $liberty_pins} {
    fail "pin $name of the abstract is not in the timing model"
  }
}
foreach name $liberty_pins {
  if {$name ni $lef_pins} {
    fail "pin $name of the timing model is not in the abstract"
  }
}
puts "abstract and timing model agree on [llength $lef_pins] pins"

# ----------------------------------------------------------------------------
# Top clocks
# ----------------------------------------------------------------------------

# The top has no tree of its own here, so its clock ports reach the block's
# pins at once. Its registers at the block's ports are given the block's
# clock latency (max_clock_tree_path of the clock pin in the model), as the
# top's tree would balance them. The clocks are propagated, because with
# ideal clocks OpenSTA takes the block's own tree out of its arcs.
set model [open $liberty]
set model_text [read $model]
close $model
proc tree_latency {clock} {
  set start [string first "pin(\"$clock\")" $::model_text]
  set end [string first "pin(" $::model_text [expr {$start + 1}]]
  set pin_text [string range $::model_text $start [expr {$end < 0 ? "end" : $end}]]
  set pattern {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  if {$start < 0 || ![regexp $pattern $pin_text match latency]} {
    fail "no max_clock_tree_path on pin $clock in $::liberty"
  }
  return $latency
}

create_clock -name clk     -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set registers {clk {u_coef_valid u_lvl_valid} cfg_clk {u_reg_req u_reg_ack}}
dict for {clock names} $registers {
  set latency [tree_latency $clock]
  set_clock_latency $latency [get_pins [lmap name $names {string cat $name /CLK}]]
  puts "top registers on $clock: clock latency $latency ps"
}

# ----------------------------------------------------------------------------
# Paths through the block's arcs
# ----------------------------------------------------------------------------

set output [open $::env(REPORT_OUT) w]
puts $output "Load test of rdoq at $corner: $lef, $liberty, $top"
close $output
foreach pin {coef_valid lvl_valid reg_req reg_ack} {
  foreach delay {max min} {
    set ends [find_timing_paths -through [get_pins u_rdoq/$pin] -path_delay $delay]
    if {![llength $ends]} {
      fail "no $delay path through u_rdoq/$pin"
    }
    set slack [get_property [lindex $ends 0] slack]
    puts [format "load test %s %s through %s: slack %.1f ps" $corner \
      [dict get {max setup min hold} $delay] $pin $slack]
    report_checks -through [get_pins u_rdoq/$pin] -path_delay $delay -digits 1 >> $::env(REPORT_OUT)
  }
}
