# Timing of a saved stage in one mode, as sign-off constrains it
# Run through the flow's `make run` with IOSM_MODE and IOSM_STAGE set.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(IOSM_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# constraints of the mode, with the tree propagated from the clock tree on
unset -nocomplain ::env(IOSM_SCAN_FREE)
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc constraints/iosm_$::env(IOSM_MODE).sdc
source flow/hooks/rc.tcl

# parasitics of the stage
# The routed design is extracted once and read for each corner, since one
# read leaves the fast corner with the slow figures.
set spef $::env(RESULTS_DIR)/6_final.spef
if {[string index $stage 0] >= 6 && [file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} elseif {[string index $stage 0] >= 5 && [grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# summary over both corners, then the worst endpoint of each group by corner
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -corner $corner -path_delay $delay -group_path_count 1 -format end
  }
}

# worst paths
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout} -digits 1
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1
report_checks -corner slow -path_delay max -group_path_count 40 -format end
report_checks -corner fast -path_delay min -group_path_count 20 -format end
if {$::clock_tree_built} {
  report_clock_skew
  report_clock_latency -include_internal_latency
}
