# Release 1.1 ECO, last hold stage on the routed patch. Routing the patch
# moves hold at endpoints it did not touch: the router draws the tree's
# rule-bound clock nets anew, and new sinks load the clock leaves. This
# stage reads the extraction of the routed patch (a child session, since the
# extraction rewrites the wires), buffers every endpoint still under
# IOSM_ECO1_HOLD_MARGIN, and leaves only those buffers' nets to the router.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco1_procs.tcl
load_design 5_2_eco1.odb 5_2_eco1.sdc
set block [ord::get_db_block]

unset_path_exceptions -setup -hold -from [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(IOSM_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco1.spef
}
est::set_parasitics_src detailed_routing
report_eco1 "routed patch"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental

# insert_buffer legalizes each buffer through the detailed placer, which
# stops on a division by zero unless it has run once in the session.
legalize $block $before

set hold_buffers [buffer_hold_ends eco1_last $::env(IOSM_ECO1_HOLD_MARGIN)]
puts "eco1_last: $hold_buffers hold buffers"
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_cells [$inst getName]
  }
}
if {[llength $new_cells]} {
  place_on_sites $block $new_cells last
}
legalize $block $before
set routed [finish_edits $block $before {} eco1_last a]
report_eco1 "after the last hold buffers, their nets estimated"

write_db $::env(RESULTS_DIR)/5_3_eco1_hold.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_3_eco1_hold.sdc
set out [open $::env(RESULTS_DIR)/eco1_last_nets.txt w]
puts $out $routed
close $out
