# ============================================================================
# resize.tcl : setup repair after the placement repair of slews and loads
# ============================================================================

# Setup repair on ideal clocks
# Scan enable and test mode are held at their functional values while the
# repair runs, so that its effort goes to functional paths. They are freed
# again for the hold repair after the tree, which must see the shift paths.
source $::env(RDOQ_FLOW_DIR)/repair_cells.tcl
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 30 -max_passes 20
unset_case_analysis [get_ports {scan_en test_mode}]

source $::env(RDOQ_FLOW_DIR)/slvt_cap.tcl

# Supplies of the buffers that repair added
global_connect
