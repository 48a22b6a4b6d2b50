# Port budgets count from the mean arrival of the built tree, so the constraints are
# read again now that the tree exists, and timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
