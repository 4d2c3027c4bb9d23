# Abstract of iosm against its GDS, at a top of two instances

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(READBACK_LEF)
set master [[ord::get_db] findMaster iosm]
set nm [expr {1000.0 / [[ord::get_db] getDbuPerMicron]}]
set width [expr {round([$master getWidth] * $nm)}]
set height [expr {round([$master getHeight] * $nm)}]

# two ports of the DPU side by side
# Both instances are placed unmirrored, because each one has its own host
# queue engine to the west and transport engines to the east. The second
# one starts at least 40 um east of the first, on a multiple of the 40 um
# bump pitch, so that both see the bump sites their drop was analysed with.
set pitch 40000
set offset [expr {$pitch * int(ceil(($width + $pitch) / double($pitch)))}]
set def [open $::env(READBACK_WORK)/dpu_pair.def w]
puts $def "VERSION 5.8 ;\nDESIGN dpu_pair ;\nUNITS DISTANCE MICRONS 1000 ;"
puts $def "DIEAREA ( 0 0 ) ( [expr {$offset + $width}] $height ) ;\nCOMPONENTS 2 ;"
puts $def "- u_port0 iosm + FIXED ( 0 0 ) N ;\n- u_port1 iosm + FIXED ( $offset 0 ) N ;"
puts $def "END COMPONENTS\nEND DESIGN"
close $def
read_def $::env(READBACK_WORK)/dpu_pair.def
set block [ord::get_db_block]

# pins of the GDS, in nm from the block's origin
set gds {}
set source [open $::env(READBACK_GDS_PINS)]
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 6} {
    lassign $line name layer x1 y1 x2 y2
    dict lappend gds $name [list $layer $x1 $y1 $x2 $y2]
  } elseif {[lindex $line 0] == "SENSOR"} {
    set sensor [lrange $line 1 4]
  }
}
close $source

proc expected_edge {name} {
  switch -glob -- $name {
    host_* {return west}
    sub_* - rdma_* - tcp_* {return east}
    core_clk - core_rst_n {return south}
    default {return north}
  }
}

set mismatches 0
proc mismatch {text} {
  global mismatches
  incr mismatches
  puts "MISMATCH $text"
}

# signal pins of each instance
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [expr {round([$box xMin] * $nm)}]
  set y0 [expr {round([$box yMin] * $nm)}]
  set x1 [expr {round([$box xMax] * $nm)}]
  set y1 [expr {round([$box yMax] * $nm)}]
  set counts {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend shapes [list [[$geometry getTechLayer] getName] \
          [expr {$x0 + round([$geometry xMin] * $nm)}] [expr {$y0 + round([$geometry yMin] * $nm)}] \
          [expr {$x0 + round([$geometry xMax] * $nm)}] [expr {$y0 + round([$geometry yMax] * $nm)}]]
      }
    }
    if {![dict exists $gds $name]} {
      mismatch "[$inst getName]/$name is in the abstract but not in the GDS"
      continue
    }
    set expected {}
    foreach shape [dict get $gds $name] {
      lassign $shape layer gx1 gy1 gx2 gy2
      lappend expected [list $layer [expr {$x0 + $gx1}] [expr {$y0 + $gy1}] [expr {$x0 + $gx2}] [expr {$y0 + $gy2}]]
    }
    if {[lsort $shapes] != [lsort $expected]} {
      mismatch "[$inst getName]/$name abstract {$shapes} GDS {$expected}"
    }

    # edge and layer
    lassign [lindex $shapes 0] layer px1 py1 px2 py2
    set edge [expr {$px1 == $x0 ? "west" : $px2 == $x1 ? "east" : $py1 == $y0 ? "south" : $py2 == $y1 ? "north" : "inside"}]
    set layer_wanted [expr {$edge in {west east} ? "M4" : "M5"}]
    if {$edge != [expected_edge $name] || $layer != $layer_wanted} {
      mismatch "[$inst getName]/$name on the $edge edge on $layer, expected [expected_edge $name] on $layer_wanted"
    }
    dict incr counts "$edge $layer"
  }
  foreach name [dict keys $gds] {
    if {$name ni {VDD VSS VDDA} && [$inst findITerm $name] == "NULL"} {
      mismatch "[$inst getName]/$name is in the GDS but not in the abstract"
    }
  }
  puts "pins: [$inst getName] at ([expr {$x0 / 1000.0}], [expr {$y0 / 1000.0}]) [$inst getOrient], $counts"
}

# power pins on M8 and M9, with the GDS labels on them
foreach name {VDD VSS VDDA} {
  set mterm [$master findMTerm $name]
  if {$mterm == "NULL"} {
    mismatch "no power pin $name"
    continue
  }
  set layers {}
  set m9 {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [[$geometry getTechLayer] getName]
      dict incr layers $layer
      if {$layer == "M9"} {
        lappend m9 [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      }
    }
  }
  if {[lsort [dict keys $layers]] != {M8 M9}} {
    mismatch "$name has pins on [dict keys $layers], expected M8 and M9"
  }
  set labelled 0
  foreach shape [expr {[dict exists $gds $name] ? [dict get $gds $name] : {}}] {
    lassign $shape layer gx1 gy1 gx2 gy2
    foreach rect $m9 {
      lassign $rect rx1 ry1 rx2 ry2
      if {$layer == "M9" && $gx1 >= $rx1 * $nm && $gx2 <= $rx2 * $nm && $gy1 >= $ry1 * $nm && $gy2 <= $ry2 * $nm} {
        incr labelled
        break
      }
    }
  }
  if {!$labelled} {
    mismatch "no GDS pin of $name lies on its M9 pins in the abstract"
  }
  puts "pins: $name on [join [dict keys $layers] { and }] ([join [dict values $layers] { and }] shapes), $labelled GDS pins on them"
}

# obstructions: whole outline on M1 to M7, nothing above
set obstructed {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  if {[$obstruction xMin] == 0 && [$obstruction yMin] == 0 && [$obstruction xMax] == [$master getWidth] && [$obstruction yMax] == [$master getHeight]} {
    lappend obstructed $layer
  } else {
    mismatch "obstruction on $layer does not cover the outline"
  }
}
if {[lsort $obstructed] != {M1 M2 M3 M4 M5 M6 M7}} {
  mismatch "outline obstructed on [lsort $obstructed], expected M1 to M7"
}
puts "pins: outline obstructed on [lsort $obstructed]"

# sensor keep-out under the obstructions
lassign $sensor sx1 sy1 sx2 sy2
set halo 4000
set keepout [list [expr {max(0, $sx1 - $halo)}] [expr {max(0, $sy1 - $halo)}] \
  [expr {min($width, $sx2 + $halo)}] [expr {min($height, $sy2 + $halo)}]]
set covered [expr {[llength [lsearch -all -inline -regexp $obstructed {^M[1-5]$}]] == 5}]
if {!$covered} {
  mismatch "the sensor keep-out $keepout nm is not obstructed on M1 to M5"
}
puts "sensor: keep-out ([join [lmap value $keepout {expr {$value / 1000.0}}] {, }]) um, obstructed on M1 to M5: [expr {$covered ? "yes" : "no"}]"

puts "top: [llength [$block getInsts]] instances of iosm, $mismatches mismatches"
