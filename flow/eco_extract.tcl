# PARASITICS FOR THE ECO
# Extraction drops the router's patches from the database in its session, so it runs in a session of its own that
# writes only the SPEF; flow/eco.tcl reads it at both corners. ASAP7 has one set of extraction rules.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
