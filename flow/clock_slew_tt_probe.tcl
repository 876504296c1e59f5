# ============================================================================
# clock_slew_tt_probe.tcl : clock-pin slews of a routed database at TT
# ============================================================================
#
# Trial probe, run by hand:
#   PROBE_DB=6_final.odb PROBE_SPEF=TT.spef PROBE_SDC=rdoq_func.sdc \
#     openroad -no_init -exit flow/clock_slew_tt_probe.tcl
# with FLOW_HOME set. It reads the kit's TT libraries of the three flavours
# and the SRAM views, the database, a TT extraction (sign-off's
# parasitics/TT.spef) and the SDC, and lists each register or SRAM clock pin
# over PROBE_LIMIT ps (60) with its leaf net, the leaf's driver and its
# distance from the pin, and the leaf's pin count. It is no sign-off figure.

foreach name {PROBE_DB PROBE_SPEF PROBE_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "Probe: $name is not set or names no file"
  }
}
set limit [expr {[info exists ::env(PROBE_LIMIT)] ? $::env(PROBE_LIMIT) : 60}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
  }
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_256x64} {
  lappend libs $lib_dir/$macro.lib
}
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(PROBE_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PROBE_SPEF)] 1]
read_spef $::env(PROBE_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set over {}
set count 0
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  incr count
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    error "Probe: [$net getName] has no driver"
  }
  lassign [$driver getAvgXY] ok dx dy
  lassign [$iterm getAvgXY] ok x y
  lappend over [list $slew [get_full_name $pin] [$net getName] [[$driver getInst] getName] \
    [expr {(abs($x - $dx) + abs($y - $dy)) / double($micron)}] [llength [$net getITerms]]]
}
if {$count == 0} {
  error "Probe: no clock pin found"
}
puts "Probe: $count clock pins, [llength $over] over $limit ps at TT"
foreach entry [lsort -real -decreasing -index 0 $over] {
  puts [format "Probe: %6.1f ps %s, leaf %s driven by %s %.1f um away, %d pins" {*}$entry]
}
