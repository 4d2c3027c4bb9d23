# Procedures shared by the stages of the release 1.1 ECO
source flow/check_guides.tcl

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc report_eco1 {stage} {
  puts "eco1: $stage"
  foreach corner {slow fast} {
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only
    report_check_types -scenes $corner -max_slew -max_capacitance -violators
  }
  report_worst_slack -max
  report_worst_slack -min
}

# From its target point each new cell goes to the free sites nearby with
# the fewest kept wires over them (eco/sites.py, in a session of its own on
# a copy of the database). The legalizer then only checks them.
proc place_on_sites {block names label} {
  set odb $::env(RESULTS_DIR)/eco1_sites_$label.odb
  set list $::env(RESULTS_DIR)/eco1_sites_$label.txt
  set chosen $::env(RESULTS_DIR)/eco1_sites_${label}_placed.txt
  write_db $odb
  set out [open $list w]
  puts $out [join $names \n]
  close $out
  exec $::env(OPENROAD_EXE) -python -no_splash -exit eco/sites.py $odb $list $chosen >@ stdout 2>@ stderr
  file delete $odb
  set in [open $chosen]
  foreach line [split [string trim [read $in]] \n] {
    lassign [split $line " "] name x y orient
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
  }
  close $in
}
# A new cell keeps one site clear on each side. Abutting a release 1.0 cell,
# its pins crowded the neighbour's pin access, and the router moved 627
# untouched nets to clear that on the first ECO database.
proc legalize {block before} {
  set locked {}
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {![dict exists $before $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend free $name
    }
  }
  set_placement_padding -instances [get_cells $free] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [get_cells $free] -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# Hold, at every endpoint under IOSM_ECO1_HOLD_MARGIN (ps) at either corner:
# one BUFx2 in front of the endpoint, in rounds until none is left. The
# resizer's hold repair with an 8 ps margin took 172 buffers on the first
# ECO database and still ended at +2.4 ps at FF after routing, because it
# read the new nets from the global route, and every buffer costs routed
# nets. An endpoint with less setup slack than IOSM_LAST_HOLD_SETUP_FLOOR
# (ps) is left and listed.
proc buffer_hold_ends {stage margin} {
  set floor $::env(IOSM_LAST_HOLD_SETUP_FLOOR)
  set hold_buffers 0
  for {set round 1} {$round <= 3} {incr round} {
    set ends {}
    foreach corner {slow fast} {
      foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin is_port]} {
          puts [format "$stage: output %s left at %.2f ps of hold" [get_full_name $pin] [get_property $path_end slack]]
          continue
        }
        set name [get_full_name $pin]
        set slack [get_property $path_end slack]
        if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
          dict set ends $name $slack
        }
      }
    }
    set buffered 0
    dict for {name slack} $ends {
      set pin [get_pins $name]
      if {[get_property $pin slack_max] < $floor} {
        puts [format "$stage: %s left at %.2f ps of hold, setup slack %.2f ps" $name $slack [get_property $pin slack_max]]
        continue
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name ${stage}_hold -net_name ${stage}_hold_net
      incr buffered
    }
    puts "$stage: hold round $round, [dict size $ends] endpoints under $margin ps, $buffered buffered"
    incr hold_buffers $buffered
    if {!$buffered} {
      break
    }
  }
  return $hold_buffers
}

# After the edits: the legal placement is checked, fill goes back, the nets
# of new or resized cells and those that lost a pin (shortened) lose their
# wires and get guides, and the new cells and those nets are listed for the
# record (mode w starts the lists, a adds to them).
proc finish_edits {block before shortened stage mode} {
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "$stage: [llength $moved] release 1.0 cells moved, first [lrange $moved 0 4]"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # nets to route: those on new or resized cells, and those that lost a pin
  set touched $shortened
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
  iosm_check_guides $block $stage

  # new and resized cells, for the record and the picture
  set out [open $::env(RESULTS_DIR)/eco1_cells.txt $mode]
  set micron [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"
        || ([dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName])} {
      continue
    }
    set box [$inst getBBox]
    puts $out [format "%s %s %.3f %.3f %.3f %.3f" [string map {\\ {}} $name] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
      [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
  }
  close $out

  set out [open $::env(RESULTS_DIR)/eco1_nets.txt $mode]
  puts $out [join [lsort [dict keys $touched]] \n]
  close $out
  puts "$stage: [dict size $touched] nets to route"
  return [dict size $touched]
}
