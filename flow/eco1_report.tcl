# Timing of a routed stage of the ECO (IOSM_REPORT_STAGE) from its own
# extraction, in a session of its own, since the extraction rewrites the
# wires. The SPEF goes beside the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IOSM_REPORT_STAGE).odb $::env(IOSM_REPORT_STAGE).sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(IOSM_REPORT_STAGE).spef
# The SDC's port budgets take as reference the register nearest the mean
# clock arrival when the SDC is read (at_mean_arrival), so the extraction is
# read before the SDC, and again after it, since a load that the SDC sets
# after the parasitics is timed wrongly until they are read again.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(IOSM_REPORT_STAGE).spef
}
unset_path_exceptions -setup -hold -from [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(IOSM_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(IOSM_REPORT_STAGE).spef
}
foreach corner {slow fast} {
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only
  report_check_types -scenes $corner -max_slew -max_capacitance -violators
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_worst_slack -max
report_worst_slack -min
