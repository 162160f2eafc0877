set ::clock_tree_built 1

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
