# Release 1.1 ECO, a hold round on the routed patch (IOSM_ECO1_HOLD_IN into
# IOSM_ECO1_HOLD_OUT, stems in the results folder; IOSM_ECO1_HOLD_ROUND
# names the round). Routing the patch moves hold at endpoints it did not
# touch: the new wires couple into the clock nets beside them, whose rules
# are off for the route, new sinks load the clock leaves, and the router
# moves some neighbouring signal nets. This stage reads the extraction of
# the routed patch (a child session, since the extraction rewrites the
# wires), buffers every endpoint still under IOSM_ECO1_HOLD_MARGIN, and
# leaves only those buffers' nets to the router.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco1_procs.tcl
set hold_in $::env(IOSM_ECO1_HOLD_IN)
set hold_out $::env(IOSM_ECO1_HOLD_OUT)
# round 1 keeps the names of the single round that came before
set round $::env(IOSM_ECO1_HOLD_ROUND)
set label [expr {$round == 1 ? "last" : "last$round"}]
load_design $hold_in.odb $hold_in.sdc
set block [ord::get_db_block]

unset_path_exceptions -setup -hold -from [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(IOSM_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$hold_in.spef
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

set hold_buffers [buffer_hold_ends eco1_$label $::env(IOSM_ECO1_HOLD_MARGIN)]
puts "eco1_$label: $hold_buffers hold buffers"
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_cells [$inst getName]
  }
}
if {[llength $new_cells]} {
  place_on_sites $block $new_cells $label
}
legalize $block $before
set routed [finish_edits $block $before {} eco1_$label a]

# The round's nets keep IOSM_ECO1_HOLD_SPACING times the layer's spacing to
# every other wire on the layers from IOSM_ECO1_HOLD_SPACING_FROM up, where
# the tree's trunks run (M4 and M5 hold 88% of their length in release 1.0). Routed at the layer's spacing (attempt 7 in
# runs/24_eco1.rst), one such net ran along a trunk of the core_clk tree,
# whose rule is off for the route, and added 1.8 fF to it, and hold in the
# issue and descriptor units fell by about 2 ps behind it.
set hold_rule [$block findNonDefaultRule IOSM_HOLD_NDR]
if {$hold_rule eq "NULL"} {
  set hold_rule [odb::dbTechNonDefaultRule_create $block IOSM_HOLD_NDR]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ne "Pad"} {
      set layer_rule [odb::dbTechLayerRule_create $hold_rule $layer]
      $layer_rule setWidth [$layer getWidth]
      set factor [expr {[$layer getRoutingLevel] >= $::env(IOSM_ECO1_HOLD_SPACING_FROM) ? $::env(IOSM_ECO1_HOLD_SPACING) : 1}]
      $layer_rule setSpacing [expr {[$layer getSpacing] * $factor}]
    }
  }
}
set ruled 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    $net setNonDefaultRule $hold_rule
    incr ruled
  }
}
puts "eco1_$label: $ruled nets to route with IOSM_HOLD_NDR"
report_eco1 "after the last hold buffers, their nets estimated"

write_db $::env(RESULTS_DIR)/$hold_out.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$hold_out.sdc
set out [open $::env(RESULTS_DIR)/eco1_${label}_nets.txt w]
puts $out $routed
close $out
