# Extraction of a routed database in a session of its own.
# extract_parasitics orders the wires of every net again as it reads them,
# and that rewrite does not keep their shapes: a detailed route started
# later in the same session read the rewritten wires as 761,070 violations
# at 30% of its first pass (runs/23_release_run.rst). A stage that routes
# after reading its extraction therefore calls this script in a child
# session: IOSM_EXTRACT_ODB in, IOSM_EXTRACT_SPEF out.
foreach var {IOSM_EXTRACT_ODB IOSM_EXTRACT_SPEF RCX_RULES} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "extract_spef.tcl: $var is not set"
  }
}
read_db $::env(IOSM_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(IOSM_EXTRACT_SPEF)
