# core_clk latency trim after the tree
# The tree builder pads shallow gated branches with chains of delay buffers
# to match the deep ones, and overshoots: in release 1.1 the padded branches
# were the latest sinks (runs/26_r12_respin.rst, step 1). Here the latest
# sinks lose padding, one delay buffer at a time, wherever no sink below it
# would then fall under the earliest sink of the tree. Where no padding is
# left on a late path, a late branch is lifted one level, onto the input net
# of the tree buffer that drives it, and last the slowest cell that feeds
# only late sinks is sized up. Nothing is added, so no branch gets later.

set trim_clock core_clk
set trim_window [expr {$::env(IOSM_TREE_WINDOW) * 1.0}]
set trim_rounds 60
# A lift adds a load to a net higher in the tree, so it is allowed only onto
# nets with few loads, near the lifted cell.
set trim_lift_fanout 8
set trim_lift_reach 40.0
set trim_sizes {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}

# tree cells and sinks below the clock port
proc ::trim_tree {clock} {
  set block [ord::get_db_block]
  set nodes [dict create]
  set order {}
  set todo [list [list [[$block findBTerm $clock] getNet] ""]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net parent
    set todo [lrange $todo 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      set kind [$master getName]
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      set tree_cell [expr {![$master isBlock] && [regexp {^(BUF|HB|INV|CKINV)} $kind]}]
      set gate [expr {[string match ICG* $kind] && [[$term getMTerm] getName] eq "CLK"}]
      if {($tree_cell || $gate) && $output ne ""} {
        dict set nodes $inst [dict create parent $parent in $term net $output sinks {} children {}]
        if {$parent ne ""} {
          dict set nodes $parent children [linsert [dict get $nodes $parent children] end $inst]
        }
        lappend order $inst
        lappend todo [list $output $inst]
      } elseif {$parent ne "" && !$tree_cell} {
        dict set nodes $parent sinks [linsert [dict get $nodes $parent sinks] end $term]
      }
    }
  }
  return [list $nodes $order]
}

proc ::trim_pin {term} {
  return [get_pins [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]]
}

# earliest and latest sink below each tree cell, from the leaves up
proc ::trim_span {nodes order} {
  set span [dict create]
  set all {}
  foreach inst [lreverse $order] {
    set low 1e9
    set high -1e9
    foreach term [dict get $nodes $inst sinks] {
      set arrival [get_property [::trim_pin $term] arrival_max_rise]
      lappend all $arrival
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    foreach child [dict get $nodes $inst children] {
      lassign [dict get $span $child] child_low child_high
      set low [expr {min($low, $child_low)}]
      set high [expr {max($high, $child_high)}]
    }
    dict set span $inst [list $low $high]
  }
  return [list $span [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $all]]
}

proc ::trim_delay {inst nodes} {
  set in [get_property [::trim_pin [dict get $nodes $inst in]] arrival_max_rise]
  set out [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "direction==output"]
  return [expr {[get_property $out arrival_max_rise] - $in}]
}

# A delay buffer is bypassed by moving its loads onto its input net. The
# edits go through the timer's netlist commands, so that it sees them.
proc ::trim_bypass {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set in [get_nets -of_objects [get_pins $name/A]]
  set out [get_nets -of_objects [get_pins $name/Y]]
  set loads [get_pins -of_objects $out -filter "direction==input"]
  foreach pin $loads {
    disconnect_pin $out $pin
    connect_pin $in $pin
  }
  delete_instance [get_cells $name]
  delete_net $out
}

# A late branch is moved from the net of the buffer that drives it onto
# that buffer's input net. A buffer left without loads goes.
proc ::trim_lift {inst parent} {
  set name [string map {\\ {}} [$inst getName]]
  set parent_name [string map {\\ {}} [$parent getName]]
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "$name/CLK" : "$name/A"}]
  set out [get_nets -of_objects [get_pins $parent_name/Y]]
  set in [get_nets -of_objects [get_pins $parent_name/A]]
  disconnect_pin $out [get_pins $pin]
  connect_pin $in [get_pins $pin]
  if {![llength [get_pins -quiet -of_objects $out -filter "direction==input"]]} {
    delete_instance [get_cells $parent_name]
    delete_net $out
  }
}

