# ============================================================================
# eco_clock.tcl : clock-cell flavour swaps on the routed database
# ============================================================================
#
# The eco-clock stage runs it on the database of the clock-leaf and
# setup-driver ECO (ECO_CLOCK_DB, 5_9_eco_fix.odb) and writes 5_route.odb.
# Each swap names a clock buffer or clock gate, the master it must have and
# another threshold-voltage flavour of that master; the script stops if a
# name or master does not match, since on another layout the same names
# would mean other cells. A flavour swap keeps the footprint, the pins and
# every wire, so the routed database needs no router, and the ECO's
# extraction of that database (ECO_CLOCK_SPEF) still holds; the result is
# timed on it and the final stage extracts it again.

utl::set_metrics_stage "eco_clock__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RDOQ_FLOW_DIR)/eco_common.tcl
eco_load $::env(ECO_CLOCK_DB)
source $::env(RDOQ_FLOW_DIR)/eco_vt.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Instance (the database's name, with brackets and slashes inside a name
# escaped), its master, and the flavour it takes. On R16's routed database
# (runs/route_r16.rst, section 4):
#   - the branch and leaf buffer of u_coef_in's write clock that clock the
#     seven start_qp registers, 51.8 ps after the mean arrival at SS, past
#     the port-register bound of 50 ps, take SLVT;
#   - the leaf buffer of clk_tap_10_north that drives u_rate1's clock pin
#     and u_out/lvl_data[46], whose clock pin read 60.1 ps of slew at TT,
#     takes SLVT;
#   - the root buffer under each of lane 3's ten clock gates takes RVT, so
#     that lane 3, whose mean arrival lay 16.4 ps before u_coef_in's and
#     15.3 ps before u_network's at FF, past the pair limit of 15 ps, comes
#     later. Swapping the gates themselves instead cost 3.7 ps of setup on
#     the enable of stage 9's gate, whose RVT cell needs more setup.
set clock_swaps {
  {{clkbuf_3_2_0_u_coef_in\/write_clk} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL}
  {{clkbuf_4_5__f_u_coef_in\/write_clk} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL}
  {clkbuf_leaf_5_clk_tap_10_north_net BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL}
  {{clkbuf_0_g_lane\[3\].u_lane\/stage_clk\[0\]} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
  {{clkbuf_0_g_lane\[3\].u_lane\/stage_clk\[1\]} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
  {{clkbuf_0_g_lane\[3\].u_lane\/stage_clk\[2\]} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
  {{clkbuf_0_g_lane\[3\].u_lane\/stage_clk\[3\]} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
  {{clkbuf_0_g_lane\[3\].u_lane\/stage_clk\[4\]} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
  {{clkbuf_0_g_lane\[3\].u_lane\/stage_clk\[5\]} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
  {{clkbuf_0_g_lane\[3\].u_lane\/stage_clk\[6\]} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
  {{clkbuf_0_g_lane\[3\].u_lane\/stage_clk\[7\]} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
  {{clkbuf_0_g_lane\[3\].u_lane\/stage_clk\[8\]} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
  {{clkbuf_0_g_lane\[3\].u_lane\/stage_clk\[9\]} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
}

foreach swap $clock_swaps {
  lassign $swap name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "ECO clock: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $old} {
    utl::error FLW 981 "ECO clock: $name is $master, not $old"
  }
  set new_master [[ord::get_db] findMaster $new]
  if {$new_master eq "NULL" || [regsub {_(SL|L|R)$} $old {}] ne [regsub {_(SL|L|R)$} $new {}]} {
    utl::error FLW 982 "ECO clock: $new is no other flavour of $old"
  }
  $inst swapMaster $new_master
  utl::info FLW 983 "ECO clock: $name from $old to $new"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/[file rootname $::env(ECO_CLOCK_DB)].sdc $::env(RESULTS_DIR)/5_route.sdc

# ----------------------------------------------------------------------------
# Timing of the result
# ----------------------------------------------------------------------------

eco_read_spef $::env(RESULTS_DIR)/$::env(ECO_CLOCK_SPEF)
eco_read_sdc
lassign [eco_report "after the clock swaps"] setup hold
set clock_pins [eco_vt_clock_slew_pins $::env(RDOQ_ECO_CLOCK_SLEW)]
utl::info FLW 984 [format "ECO clock: setup %.1f ps, hold %.1f ps, %d clock pins over %s ps at SS" \
                     $setup $hold [llength $clock_pins] $::env(RDOQ_ECO_CLOCK_SLEW)]
if {$setup < 0 || $hold < 0} {
  utl::error FLW 985 [format "ECO clock: setup %.1f ps or hold %.1f ps negative after the swaps" $setup $hold]
}
