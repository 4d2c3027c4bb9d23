# Timing of the placed design in one mode, as sign-off constrains it
# Run through the flow's `make run` with IOSM_MODE and IOSM_STAGE set.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(IOSM_STAGE).odb
unset -nocomplain ::env(IOSM_SCAN_FREE)
read_sdc constraints/iosm_$::env(IOSM_MODE).sdc
source flow/hooks/rc.tcl
estimate_parasitics -placement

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
