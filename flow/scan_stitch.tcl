# Scan chains stitched by location after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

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

# Flops in an even number of lanes across their span, north to south in the
# first lane and back up in the next, so that a chain starts and ends near
# the scan ports on the north edge. Flops on one clock net stay together and
# the groups follow the lanes by their middle. A hop between two branches of
# the tree sees their skew and needs hold buffers, and grouping made these
# hops rare.
proc serpentine {flops lanes} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 4] $flop
  }
  set middles {}
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    foreach flop $members {
      set x [expr {$x + [lindex $flop 2]}]
      set y [expr {$y + [lindex $flop 3]}]
    }
    set count [llength $members]
    lappend middles [list $net [expr {$x / $count}] [expr {$y / $count}] $count]
  }

  # lanes of equal flop count, groups sorted by their middles
  set by_x [lsort -real -index 1 $middles]
  set total [llength $flops]
  set ordered {}
  set lane 0
  set lane_groups {}
  set placed 0
  foreach middle $by_x {
    lappend lane_groups $middle
    incr placed [lindex $middle 3]
    if {$placed >= ($lane + 1) * $total / $lanes || $middle eq [lindex $by_x end]} {
      set direction [expr {$lane % 2 ? "-increasing" : "-decreasing"}]
      foreach group [lsort -real $direction -index 2 $lane_groups] {
        lappend ordered {*}[lsort -real $direction -index 3 [dict get $groups [lindex $group 0]]]
      }
      set lane_groups {}
      incr lane
    }
  }
  return $ordered
}

# scan flops by domain
set domains {core_clk {} fabric_clk {} ref_clk {}}
set clock_of_net {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $clock_of_net $net_name]} {
    dict set clock_of_net $net_name [clock_port $clock_net]
  }
  set clock [dict get $clock_of_net $net_name]
  if {![dict exists $domains $clock]} {
    utl::error FLW 910 "Scan flop [$inst getName] has no clock port behind its clock pin."
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains $clock [list $inst $clock $x $y $net_name]
}

# Balanced lengths. The core flops are cut into columns from west to east,
# and the last chain takes the fabric and reference flops, since the register
# file and the sensor interface sit in the north-east. They go in the middle
# of its column, so that every chain starts and ends on core_clk, the clock
# that times the scan ports in both modes.
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
set core [lsort -real -index 2 [dict get $domains core_clk]]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  set take [lindex $lengths $chain]
  lappend chains [serpentine [lrange $core $start [expr {$start + $take - 1}]] 4]
  incr start $take
}
set column [lrange $core $start end]
set half [expr {[llength $column] / 2}]
lappend chains [concat \
  [serpentine [lrange $column 0 [expr {$half - 1}]] 2] \
  [serpentine [dict get $domains fabric_clk] 2] \
  [serpentine [dict get $domains ref_clk] 2] \
  [serpentine [lrange $column $half end] 2]]

# A chain must not end on a synchronizer's first stage, where scan_out would
# read a flop that samples another domain. Such a flop swaps places with the
# nearest flop before it of the same clock.
set first_stage {\.first(\[[0-9]+\])?(\$|$)}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set end [expr {[llength $flops] - 1}]
  if {![regexp $first_stage [[lindex $flops $end 0] getName]]} {
    continue
  }
  for {set other [expr {$end - 1}]} {$other >= 0} {incr other -1} {
    set candidate [lindex $flops $other]
    if {[lindex $candidate 1] eq [lindex $flops $end 1] && ![regexp $first_stage [[lindex $candidate 0] getName]]} {
      set flops [lreplace $flops $other $other [lindex $flops $end]]
      lset flops $end $candidate
      break
    }
  }
  lset chains $chain $flops
}

# chain ends at the ports
# Global placement buffered the ports. A scan input's chain starts behind its
# buffer, and a scan output's buffer takes the chain in place of its tie cell.
proc scan_in_net {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    return $net
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    return $net
  }
  set output [$buffer findITerm Y]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "scan_in_buffered_$chain"]
  }
  return [$output getNet]
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockups 0
set record {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [scan_in_net $block $chain]
  set previous {}
  set cells {}
  foreach flop [lindex $chains $chain] {
    lassign $flop inst clock x y

    # Lockup latch after the last flop of a domain, clocked by that domain.
    # It holds the bit through the high phase, so that the next domain's
    # later clock cannot take the new value in the same shift.
    if {$previous ne "" && [lindex $previous 1] ne $clock} {
      set source [lindex $previous 0]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      set location [$source getLocation]
      $latch setLocation [lindex $location 0] [lindex $location 1]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      # A net named like its cell is refused by Yosys in the written netlist.
      set net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$latch findITerm Q] connect $net
      lappend cells [list [$latch getName] lockup [lindex $previous 1]]
      incr lockups
    }

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    lappend cells [list [$inst getName] flop $clock]
    set previous $flop
  }

  # tail to scan_out
  # Where global placement left the port on its tie cell, unbuffered, the
  # tie gives way to a buffer of our own beside the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set end [$port getNet]
  set driver [$end getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [expr {min([$box yMin], [[$block getCoreArea] yMax] - [$port_buffer_master getHeight])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $end
    set driver [$buffer findITerm Y]
  }
  set end_pin [[$driver getInst] findITerm A]
  set old [$end_pin getNet]
  $end_pin disconnect
  $end_pin connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  lappend record $cells
}
global_connect

# chain list for the shift test
# Names are written as the netlist spells them, without escapes. Every scan
# flop inverts from SI to QN and a lockup latch does not, so a chain of n
# flops inverts n times.
set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set cells [lindex $record $chain]
  set flops [llength [lsearch -all -index 1 $cells flop]]
  set entries {}
  foreach cell $cells {
    lassign $cell name kind clock
    lappend entries [format {{"name": "%s", "kind": "%s", "clock": "%s"}} [string map {\\ {}} $name] $kind $clock]
  }
  lappend lines [format {{"chain": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "flops": %d, "lockups": %d, "inverted": %s, "cells": [%s]}} \
    $chain $chain $chain $flops [llength [lsearch -all -index 1 $cells lockup]] [expr {$flops % 2 ? "true" : "false"}] [join $entries {, }]]
  utl::info FLW 912 "Scan chain $chain: $flops flops, [expr {$flops % 2 ? {inverting} : {not inverting}}]."
}
set out [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $out "{\"chains\": \[\n[join $lines ",\n"]\n\]}"
close $out
utl::info FLW 913 "Scan chains stitched: $chain_count, lockup latches: $lockups."
