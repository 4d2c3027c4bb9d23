# Release 1.2: release 1.1's function, implemented again from synthesis.
# Settings that differ from release 1.0's flow (flow/config.mk) only.
include flow/config.mk

# placement: scan chains, then spare cell groups
export POST_GLOBAL_PLACE_TCL = flow/r12/post_global_place.tcl

# clock tree
# The tree builder's dummy loads (710 cells, 0.58 mW in release 1.1) only
# balance wire load, and its delay buffers are taken out again after the
# tree where they make a branch late (flow/r12/tree_trim.tcl). Clock gates
# whose registers spread over more than IOSM_GATE_SPAN um (width plus
# height) are split first (flow/r12/gate_split.tcl).
export PRE_CTS_TCL = flow/r12/gate_split.tcl
export IOSM_GATE_SPAN = 80
# With BUFx8 and BUFx12 in the list the builder takes them for most of the
# tree; BUFx4 and BUFx6f alone drew 1.2 mW less in the tree's buffers at TT
# on the same placement, for 50 ps more insertion (runs/26_r12_respin.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
	-buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
export POST_CTS_TCL = flow/r12/post_cts.tcl
export IOSM_TREE_WINDOW = 40

# Hold repair after the tree may use the delay cells, which the platform's
# *xp* pattern bars: one HB4xp67 does the work of a chain of BUFx2.
export IOSM_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
