# Scan chains reordered along the built clock tree
set block [ord::get_db_block]
set chain_count 8
set micron [$block getDbUnitsPerMicron]

namespace eval scan_order {
  variable clocks [dict create]
  variable place [dict create]
  variable children
  variable members
  variable sums
}

proc scan_order::location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# scan input and output of a chain element
proc scan_order::pins {inst} {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return {SI QN}
  }
  return {D Q}
}

proc scan_order::signal_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
  return NULL
}

# Clock port and the nets from it down to a leaf net, through tree buffers
# and clock gates
proc scan_order::clock_of {net} {
  variable clocks
  set leaf [$net getName]
  if {[dict exists $clocks $leaf]} {
    return [dict get $clocks $leaf]
  }
  set path {}
  set port ""
  while {$net ne "NULL"} {
    set path [linsert $path 0 [$net getName]]
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[signal_input $inst] getNet]
    } else {
      break
    }
  }
  dict set clocks $leaf [list $port $path]
  return [list $port $path]
}

# Chain elements from scan_in to scan_out, walked back from the port
# through buffers and inverters. Buffers between two elements belong to a
# hop and can go once the hop moves. Those next to the ports stay, and the
# pin that took the last element is kept as the tail.
proc scan_order::trace {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set pin $port
  set elements {}
  set tail ""
  set pending {}
  set inversions 0
  set hop_buffers {}
  set port_inversions 0
  set seen [dict create]
  while {1} {
    set behind [expr {[llength $elements] ? [[lindex $elements 0] getName] : "scan_out\[$chain\]"}]
    if {$net eq "NULL"} {
      utl::error FLW 930 "Scan chain $chain is open behind $behind."
    }
    set inputs {}
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        lappend inputs [$term getName]
      }
    }
    if {[llength $inputs]} {
      if {[llength $inputs] != 1 || [lindex $inputs 0] ne "scan_in\[$chain\]"} {
        utl::error FLW 930 "Scan chain $chain reaches port [join $inputs {, }] behind $behind."
      }
      incr port_inversions $inversions
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 930 "Scan chain $chain reaches the undriven net [$net getName] behind $behind."
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      utl::error FLW 930 "Scan chain $chain loops at $name."
    }
    dict set seen $name 1
    set master [[$inst getMaster] getName]

    if {[string match SDF* $master] || [regexp {^(DLL|DHL)} $master]} {
      if {$tail eq ""} {
        set tail $pin
        incr port_inversions $inversions
      } else {
        lappend hop_buffers {*}$pending
      }
      set pending {}
      set inversions 0
      set elements [linsert $elements 0 $inst]
      set pin [$inst findITerm [lindex [pins $inst] 0]]
      set net [$pin getNet]
      continue
    }

    if {![regexp {^(BUF|HB|INV)} $master]} {
      utl::error FLW 930 "Scan chain $chain reaches $master $name behind $behind."
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    lappend pending $name
    set pin [signal_input $inst]
    set net [$pin getNet]
  }
  if {![llength $elements]} {
    utl::error FLW 930 "Scan chain $chain has no flops."
  }
  set first [lindex $elements 0]
  set head [[$first findITerm [lindex [pins $first] 0]] getNet]
  return [dict create elements $elements head $head tail $tail hop_buffers $hop_buffers \
    port_inversions $port_inversions]
}

# Flop-to-flop hops that change leaf net, and the length of every hop
proc scan_order::hops {elements} {
  set changes 0
  set length 0
  set previous ""
  foreach inst $elements {
    if {$previous ne ""} {
      set length [expr {$length + [distance [location $previous] [location $inst]]}]
      if {[string match SDF* [[$previous getMaster] getName]] && [string match SDF* [[$inst getMaster] getName]]
          && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr changes
      }
    }
    set previous $inst
  }
  return [list $changes $length]
}

