# Release 1.2, a hold round on the routed database (IOSM_R12_HOLD_IN into
# IOSM_R12_HOLD_OUT, stems in the results folder, IOSM_R12_HOLD_ROUND names
# the round). Endpoints still under IOSM_R12_HOLD_MARGIN in the stage's own
# extraction get a buffer each, and only those buffers' nets lose their
# wires, so the router draws nothing else again.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco1_procs.tcl
source flow/r12/hold_ports.tcl
source flow/r12/sram_gates.tcl
set hold_in $::env(IOSM_R12_HOLD_IN)
set hold_out $::env(IOSM_R12_HOLD_OUT)
# round 1 names its buffers r12_hold<N>, a later round r12_<round>_hold<N>
set round $::env(IOSM_R12_HOLD_ROUND)
set label [expr {$round == 1 ? "r12" : "r12_$round"}]
load_design $hold_in.odb $hold_in.sdc
set block [ord::get_db_block]

# The SDC's port budgets take as reference the register nearest the mean
# clock arrival when the SDC is read (at_mean_arrival), so the SDC is read
# with the extraction in place, and the extraction again after it, since a
# load that the SDC sets after the parasitics is timed wrongly until they
# are read again. Read before the extraction, as in attempt 3's rounds, the
# budgets took another reference, and the rounds read input port hold at SS
# 19 ps better than signoff did (runs/26_r12_respin.rst).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$hold_in.spef
}
unset_path_exceptions -setup -hold -from [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(IOSM_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$hold_in.spef
}
est::set_parasitics_src detailed_routing
report_eco1 "routed database"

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

# Gates of single SRAMs later than every register are sized up first, since
# hold depends on their clock (flow/r12/sram_gates.tcl). A sized gate may
# need a site more, so it is placed again like a new cell.
set sized [r12_size_sram_gates $label]
puts "$label: [llength $sized] SRAM gates sized up"
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] in $sized} {
    dict unset before [$inst getName]
  }
}

set hold_buffers [r12_buffer_output_holds $label $::env(IOSM_R12_HOLD_MARGIN)]
incr hold_buffers [buffer_hold_ends $label $::env(IOSM_R12_HOLD_MARGIN)]
puts "$label: $hold_buffers hold buffers"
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
set routed [finish_edits $block $before {} $label w]

# The round's nets keep three times the layer's spacing on M4 and up, where
# the tree's trunks run, as in the hold round of release 1.1 (flow/eco1_hold.tcl).
set hold_rule [$block findNonDefaultRule IOSM_HOLD_NDR]
if {$hold_rule eq "NULL"} {
  set hold_rule [odb::dbTechNonDefaultRule_create $block IOSM_HOLD_NDR]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ne "Pad"} {
      set layer_rule [odb::dbTechLayerRule_create $hold_rule $layer]
      $layer_rule setWidth [$layer getWidth]
      set factor [expr {[$layer getRoutingLevel] >= 4 ? 3 : 1}]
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
puts "$label: $ruled nets to route with IOSM_HOLD_NDR"
report_eco1 "after the round's hold buffers, their nets estimated"

write_db $::env(RESULTS_DIR)/$hold_out.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$hold_out.sdc
set out [open $::env(RESULTS_DIR)/${label}_nets.txt w]
puts $out $routed
close $out
