# Extraction of the routed database for the ECO stage: PUW_EXTRACT_DB in,
# PUW_EXTRACT_SPEF out, and nothing else. The database is not written back, because
# extraction orders and merges the wires of nearly every net in memory, and
# a database written after it has lost short wires that the router had laid
# (13 of them on M2 went missing from the GDS). The sessions that follow
# (flow/eco_leaves.tcl, flow/eco.tcl) read the database afresh and this SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PUW_EXTRACT_DB)
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(PUW_EXTRACT_SPEF)
