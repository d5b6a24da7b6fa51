# Extraction of the ECO's routed top (5_5_eco_route.odb) for the last repair
# (eco_fix.tcl). A session that extracts writes no database, since
# extraction moves some routed wires (OpenROAD issue 11471).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_fix_before.spef
