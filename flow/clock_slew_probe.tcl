# ============================================================================
# clock_slew_probe.tcl : clock-pin slews of a global-routed database
# ============================================================================
#
# Trial probe, run by hand through the flow's make:
#   make -C $FLOW_HOME DESIGN_CONFIG=.../flow/config.mk WORK_HOME=... \
#     run RUN_SCRIPT=.../flow/clock_slew_probe.tcl PROBE_DB=5_1_grt.odb PROBE_SDC=5_1_grt.sdc
# It loads the database with the platform's corners, estimates parasitics
# from its global route and gives, at the slow corner, the number of register
# and SRAM clock pins over 60, 64, 70 and 80 ps and the pins over 50 ps. It
# is no sign-off figure: sign-off judges the routed extraction at TT.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_DB) $::env(PROBE_SDC)
source $::env(RDOQ_FLOW_DIR)/eco_vt.tcl
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  utl::error FLW 951 "Probe: $::env(PROBE_DB) has no global route"
}
estimate_parasitics -global_routing
foreach limit {60 64 70 80} {
  utl::report "Probe: clock pins over $limit ps at the slow corner: [llength [eco_vt_clock_slew_pins $limit]]"
}
set pins {}
foreach pin [eco_vt_clock_slew_pins 50] {
  lappend pins [list [get_property $pin slew_max] [get_full_name $pin]]
}
foreach entry [lsort -real -decreasing -index 0 $pins] {
  utl::report [format "Probe: %6.1f ps %s" {*}$entry]
}