# Open path through the points from entry to exit, nearest neighbour first
# and then 2-opt with both ends held
proc scan_order::path {points entry exit} {
  set count [llength $points]
  set left {}
  for {set index 0} {$index < $count} {incr index} {
    lappend left $index
  }
  set order {}
  set position $entry
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    for {set k 0} {$k < [llength $left]} {incr k} {
      set span [distance $position [lindex $points [lindex $left $k]]]
      if {$span < $best_distance} {
        set best $k
        set best_distance $span
      }
    }
    set index [lindex $left $best]
    lappend order $index
    set position [lindex $points $index]
    set left [lreplace $left $best $best]
  }

  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set a [expr {$i ? [lindex $points [lindex $order [expr {$i - 1}]]] : $entry}]
      set b [lindex $points [lindex $order $i]]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set c [lindex $points [lindex $order $j]]
        set d [expr {$j < $count - 1 ? [lindex $points [lindex $order [expr {$j + 1}]]] : $exit}]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
          set order [concat [lrange $order 0 [expr {$i - 1}]] [lreverse [lrange $order $i $j]] \
            [lrange $order [expr {$j + 1}] end]]
          set b [lindex $points [lindex $order $i]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

proc scan_order::centre {sum} {
  lassign $sum x y count
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Depth first through the tree below a net. The branches of a net, and the
# flops that the net drives itself as one more branch, are visited in a
# short path from where the chain stands to where it must go next.
proc scan_order::visit {node entry exit} {
  variable children
  variable members
  variable sums
  variable place
  set items {}
  set points {}
  if {[dict exists $children $node]} {
    foreach child [dict keys [dict get $children $node]] {
      lappend items [list branch $child]
      lappend points [centre [dict get $sums $child]]
    }
  }
  if {[dict exists $members $node]} {
    set own [list 0 0 0]
    foreach flop [dict get $members $node] {
      lassign [dict get $place $flop] x y
      set own [list [expr {[lindex $own 0] + $x}] [expr {[lindex $own 1] + $y}] [expr {[lindex $own 2] + 1}]]
    }
    lappend items [list flops $node]
    lappend points [centre $own]
  }

  set order [path $points $entry $exit]
  set result {}
  set position $entry
  for {set k 0} {$k < [llength $order]} {incr k} {
    lassign [lindex $items [lindex $order $k]] kind name
    set target [expr {$k < [llength $order] - 1 ? [lindex $points [lindex $order [expr {$k + 1}]]] : $exit}]
    if {$kind eq "branch"} {
      set part [visit $name $position $target]
    } else {
      set flops [dict get $members $name]
      set flop_points {}
      foreach flop $flops {
        lappend flop_points [dict get $place $flop]
      }
      set part {}
      foreach index [path $flop_points $position $target] {
        lappend part [lindex $flops $index]
      }
    }
    lappend result {*}$part
    set position [dict get $place [lindex $part end]]
  }
  return $result
}

# flops of one domain segment, ordered from entry to exit
proc scan_order::segment {flops entry exit} {
  variable children [dict create]
  variable members [dict create]
  variable sums [dict create]
  variable place
  set root ""
  foreach flop $flops {
    lassign [clock_of [[$flop findITerm CLK] getNet]] port path
    lassign [dict get $place $flop] x y
    set parent ""
    foreach node $path {
      if {$parent eq ""} {
        set root $node
      } else {
        dict set children $parent $node 1
      }
      if {[dict exists $sums $node]} {
        lassign [dict get $sums $node] sum_x sum_y count
      } else {
        lassign {0 0 0} sum_x sum_y count
      }
      dict set sums $node [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
      set parent $node
    }
    dict lappend members [lindex $path end] $flop
  }
  return [visit $root $entry $exit]
}

# chains as stitched
set traces {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend traces [scan_order::trace $block $chain]
}

# Each chain is cut into domain segments at its lockup latches. A segment
# runs from the chain head or its lockup latch to the next lockup latch or
# the tail, and only its inside is reordered.
set changes_before 0
set length_before 0
set orders {}
set first_stage {\.first(\[[0-9]+\])?(\$|$)}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set trace [lindex $traces $chain]
  set elements [dict get $trace elements]
  lassign [scan_order::hops $elements] changes length
  incr changes_before $changes
  set length_before [expr {$length_before + $length}]

  set head [dict get $trace head]
  set driver [$head getFirstOutput]
  set entry [scan_order::location [expr {$driver eq "NULL" ? [lindex [$head getBTerms] 0] : [$driver getInst]}]]
  set tail [dict get $trace tail]
  set tail_location [scan_order::location [expr {[string match *dbBTerm* $tail] ? $tail : [$tail getInst]}]]

  set segments {}
  set flops {}
  set clock ""
  foreach inst $elements {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      lappend segments [list $clock $flops $inst]
      set flops {}
      set clock ""
      continue
    }
    set domain [lindex [scan_order::clock_of [[$inst findITerm CLK] getNet]] 0]
    if {$domain eq ""} {
      utl::error FLW 931 "Scan flop [$inst getName] has no clock port behind its clock pin."
    }
    if {$clock ne "" && $domain ne $clock} {
      utl::error FLW 931 "Scan chain $chain changes from $clock to $domain at [$inst getName] without a lockup latch."
    }
    set clock $domain
    dict set scan_order::place $inst [scan_order::location $inst]
    lappend flops $inst
  }
  lappend segments [list $clock $flops ""]

  set order {}
  foreach segment $segments {
    lassign $segment clock flops lockup
    set exit [expr {$lockup eq "" ? $tail_location : [scan_order::location $lockup]}]
    set flops [scan_order::segment $flops $entry $exit]

    # A chain must not end on a synchronizer's first stage, where scan_out
    # would read a flop that samples another domain. It changes places with
    # the nearest flop before it, on its own leaf net where there is one.
    set end [expr {[llength $flops] - 1}]
    if {$lockup eq "" && [regexp $first_stage [[lindex $flops $end] getName]]} {
      set leaf [[[lindex $flops $end] findITerm CLK] getNet]
      set swap -1
      for {set other [expr {$end - 1}]} {$other >= 0} {incr other -1} {
        set candidate [lindex $flops $other]
        if {![regexp $first_stage [$candidate getName]]} {
          if {[[$candidate findITerm CLK] getNet] eq $leaf} {
            set swap $other
            break
          }
          if {$swap < 0} {
            set swap $other
          }
        }
      }
      if {$swap < 0} {
        utl::error FLW 932 "Scan chain $chain can end only on a synchronizer's first stage."
      }
      set last [lindex $flops $end]
      lset flops $end [lindex $flops $swap]
      lset flops $swap $last
    }

    lappend order {*}$flops
    if {$lockup ne ""} {
      lappend order $lockup
      set entry [scan_order::location $lockup]
    }
  }
  if {[lsort $order] ne [lsort $elements]} {
    utl::error FLW 933 "Scan chain $chain lost or gained elements in the new order."
  }
  lappend orders $order
}

# rewire SI and the lockup latch inputs
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set trace [lindex $traces $chain]
  set net [dict get $trace head]
  foreach inst [lindex $orders $chain] {
    lassign [scan_order::pins $inst] input_name output_name
    set input [$inst findITerm $input_name]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
    set net [[$inst findITerm $output_name] getNet]
  }
  set tail [dict get $trace tail]
  if {[$tail getNet] ne $net} {
    $tail disconnect
    $tail connect $net
  }
}

