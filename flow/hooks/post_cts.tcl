source flow/hooks/port_balance.tcl

# Port budgets against the built tree
# The SDC measures the mean register arrival once the tree exists, so it
# is read again here and timing is repaired against it. The crossing
# exceptions of the stage SDC are dropped first, because one that lost its
# endpoints in an earlier stage reads as a false path from a whole clock.
unset_path_exceptions -setup -hold -from [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(IOSM_SDC)
estimate_parasitics -placement

# Setup and hold are repaired in two passes, so that the hold pass reports
# on its own.
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