proc ::trim_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr {([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0}]
  set dy [expr {([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0}]
  return [expr {(abs($dx) + abs($dy)) / $dbu}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [::trim_tree $trim_clock] nodes order
lassign [::trim_span $nodes $order] span first_low first_high sinks
set removed 0
set resized 0
set lifted 0
for {set round 1} {$round <= $trim_rounds} {incr round} {
  lassign [::trim_tree $trim_clock] nodes order
  lassign [::trim_span $nodes $order] span low high sinks
  if {$high - $low <= $trim_window} {
    break
  }

  # The highest padding whose sinks all stay at or above the earliest sink
  # without it, and the highest cell whose sinks are all late. One change on
  # a path a round, since changes in series add up.
  set bypass {}
  set lift {}
  set upsize {}
  set covered {}
  foreach inst $order {
    set parent [dict get $nodes $inst parent]
    if {$parent ne "" && [dict exists $covered $parent]} {
      dict set covered $inst 1
      continue
    }
    lassign [dict get $span $inst] below_low below_high
    if {$below_high <= $low + $trim_window} {
      continue
    }
    set delay [::trim_delay $inst $nodes]
    if {[string match delaybuf* [$inst getName]] && $below_low - $delay >= $low} {
      dict set bypass $inst $delay
      dict set covered $inst 1
      continue
    }
    if {$parent ne "" && [regexp {^BUF} [[$parent getMaster] getName]]
        && [dict get $nodes $parent parent] ne ""} {
      set grand [dict get $nodes $parent parent]
      set parent_delay [::trim_delay $parent $nodes]
      set target_loads [expr {[llength [dict get $nodes $grand children]] + [llength [dict get $nodes $grand sinks]]}]
      if {$below_low - $parent_delay >= $low && $target_loads < $trim_lift_fanout
          && [::trim_distance $inst $grand] <= $trim_lift_reach} {
        dict set lift $inst $parent
        dict set covered $inst 1
        continue
      }
    }
    set master [[$inst getMaster] getName]
    set at [lsearch $trim_sizes $master]
    set next [lindex $trim_sizes [expr {$at + 1}]]
    if {$below_low > $low + $trim_window && $at >= 0 && $next ne ""
        && [string range $next 0 2] eq [string range $master 0 2]} {
      dict set upsize $inst $next
      dict set covered $inst 1
    }
  }
  if {![dict size $bypass] && ![dict size $lift] && ![dict size $upsize]} {
    break
  }

  # padding first, then lifts, and sizes only where neither was found
  set action "sizes"
  if {[dict size $bypass]} {
    set action "padding"
    foreach inst [dict keys $bypass] {
      ::trim_bypass $inst
      incr removed
    }
  } elseif {[dict size $lift]} {
    set action "lifts"
    # one lift under each buffer a round, since each changes its load
    set done {}
    dict for {inst parent} $lift {
      if {[dict exists $done $parent]} {
        continue
      }
      dict set done $parent 1
      ::trim_lift $inst $parent
      incr lifted
    }
  } else {
    dict for {inst next} $upsize {
      replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [lindex [get_lib_cells */$next] 0]
      incr resized
    }
  }
  estimate_parasitics -placement
  puts [format "tree_trim: round %d (%s), sinks %.1f to %.1f ps before it" $round $action $low $high]
}
lassign [::trim_tree $trim_clock] nodes order
lassign [::trim_span $nodes $order] span low high sinks
puts [format "tree_trim: %s, %d sinks, %.1f to %.1f ps before (skew %.1f), %.1f to %.1f ps after (skew %.1f), %d delay buffers bypassed, %d branches lifted, %d cells sized up" \
  $trim_clock $sinks $first_low $first_high [expr {$first_high - $first_low}] $low $high [expr {$high - $low}] $removed $lifted $resized]
