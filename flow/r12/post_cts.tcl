# Release 1.2 after the tree
source flow/r12/tree_trim.tcl
source flow/r12/scan_order.tcl

# port budgets against the built tree, as in flow/hooks/post_cts.tcl
unset_path_exceptions -setup -hold -from [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(IOSM_SDC)
estimate_parasitics -placement

repair_timing_helper -setup

# Delay cells are free for hold repair only, so that one cell does the work
# of a chain of small buffers.
if {$::env(IOSM_HOLD_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(IOSM_HOLD_CELLS)]
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose
