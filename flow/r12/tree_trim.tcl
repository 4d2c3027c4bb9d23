# core_clk latency trim after the tree (on placement estimates), and again
# before the global route stage's own routing (on global routes,
# flow/r12/pre_grt.tcl)
# The tree builder pads shallow gated branches with chains of delay buffers
# to match the deep ones, and overshoots: in release 1.1 the padded branches
# were the latest sinks (runs/26_r12_respin.rst, step 1). Here the late
# sinks lose padding wherever no sink below it would then fall under the
# earliest sink of the tree. Where no padding is left on a late path, a late
# branch is lifted one level, onto the input net of the tree buffer that
# drives it, and last a cell that feeds only late sinks is sized up.
# Nothing is added. A change moves the load on the nets above it too, so a
# round can make other sinks later: every round is logged with its undo,
# and at the end the rounds after the one with the least skew are undone.

# core_clk unless IOSM_TRIM_CLOCK names another clock, with the window
# IOSM_TREE_WINDOW unless IOSM_TRIM_WINDOW gives one (ps)
set trim_clock [expr {[info exists ::env(IOSM_TRIM_CLOCK)] ? $::env(IOSM_TRIM_CLOCK) : "core_clk"}]
# Placement estimates after the tree; after global route the trim runs again
# on the routes, and each round's edits are routed incrementally.
set trim_parasitics [expr {[info exists ::env(IOSM_TRIM_PARASITICS)] ? $::env(IOSM_TRIM_PARASITICS) : "placement"}]
set trim_window [expr {([info exists ::env(IOSM_TRIM_WINDOW)] ? $::env(IOSM_TRIM_WINDOW) : $::env(IOSM_TREE_WINDOW)) * 1.0}]
set trim_rounds 150
# On global routes a round takes about half a minute, so the trim stops
# there once this many rounds in a row have not beaten its best.
set trim_stall [expr {$trim_parasitics eq "global_routing" ? 12 : $trim_rounds}]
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

# earliest and latest sink below each tree cell, from the leaves up, and
# the worst slew at a tree cell or sink
proc ::trim_span {nodes order} {
  set span [dict create]
  set all {}
  set worst_slew 0.0
  foreach inst [lreverse $order] {
    set low 1e9
    set high -1e9
    foreach term [dict get $nodes $inst sinks] {
      set pin [::trim_pin $term]
      set arrival [get_property $pin arrival_max_rise]
      lappend all $arrival
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    foreach child [dict get $nodes $inst children] {
      lassign [dict get $span $child] child_low child_high
      set low [expr {min($low, $child_low)}]
      set high [expr {max($high, $child_high)}]
    }
    set worst_slew [expr {max($worst_slew, [get_property [::trim_pin [dict get $nodes $inst in]] slew_max])}]
    dict set span $inst [list $low $high]
  }
  return [list $span [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $all] $all $worst_slew]
}

proc ::trim_delay {inst nodes} {
  set in [get_property [::trim_pin [dict get $nodes $inst in]] arrival_max_rise]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [expr {[get_property [::trim_pin $term] arrival_max_rise] - $in}]
    }
  }
  return 0.0
}

# A delay buffer is bypassed by moving its loads onto its input net, and a
# late branch is lifted by moving it from the net of its driving buffer
# onto that buffer's input net. The edits go through the timer's netlist
# commands, so that it sees them. Each returns its undo, and buffers left
# without loads go at the end.
proc ::trim_move {pins from to} {
  foreach pin $pins {
    disconnect_pin $from [get_pins $pin]
    connect_pin $to [get_pins $pin]
  }
  return [list ::trim_move $pins $to $from]
}

# A buffer that has lost its last load is cut from its input net too, so
# that it no longer loads the net above.
proc ::trim_cut {name} {
  set out [get_nets -of_objects [get_pins $name/Y]]
  if {[llength [get_pins -quiet -of_objects $out -filter "direction==input"]]} {
    return {}
  }
  set in [get_nets -of_objects [get_pins $name/A]]
  disconnect_pin $in [get_pins $name/A]
  return [list connect_pin $in [get_pins $name/A]]
}

proc ::trim_bypass {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set in [get_nets -of_objects [get_pins $name/A]]
  set out [get_nets -of_objects [get_pins $name/Y]]
  set loads [lmap pin [get_pins -of_objects $out -filter "direction==input"] {get_full_name $pin}]
  set undo [list [::trim_move $loads $out $in]]
  lappend undo [::trim_cut $name]
  return $undo
}

proc ::trim_lift {inst parent} {
  set name [string map {\\ {}} [$inst getName]]
  set parent_name [string map {\\ {}} [$parent getName]]
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "$name/CLK" : "$name/A"}]
  set out [get_nets -of_objects [get_pins $parent_name/Y]]
  set in [get_nets -of_objects [get_pins $parent_name/A]]
  set undo [list [::trim_move [list $pin] $out $in]]
  lappend undo [::trim_cut $parent_name]
  return $undo
}

proc ::trim_resize {inst master} {
  set cell [get_cells [string map {\\ {}} [$inst getName]]]
  set before [get_full_name [get_lib_cells -of_objects $cell]]
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  return [list [list ::trim_resize_back $cell $before]]
}

proc ::trim_resize_back {cell lib_cell} {
  replace_cell $cell [get_lib_cells $lib_cell]
  return {}
}

proc ::trim_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr {([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0}]
  set dy [expr {([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0}]
  return [expr {(abs($dx) + abs($dy)) / $dbu}]
}

proc ::trim_begin {parasitics} {
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
  }
}

proc ::trim_end {parasitics} {
  if {$parasitics eq "global_routing"} {
    global_route -end_incremental
  }
  estimate_parasitics -$parasitics
}

set_propagated_clock [all_clocks]
estimate_parasitics -$trim_parasitics
lassign [::trim_tree $trim_clock] nodes order
lassign [::trim_span $nodes $order] span first_low first_high sinks arrivals first_slew
set low $first_low
set high $first_high
set counts [dict create padding 0 lifts 0 sizes 0]
set buffers {}
set history {}
set best_skew [expr {$high - $low}]
set best_round 0
for {set round 1} {$round <= $trim_rounds} {incr round} {
  if {$high - $low <= $trim_window || $round - 1 - $best_round > $trim_stall} {
    break
  }
  set line [expr {$low + $trim_window}]

  # The candidates of a round touch each path once, since changes in
  # series add up: padding whose sinks all stay at or above the earliest
  # sink without it, a branch that can be lifted the same way, and a cell
  # whose sinks are all late.
  set candidates [dict create padding {} lifts {} sizes {}]
  set covered {}
  foreach inst $order {
    set parent [dict get $nodes $inst parent]
    if {$parent ne "" && [dict exists $covered $parent]} {
      dict set covered $inst 1
      continue
    }
    lassign [dict get $span $inst] below_low below_high
    if {$below_high <= $line} {
      continue
    }
    set delay [::trim_delay $inst $nodes]
    if {[string match delaybuf* [$inst getName]] && $below_low - $delay >= $low} {
      dict lappend candidates padding [list $below_high $inst ""]
      dict set covered $inst 1
      continue
    }
    if {$parent ne "" && [regexp {^BUF} [[$parent getMaster] getName]]
        && [dict get $nodes $parent parent] ne ""} {
      set grand [dict get $nodes $parent parent]
      set target_loads [expr {[llength [dict get $nodes $grand children]] + [llength [dict get $nodes $grand sinks]]}]
      # A lift reaches trim_lift_reach, or as far as the wire from the new
      # driver to the bypassed buffer, so that the new wire is no longer
      # than the one it replaces (runs/28_r12_tree.rst).
      if {$below_low - [::trim_delay $parent $nodes] >= $low && $target_loads < $trim_lift_fanout
          && [::trim_distance $inst $grand] <= max($trim_lift_reach, [::trim_distance $parent $grand])} {
        dict lappend candidates lifts [list $below_high $inst $parent]
        dict set covered $inst 1
        continue
      }
    }
    set master [[$inst getMaster] getName]
    set at [lsearch $trim_sizes $master]
    set next [lindex $trim_sizes [expr {$at + 1}]]
    if {$below_low > $line && $at >= 0 && $next ne ""
        && [string range $next 0 2] eq [string range $master 0 2]} {
      dict lappend candidates sizes [list $below_high $inst $next]
      dict set covered $inst 1
    }
  }

  # padding first, then lifts, then sizes, the latest branches first
  set action ""
  foreach kind {padding lifts sizes} {
    if {[llength [dict get $candidates $kind]]} {
      set action $kind
      break
    }
  }
  if {$action eq ""} {
    break
  }
  set chosen [lsort -real -decreasing -index 0 [dict get $candidates $action]]
  set undo {}
  set changed {}
  set emptied {}
  set parents {}
  ::trim_begin $trim_parasitics
  foreach candidate $chosen {
    lassign $candidate below_high inst extra
    switch $action {
      padding {
        lappend undo {*}[::trim_bypass $inst]
        lappend emptied $inst
      }
      lifts {
        # one lift under each buffer, since each changes that buffer's load
        if {[dict exists $parents $extra]} {
          continue
        }
        dict set parents $extra 1
        lappend undo {*}[::trim_lift $inst $extra]
        lappend emptied $extra
      }
      sizes {
        lappend undo {*}[::trim_resize $inst $extra]
      }
    }
    lappend changed $inst
  }
  ::trim_end $trim_parasitics
  lassign [::trim_tree $trim_clock] new_nodes new_order
  lassign [::trim_span $new_nodes $new_order] new_span new_low new_high sinks new_arrivals new_slew
  dict incr counts $action [llength $changed]
  lappend history [list $action [llength $changed] $undo]
  lappend buffers {*}$emptied
  lassign [list $new_nodes $new_order $new_span $new_low $new_high $new_arrivals] nodes order span low high arrivals
  puts [format "tree_trim: round %d, %d %s, sinks %.1f to %.1f ps, worst slew %.1f ps" \
    $round [llength $changed] $action $low $high $new_slew]
  if {$high - $low < $best_skew} {
    set best_skew [expr {$high - $low}]
    set best_round [llength $history]
  }
}

# back to the round with the least skew
set undone 0
::trim_begin $trim_parasitics
foreach entry [lreverse [lrange $history $best_round end]] {
  lassign $entry action count undo
  foreach step [lreverse $undo] {
    if {[llength $step]} {
      {*}$step
    }
  }
  dict incr counts $action [expr {-$count}]
  incr undone
}

# buffers left without loads
set removed 0
foreach inst [lsort -unique $buffers] {
  set name [string map {\\ {}} [$inst getName]]
  set out [get_nets -of_objects [get_pins $name/Y]]
  if {![llength [get_pins -quiet -of_objects $out -filter "direction==input"]]} {
    set in [get_nets -quiet -of_objects [get_pins $name/A]]
    if {[llength $in]} {
      disconnect_pin $in [get_pins $name/A]
    }
    delete_instance [get_cells $name]
    delete_net $out
    incr removed
  }
}
::trim_end $trim_parasitics
lassign [::trim_tree $trim_clock] nodes order
lassign [::trim_span $nodes $order] span low high sinks arrivals last_slew
puts [format "tree_trim: %s, %d sinks, %.1f to %.1f ps before (skew %.1f), %.1f to %.1f ps after (skew %.1f); kept %d bypasses, %d lifts, %d sizes; the last %d rounds undone; %d buffers without loads removed; worst clock slew %.1f ps before, %.1f ps after" \
  $trim_clock $sinks $first_low $first_high [expr {$first_high - $first_low}] $low $high [expr {$high - $low}] \
  [dict get $counts padding] [dict get $counts lifts] [dict get $counts sizes] $undone $removed $first_slew $last_slew]
