# Clock gates split by region before the tree
# A gate whose registers spread far (the queue and table gates span up to
# 250 um of the core) gets a subtree whose leaves differ by up to 40 ps,
# which no later trim can take out. Such a gate is copied, its sinks are cut
# into parts of at most IOSM_GATE_SPAN um (width plus height) by halving the
# longer side, and each part is driven by its own copy near its middle. A
# gate with one macro sink is moved next to that pin, so that the tree, not
# the gate, drives the long wire.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(IOSM_GATE_SPAN) * $dbu}]

proc ::split_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# halves along the longer side, in sink count, until each part fits
proc ::split_parts {points limit} {
  lassign [::split_span $points] width height
  if {$width + $height <= $limit || [llength $points] < 2} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::split_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [::split_parts [lrange $sorted $half end] $limit]]
}

proc ::split_middle {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc ::split_pin_point {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Gates below another gate are split first, from the bottom up, so that a
# gate's parts are cut and placed by where the copies of the gates that it
# drives end up. Split in the database's order, a gate's part was placed by
# its nested gates before they were split, and those then drove their
# copies up to 44 um away from it, back to where the part's driver stood
# (runs/28_r12_tree.rst).
set found {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend found $inst
  }
}
proc ::split_height {gate heights} {
  upvar $heights height
  if {[dict exists $height $gate]} {
    return [dict get $height $gate]
  }
  set level 0
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk ne "NULL"} {
    foreach term [$gclk getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        set level [expr {max($level, [::split_height $inst height] + 1)}]
      }
    }
  }
  dict set height $gate $level
  return $level
}
set heights [dict create]
set ranked {}
foreach gate $found {
  lappend ranked [list [::split_height $gate heights] $gate]
}
set gates [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]

set copies 0
set split 0
set moved 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set points {}
  foreach term [$gclk getITerms] {
    if {[$term isInputSignal]} {
      lappend points [list $term {*}[::split_pin_point $term]]
    }
  }
  if {![llength $points]} {
    continue
  }

  # one macro sink: the gate goes beside its pin
  if {[llength $points] == 1 && [[[[lindex $points 0 0] getInst] getMaster] isBlock]} {
    lassign [lrange [lindex $points 0] 1 2] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
    continue
  }

  set parts [::split_parts $points $span_limit]
  if {[llength $parts] < 2} {
    continue
  }
  incr split
  set master [$gate getMaster]
  set base [$gate getName]
  set number 0
  foreach part $parts {
    if {$number == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block $master "${base}_part$number"]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$driver findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gclk getName]_part$number"]
      $net setSigType CLOCK
      [$driver findITerm GCLK] connect $net
      foreach point $part {
        set term [lindex $point 0]
        $term disconnect
        $term connect $net
      }
      incr copies
    }
    lassign [::split_middle $part] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr number
  }
}
global_connect
puts "gate_split: $split clock gates split into $copies more copies (span limit $::env(IOSM_GATE_SPAN) um), $moved gates moved beside their macro pin"
