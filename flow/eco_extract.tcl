# ============================================================================
# eco_extract.tcl : extraction and timing of a routed rdoq database
# ============================================================================
#
# Loads ECO_DB, extracts it with the platform's OpenRCX rules, writes
# ECO_SPEF and reports setup and hold on it. The database is not written:
# the extraction rewrites the wires in a way that the detailed router then
# cannot follow, so the ECO itself reads the SPEF in a session of its own.

utl::set_metrics_stage "eco_extract__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RDOQ_FLOW_DIR)/eco_common.tcl
eco_load $::env(ECO_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
eco_read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
eco_read_sdc
eco_report $::env(ECO_LABEL)
