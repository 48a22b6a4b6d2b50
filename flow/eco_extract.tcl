# run through the flow: make eco (reads ECO_IN, 5_2_route.odb in the first round, writes
# ECO_ROUND_before.spef)
# Extraction drops the router's patches from the database in memory, so it runs in a
# session of its own, and the repair reads the routed database afresh.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
load_design $::eco_in.odb $::eco_in_sdc.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${::eco_round}_before.spef
