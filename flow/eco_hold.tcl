# Last hold misses on the routed database, each mended at its endpoint
# The routed ECO (flow/eco.tcl) times the nets that its repairs change with
# global-route estimates, which read more capacitance than the wires that
# the router then draws. A path that shares such a net reads slower there
# than it is, and its hold drops after routing: by 6.8 and 11.7 ps at an SRAM
# data input in the release runs (runs/21_release_run.rst). This stage reads
# the extraction again, puts one buffer in front of each endpoint whose hold
# slack at either corner is under IOSM_LAST_HOLD_MARGIN (ps), and routes the
# signal wires again. That full re-route moves hold at the endpoints it does
# not buffer too, by up to 13 ps in the release runs (flow/config.mk).
source $::env(SCRIPTS_DIR)/load.tcl
source flow/check_guides.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
if {[odb::dbBoolProperty_find $block iosm_eco_hold] ne "NULL"} {
  error "5_route.odb already holds the hold ECO"
}

# constraints as after the tree
unset_path_exceptions -setup -hold -from [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(IOSM_SDC)

proc read_extraction {} {
  set spef $::env(RESULTS_DIR)/5_route_hold.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_hold_eco {stage} {
  puts "eco_hold: $stage"
  foreach corner {slow fast} {
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only
  }
  report_worst_slack -max
  report_worst_slack -min
}

define_process_corner -ext_model_index 0 X
read_extraction
report_hold_eco "before"

# endpoints under the margin, at either corner
set margin $::env(IOSM_LAST_HOLD_MARGIN)
set ends {}
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path_end slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
}
puts "eco_hold: [dict size $ends] endpoints with hold slack under $margin ps"

# A buffer costs setup at SS: an endpoint with less setup slack than
# IOSM_LAST_HOLD_SETUP_FLOOR (ps) keeps its path and is listed.
set floor $::env(IOSM_LAST_HOLD_SETUP_FLOOR)
dict for {name slack} $ends {
  set setup [get_property [get_pins $name] slack_max]
  if {$setup < $floor} {
    puts [format "eco_hold: %s left at %.2f ps of hold, setup slack %.2f ps" $name $slack $setup]
    dict unset ends $name
  }
}

if {[dict size $ends]} {
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  # The incremental global route must be open before the first edit: a net
  # made before it got no guide, and the router then left it unrouted (44
  # of 404 new nets on the release run of 4763bff).
  global_route -start_incremental
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  dict for {name slack} $ends {
    set pin [get_pins $name]
    puts [format "eco_hold: %s at %.2f ps" $name $slack]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name hold_eco -net_name hold_eco_net
  }

  # Only the new cells may move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # the wires of the nets on new or moved cells
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
  puts "eco_hold: [dict size $touched] nets on new or moved cells"

  iosm_check_guides $block eco_hold

  # Routing only these nets made the router take every net from its guides
  # over the standing wires (758,760 violations at 30% of the first pass on
  # the release database of 2d380d5), so every signal wire is routed again
  # from the kept guides, as in flow/eco.tcl.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_hold_drc.rpt -verbose 1
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      error "net [$net getName] has no wires after detailed routing"
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

odb::dbBoolProperty_create $block iosm_eco_hold 1
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
if {[dict size $ends]} {
  read_extraction
  report_hold_eco "after"
}
