# Release 1.1 ECO, up to routing: the patched logic in release 1.0's routed
# database. The cones come from eco/cones.py. Every release 1.0 cell stays
# where it is, and only new cells are placed.
source $::env(SCRIPTS_DIR)/load.tcl
package require json
load_design 5_0_release.odb 5_0_release.sdc
set block [ord::get_db_block]
set db [ord::get_db]
if {[odb::dbBoolProperty_find $block iosm_eco1] ne "NULL"} {
  error "the start database already holds the release 1.1 ECO"
}
source $::env(IOSM_ECO_PATCH)
source flow/eco1_procs.tcl

# release 1.0 timing from its own extraction
unset_path_exceptions -setup -hold -from [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(IOSM_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(IOSM_ECO_SPEF)
}
est::set_parasitics_src detailed_routing
report_eco1 "release 1.0"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# The incremental global route must be open before the first edit, or new
# nets get no guide (flow/eco_hold.tcl).
global_route -start_incremental

# registers by name, without the cell type that synthesis appends
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} name
    dict set registers $name $inst
  }
}

# leaf nets of the cones
# An input that release 1.0 left unread has no port buffer yet, and gets
# one beside its pin, as the flow gives every other input.
set port_buffers {}
proc port_net {block name} {
  upvar port_buffers port_buffers
  set port [$block findBTerm $name]
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads]} {
    error "eco1: input $name has loads but no port buffer"
  }
  set label [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco1_input_$label]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block eco1_input_${label}_net]
  [$buffer findITerm Y] connect $buffered
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [[$buffer getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
  return $buffered
}

set nets {}
foreach leaf $eco_leaves {
  set parts [split $leaf :]
  switch [lindex $parts 0] {
    reg {
      set net [[[dict get $registers [lindex $parts 1]] findITerm [lindex $parts 2]] getNet]
    }
    port {
      set net [port_net $block [lindex $parts 1]]
    }
    net {
      set net [$block findNet [escaped [lindex $parts 1]]]
    }
    default {
      error "eco1: leaf $leaf of an unknown kind"
    }
  }
  if {$net eq "NULL" || $net eq ""} {
    error "eco1: leaf $leaf has no net in the database"
  }
  dict set nets $leaf $net
}
foreach name $eco_nets {
  dict set nets $name [odb::dbNet_create $block $name]
}

# copied gates
set added {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect [dict get $nets $net]
  }
  lappend added $inst
}

# New registers are scan flops from the start, SI on their own QN until
# they are stitched. Clock and scan enable come from a release 1.0 register
# of the same clock net in the patched netlist.
set new_flops {}
set flop_siblings {}
foreach flop $eco_flops {
  lassign $flop name master siblings d qn
  regexp {^DFF([HL])QNx([123])_ASAP7_75t_(S?L)$} $master -> edge size flavour
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour] [escaped $name]]
  dict set flop_siblings [$inst getName] $siblings
  set model [dict get $registers [lindex $siblings 0]]
  [$inst findITerm D] connect [dict get $nets $d]
  [$inst findITerm QN] connect [dict get $nets $qn]
  [$inst findITerm SI] connect [dict get $nets $qn]
  [$inst findITerm CLK] connect [[$model findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$model findITerm SE] getNet]
  lappend added $inst
  lappend new_flops $inst
}
puts "eco1: [llength $eco_cells] gates, [llength $eco_flops] registers and [llength $port_buffers] port buffers added"

# changed endpoints, and the old logic behind them
set dead {}
foreach change $eco_changed {
  lassign $change endpoint net
  set parts [split $endpoint :]
  switch [lindex $parts 0] {
    reg {
      set pin [[dict get $registers [lindex $parts 1]] findITerm [lindex $parts 2]]
    }
    out {
      set driver [[[$block findBTerm [lindex $parts 1]] getNet] getFirstOutput]
      set pin [[$driver getInst] findITerm A]
    }
  }
  lappend dead [[$pin getNet] getName]
  $pin disconnect
  $pin connect [dict get $nets $net]
}

# sweep of the gates that now drive nothing
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

