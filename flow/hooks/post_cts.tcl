# Port budgets against the built tree
# The SDC measures the mean register arrival once the tree exists, so it
# is read again here and timing is repaired against it.
set ::clock_tree_built 1
read_sdc $::env(IOSM_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