# Buffers that sat on old hops and now drive nothing go with their nets,
# from the hop end back to the flop.
set hop_buffers {}
foreach trace $traces {
  lappend hop_buffers {*}[dict get $trace hop_buffers]
}
set removed 0
set again 1
while {$again} {
  set again 0
  foreach name $hop_buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set output [$term getNet]
      }
    }
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set again 1
  }
}

# The chains are traced again and must follow the new order exactly.
set changes_after 0
set length_after 0
set lengths {}
set lockups 0
set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set trace [scan_order::trace $block $chain]
  set elements [dict get $trace elements]
  if {$elements ne [lindex $orders $chain]} {
    utl::error FLW 934 "Scan chain $chain does not trace as reordered."
  }
  lassign [scan_order::hops $elements] changes length
  incr changes_after $changes
  set length_after [expr {$length_after + $length}]

  # chain list for the shift test, as the stitching step writes it
  set entries {}
  set flops 0
  set chain_lockups 0
  set clock ""
  foreach inst $elements {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set clock [lindex [scan_order::clock_of [[$inst findITerm CLK] getNet]] 0]
      lappend entries [format {{"name": "%s", "kind": "flop", "clock": "%s"}} $name $clock]
      incr flops
    } else {
      lappend entries [format {{"name": "%s", "kind": "lockup", "clock": "%s"}} $name $clock]
      incr chain_lockups
    }
  }
  set inverted [expr {($flops + [dict get $trace port_inversions]) % 2 ? "true" : "false"}]
  lappend lines [format {{"chain": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "flops": %d, "lockups": %d, "inverted": %s, "cells": [%s]}} \
    $chain $chain $chain $flops $chain_lockups $inverted [join $entries {, }]]
  lappend lengths $flops
  incr lockups $chain_lockups
}
set out [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $out "{\"chains\": \[\n[join $lines ",\n"]\n\]}"
close $out

estimate_parasitics -placement

set lengths [lsort -integer $lengths]
utl::info FLW 935 [format "Scan chains reordered: %d, %d to %d flops, hops across leaf nets %d before and %d after, hop length %.0f to %.0f um, lockup latches %d, hop buffers removed %d." \
  $chain_count [lindex $lengths 0] [lindex $lengths end] $changes_before $changes_after \
  [expr {double($length_before) / $micron}] [expr {double($length_after) / $micron}] $lockups $removed]