set removed {}
set shortened {}
while {[llength $dead]} {
  set net [$block findNet [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$net eq "NULL" || [net_loads $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set outputs_used 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [net_loads [$term getNet]]} {
        incr outputs_used
      }
    }
    if {$outputs_used || [$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend dead [[$term getNet] getName]
        dict set shortened [[$term getNet] getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset shortened [$net getName]
  odb::dbNet_destroy $net
}
puts "eco1: [llength $removed] gates removed"
set out [open $::env(RESULTS_DIR)/eco1_removed.txt w]
puts $out [join [lsort $removed] \n]
close $out

# placement of the new cells
# Each new cell starts at the middle of the cells that it connects to, new
# ones included after the first round, and the legalizer then moves only the
# new cells.
proc middle {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lassign [dict get $placed [$neighbour getName]] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

lappend added {*}$port_buffers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
for {set round 0} {$round < 6} {incr round} {
  set next $placed
  foreach inst $added {
    set point [middle $inst $placed]
    if {[llength $point]} {
      dict set next [$inst getName] $point
    }
  }
  set placed $next
}
foreach inst $added {
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set patch_cells [lmap inst $added {$inst getName}]
place_on_sites $block $patch_cells patch

legalize $block $before

# Each new flop takes the clock leaf, among those of the release 1.0
# registers on its clock net in the patched netlist, whose driver is nearest
# to it, each new flop already on a leaf counting as 5 um more. All 20
# ref_clk flops on one leaf had stretched its wire, and hold into that
# leaf's flops fell from 12.9 to 1.0 ps at FF. The leaf of the nearest
# register instead left 17 clock pins over the 60 ps slew limit at TT.
set leaf_load {}
set load_penalty [expr {5 * [$block getDbUnitsPerMicron]}]
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set nearest {}
  set nearest_distance 0
  foreach sibling [dict get $flop_siblings [$inst getName]] {
    set leaf [[[dict get $registers $sibling] findITerm CLK] getNet]
    set name [$leaf getName]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set load [expr {[dict exists $leaf_load $name] ? [dict get $leaf_load $name] : 0}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y) + $load * $load_penalty}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "eco1: no clock leaf left for [$inst getName]"
  }
  dict incr leaf_load [$nearest getName]
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $nearest
}
puts "eco1: new flops on [dict size $leaf_load] clock leaves"

# scan stitching
# The new registers go into chain 7, which holds every fabric_clk and
# ref_clk flop. Each clock's new flops follow the chain flop of that clock
# nearest to their middle whose successor has the same clock, so that no
# lockup latch is needed, and run from there by nearest neighbour.
set chains_file [open $::env(IOSM_ECO_CHAINS)]
set chains [dict get [json::json2dict [read $chains_file]] chains]
close $chains_file

proc scan_input {inst} {
  foreach pin {SI D A} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL"} {
      return $term
    }
  }
}

proc clock_of {inst} {
  set port [clock_port [[$inst findITerm CLK] getNet]]
  return $port
}

# clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set groups {}
foreach inst $new_flops {
  dict lappend groups [clock_of $inst] $inst
}
set chain_cells [lindex $chains 7]
set cells [dict get $chain_cells cells]
dict for {clock group} $groups {
  set x 0
  set y 0
  foreach inst $group {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]

  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $cells] - 1} {incr index} {
    set cell [lindex $cells $index]
    set next [lindex $cells [expr {$index + 1}]]
    if {[dict get $cell kind] ne "flop" || [dict get $next kind] ne "flop"
        || [dict get $cell clock] ne $clock || [dict get $next clock] ne $clock} {
      continue
    }
    lassign [[$block findInst [escaped [dict get $cell name]]] getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "eco1: chain 7 has no pair of $clock flops"
  }

  set anchor [$block findInst [escaped [dict get [lindex $cells $best] name]]]
  set successor [$block findInst [escaped [dict get [lindex $cells [expr {$best + 1}]] name]]]
  set order {}
  set left $group
  set here [$anchor getLocation]
  while {[llength $left]} {
    set nearest {}
    set nearest_distance 0
    foreach inst $left {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - [lindex $here 0]) + abs($inst_y - [lindex $here 1])}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    lappend order $nearest
    set here [$nearest getLocation]
    set left [lsearch -all -inline -not -exact $left $nearest]
  }

  set net [[$anchor findITerm QN] getNet]
  set inserted {}
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $net
    set net [[$inst findITerm QN] getNet]
    lappend inserted [dict create name [string map {\\ {}} [$inst getName]] kind flop clock $clock]
  }
  set scan_in [scan_input $successor]
  $scan_in disconnect
  $scan_in connect $net
  set cells [linsert $cells [expr {$best + 1}] {*}$inserted]
  puts "eco1: [llength $order] $clock flops stitched after [dict get [lindex $cells $best] name]"
}

# chain list for the shift test, as flow/scan_stitch.tcl writes it
set lines {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set chain_cells [expr {$chain == 7 ? $cells : [dict get [lindex $chains $chain] cells]}]
  set flops [llength [lmap cell $chain_cells {expr {[dict get $cell kind] eq "flop" ? 1 : [continue]}}]]
  set lockups [expr {[llength $chain_cells] - $flops}]
  set entries [lmap cell $chain_cells {format {{"name": "%s", "kind": "%s", "clock": "%s"}} [dict get $cell name] [dict get $cell kind] [dict get $cell clock]}]
  lappend lines [format {{"chain": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "flops": %d, "lockups": %d, "inverted": %s, "cells": [%s]}} \
    $chain $chain $chain $flops $lockups [expr {$flops % 2 ? "true" : "false"}] [join $entries {, }]]
}
set out [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $out "{\"chains\": \[\n[join $lines ",\n"]\n\]}"
close $out

# constraints again, so that the crossing exceptions take the new registers
unset_path_exceptions -setup -hold -from [all_clocks]
read_sdc $::env(IOSM_SDC)

# Guides for the changed nets before repair, which estimates them from the
# global route and stops on a net whose guide misses a new pin (RSZ-0074)
global_route -end_incremental
global_route -start_incremental
report_eco1 "patched, new nets estimated"

# Repair of the touched paths. Only same-footprint sizing is allowed, so
# that no release 1.0 cell has to move.
repair_timing -setup -setup_margin 5 -match_cell_footprint -verbose

set hold_buffers [buffer_hold_ends eco1 $::env(IOSM_ECO1_HOLD_MARGIN)]
puts "eco1: $hold_buffers hold buffers"
report_eco1 "after repair, new nets estimated"

set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && [lsearch -exact $patch_cells $name] < 0
      && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend repair_cells $name
  }
}
if {[llength $repair_cells]} {
  place_on_sites $block $repair_cells repair
}
legalize $block $before
finish_edits $block $before $shortened eco1 w

odb::dbBoolProperty_create $block iosm_eco1 1
write_db $::env(RESULTS_DIR)/5_1_eco1.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_eco1.sdc
