# ============================================================================
# rdoq_shift.sdc : scan shift mode constraints of rdoq
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clock ports carry the 100 MHz shift clock
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates are forced open
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late  1.05

# The SRAMs have only a typical view, so their delays get 10%
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------------------
# clk: scan chains 0 to 14 and mode pins
# ----------------------------------------------------------------------------

set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_clock -max 3000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0    $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_clock -max 3000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0    $core_scan_outputs

# ----------------------------------------------------------------------------
# clk: functional ports
# ----------------------------------------------------------------------------

set core_inputs [get_ports {coef_valid coef_first coef_data[*] tu_size[*] tu_qp[*] tu_chroma tu_snapshot[*] snap_valid snap_addr[*] snap_data[*] lvl_ready}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0    $core_inputs

set core_outputs [get_ports {coef_ready snap_ready lvl_valid lvl_data[*] lvl_group_end lvl_group_coded lvl_tu_end lvl_tu_coded lvl_last_pos[*] lvl_cost[*]}]
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ----------------------------------------------------------------------------
# cfg_clk: scan chain 15 and register port
# ----------------------------------------------------------------------------

set_input_delay {*}$config_clock -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$config_clock -min 0    [get_ports {scan_in[15]}]

set_output_delay {*}$config_clock -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$config_clock -min 0    [get_ports {scan_out[15]}]

set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config_clock -max 3000 $reg_inputs
set_input_delay {*}$config_clock -min 0    $reg_inputs

set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config_clock -max 3000 $reg_outputs
set_output_delay {*}$config_clock -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous at the pin and reaches only the first flop of the core
# reset synchronizer, so it is bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no phase relation to clk, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous at the pin and reaches only the first flop of the
# configuration reset synchronizer, so it is bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n has no phase relation to cfg_clk, so it has no hold check
set_false_path -hold -from [get_ports cfg_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ----------------------------------------------------------------------------

# No chain mixes the two clocks, and the functional crossings capture nothing
# while scan_en is high. They keep the functional bound of one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The two clock trees are not balanced against each other, and the functional
# crossings capture nothing in shift, so they have no hold check
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Same bound from clk to cfg_clk, for the same reason
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold check from clk to cfg_clk, for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
