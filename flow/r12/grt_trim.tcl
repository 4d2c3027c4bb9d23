# Release 1.2: the core_clk tree trimmed again on global routes, in a
# session of its own between the tree stage and the global route stage
# (4_1_cts.odb into 4_cts.odb).
# After the tree stage the trim reads placement estimates, which read the
# long wires to the split gates' copies faster than the routes do: the tree
# of attempt 2 read 50 ps of core_clk skew there, 110 ps at global route and
# 125 ps extracted (runs/26_r12_respin.rst). Here the design is routed
# globally, the trim runs on those routes (each of its rounds routed
# incrementally), and the global route stage then routes again and repairs
# setup and hold on the trimmed tree as in release 1.1. In the global route
# stage's own session, the resizer stopped after the trim with EST-0104
# (inconsistent parasitics state), so the trim has a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_trim.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set ::env(IOSM_TRIM_PARASITICS) global_routing
source flow/r12/tree_trim.tcl
# fabric_clk too: in attempt 3 its skew was 27.8 ps at SS against 27.4 ps
# in release 1.1 (runs/26_r12_respin.rst), under the 40 ps window, so it
# gets a window of its own
set ::env(IOSM_TRIM_CLOCK) fabric_clk
set ::env(IOSM_TRIM_WINDOW) 20
source flow/r12/tree_trim.tcl
write_db $::env(RESULTS_DIR)/4_cts.odb
