# Spare cell groups for metal-only fixes, added after scan stitching
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  flop DFFHQNx1_ASAP7_75t_L
  tie TIELOx1_ASAP7_75t_L
}
# The flow adds about a tenth more cells after placement (repair, tree and
# hold buffers), so the share is taken a tenth higher here.
set spare_share 0.011
set sensor_halo 4.0
set group_margin 3.0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block findInst spare_0_tie] ne "NULL"} {
  utl::error FLW 920 "Spare cells are already in the design."
}
foreach {kind name} $spare_mix {
  if {[$db findMaster $name] eq "NULL"} {
    utl::error FLW 921 "Spare cell master $name is not in the libraries."
  }
}

# group count from the logic cells
# Taps and other physical cells are left out of the count.
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cells
  }
}
set per_group [expr {[llength $spare_mix] / 2}]
set wanted [expr {int(ceil($spare_share * $cells / $per_group))}]

# keep-outs
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set grow {0 0 0 0}
  if {[$master getName] eq "thermal_sensor"} {
    set halo [expr {round($sensor_halo * $dbu)}]
    set grow [list $halo $halo $halo $halo]
  }
  set halo_box [$inst getHalo]
  if {$halo_box ne "NULL"} {
    set grow [lmap own $grow from [list [$halo_box xMin] [$halo_box yMin] [$halo_box xMax] [$halo_box yMax]] {expr {max($own, $from)}}]
  }
  lassign $grow left bottom right top
  lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A group point stays this far from every keep-out and from the core edge,
# so that legalization keeps the whole group out of it, soft blockages too.
set margin [expr {round($group_margin * $dbu)}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_width [$core dx]
set core_height [$core dy]
proc spare_point_free {x y keepouts margin core} {
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin
      || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
      return 0
    }
  }
  return 1
}

# free area, sampled on a 2 um raster
set step [expr {2 * $dbu}]
set samples {}
for {set x [expr {$core_x + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {$core_y + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    if {[spare_point_free $x $y $keepouts $margin $core]} {
      lappend samples $x $y
    }
  }
}
set free [expr {[llength $samples] / 2 * $step * $step}]

# Grid of square pitch over the core, from a coarse start tightened until
# enough of its points lie in free area. Points on a keep-out are dropped,
# so the groups stay evenly spread over the area that can take cells.
# The channels between the north macros are narrower than the pitch and
# can fall between grid points, so the free spot farthest from every
# group then takes one more, until none lies more than a pitch away.
proc spare_points {target free samples keepouts margin core} {
  set pitch [expr {1.5 * sqrt(double($free) / $target)}]
  while 1 {
    set columns [expr {max(1, round([$core dx] / $pitch))}]
    set rows [expr {max(1, round([$core dy] / $pitch))}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
        if {[spare_point_free $x $y $keepouts $margin $core]} {
          lappend points [list $x $y]
        }
      }
    }
    if {[llength $points] >= $target} {
      break
    }
    set pitch [expr {$pitch * 0.98}]
  }
  set grid [llength $points]

  set distances {}
  foreach {x y} $samples {
    set closest inf
    foreach point $points {
      lassign $point px py
      set closest [expr {min($closest, hypot($x - $px, $y - $py))}]
    }
    lappend distances $closest
  }
  while 1 {
    set farthest 0
    set index 0
    foreach distance $distances {
      if {$distance > [lindex $distances $farthest]} {
        set farthest $index
      }
      incr index
    }
    if {[lindex $distances $farthest] <= $pitch} {
      break
    }
    set px [lindex $samples [expr {2 * $farthest}]]
    set py [lindex $samples [expr {2 * $farthest + 1}]]
    lappend points [list $px $py]
    set updated {}
    foreach {x y} $samples distance $distances {
      lappend updated [expr {min($distance, hypot($x - $px, $y - $py))}]
    }
    set distances $updated
  }
  return [list $points $pitch $columns $rows $grid]
}

# A coarser grid leaves more to the channels, so the grid is thinned until
# both together come closest to the wanted count.
set target $wanted
set layout [spare_points $target $free $samples $keepouts $margin $core]
while {[llength [lindex $layout 0]] > $wanted && $target > 1} {
  incr target -1
  set coarser [spare_points $target $free $samples $keepouts $margin $core]
  if {$wanted - [llength [lindex $coarser 0]] >= [llength [lindex $layout 0]] - $wanted} {
    break
  }
  set layout $coarser
}
lassign $layout points pitch columns rows grid_groups

# groups
# Each group is two rows of cells around its point, on the site grid.
# Every signal and clock input is tied low by the group's own tie cell,
# and the outputs stay open.
set row_height [[$db findMaster TIELOx1_ASAP7_75t_L] getHeight]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set group_width 0
foreach {kind name} $spare_mix {
  incr group_width [[$db findMaster $name] getWidth]
}
set line_width [expr {($group_width + 1) / 2}]
set group 0
set dont_touch_cells {}
set dont_touch_nets {}
foreach point $points {
  lassign $point x y
  set left [expr {$core_x + (($x - $line_width / 2 - $core_x) / $site_width) * $site_width}]
  set bottom [expr {$core_y + (($y - $core_y) / $row_height) * $row_height}]
  set cursor $left
  set line 0
  set low [odb::dbNet_create $block "spare_${group}_low"]
  foreach {kind name} $spare_mix {
    set master [$db findMaster $name]
    if {$cursor + [$master getWidth] > $left + $line_width && $cursor > $left} {
      set cursor $left
      incr line
    }
    set inst [odb::dbInst_create $block $master "spare_${group}_${kind}"]
    $inst setLocation $cursor [expr {$bottom + $line * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor [$master getWidth]
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        $term connect $low
      } elseif {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
        $term connect $low
      }
    }
    if {$kind ne "flop"} {
      lappend dont_touch_cells $inst
    }
  }
  lappend dont_touch_nets $low
  incr group
}

# dont_touch after the supplies
# global_connect skips a dont_touch cell (ODB-0383), so the cells get
# their supplies first. The spare flop keeps no dont_touch, which would
# stop the tree builder (ODB-0370), and repair leaves it alone because it
# drives nothing.
global_connect
foreach inst $dont_touch_cells {
  $inst setDoNotTouch 1
}
foreach net $dont_touch_nets {
  $net setDoNotTouch 1
}

set counts {}
foreach {kind name} $spare_mix {
  lappend counts "$kind $group"
}
utl::info FLW 922 "Spare cells: $group groups, $grid_groups on a $columns x $rows grid of [format %.1f [expr {$pitch / $dbu}]] um, [expr {$group * $per_group}] cells for $cells logic cells ([join $counts {, }])."
