# ============================================================================
# extract.tcl : parasitics of the routed top for the ECO stage
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing but the SPEF. It reads
# the routed and filled database, or the one named by TOP_ECO_DB (the hold
# ECO's routed database, flow/top.mk).
set results $::env(RESULTS_DIR)
read_db $results/$::env(TOP_ECO_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_3_fillcell.spef
