# Timing and slew repair on the routed design, with extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source flow/check_guides.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
if {[odb::dbBoolProperty_find $block iosm_eco] ne "NULL"} {
  error "5_route.odb already holds the ECO, copy 5_route_pre_eco.odb over it first"
}
write_db $::env(RESULTS_DIR)/5_route_pre_eco.odb

# constraints as after the tree
unset_path_exceptions -setup -hold -from [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(IOSM_SDC)

proc read_extraction {} {
  set spef $::env(RESULTS_DIR)/5_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_eco {stage} {
  puts "eco: $stage"
  foreach corner {slow fast} {
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only
    report_check_types -scenes $corner -max_slew -max_capacitance -violators
  }
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

define_process_corner -ext_model_index 0 X
read_extraction
report_eco "before repair"

set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The resizer times with the extraction only once its parasitics source is
# detailed routing. repair_timing sets that itself on a routed design, but
# repair_design doesn't and falls back to wire-load models (EST-0027). Nets
# that a repair changes get global-route estimates, so the router loads its
# guides first.
est::set_parasitics_src detailed_routing
if {![grt::have_routes]} {
  error "5_route.odb has no route guides"
}

# SRAM clock gates
# An ICGx1 drives an SRAM clock pin (25 fF) to the slew limit at the slow
# corner. The clock gates are dont_use for the resizer, so these are sized
# up by hand.
set slew_target [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
foreach pin [get_pins -hierarchical */GCLK] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set cell [get_cells -of_objects $pin]
  if {$slew > $slew_target && [get_property $cell ref_name] eq "ICGx1_ASAP7_75t_L"} {
    replace_cell $cell ICGx2_ASAP7_75t_L
  }
}

repair_design_helper

# far loads of wide nets
# repair_design judges slew at the driver, while the far loads of a buffer
# with over 100 loads read 0.35 ns against the 0.32 ns limit. Such loads,
# unless within 30 ps of a setup miss, move to a buffer of their own.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getTermCount] < 24} {
    continue
  }
  set loads {}
  set x 0
  set y 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $slew_target && [get_property $pin slack_max] > 30} {
      lappend loads $pin
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
  }
  if {[llength $loads] > 1} {
    set scale [expr {[llength $loads] * [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets -of_objects [lindex $loads 0]] \
      -load_pins $loads -buffer_name far_load -net_name far_load_net -location [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]]
  }
}

# Hold margin (IOSM_ECO_HOLD_MARGIN, ps): every signal wire is routed again
# below, which moves hold. In the release run of 2d380d5 the worst hold at
# FF read +5.06 ps here and -1.74 ps after the routing, in this session and
# in sign-off alike (an SRAM data input, whose clock pin has 75 ps of slew);
# in that of 503298b it lost 1.4 ps. A 15 ps margin took 1,842 buffers on
# the third pass.
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -setup_margin 0 -hold_margin $::env(IOSM_ECO_HOLD_MARGIN) -verbose
report_eco "after repair, changed nets estimated"

# Only new and resized cells may move, so the rest of the routing stands.
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new, resized or moved cell are routed afresh.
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
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unrouted
  }
}
puts "eco: [dict size $touched] nets on changed cells, $unrouted nets to route"

iosm_check_guides $block eco

# Every signal wire is routed again from the kept guides. Routing only the
# changed nets ended either on untouched nets ("pin not visited") or, with
# the others held as special nets, in a crash while the router wrote its
# access points back (runs/14_routed_eco.rst).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    error "net [$net getName] has no wires after detailed routing"
  }
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written ahead of the extraction, which drops the
# router's patch shapes and with them the V1 enclosures in M2.
odb::dbBoolProperty_create $block iosm_eco 1
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
read_extraction
report_eco "after repair"
