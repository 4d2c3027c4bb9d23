# Hand-off views of the routed block, one corner and mode per session
#
# IOSM_VIEW is "layout" for the abstract, or SS, TT or FF for the timing
# model of mode IOSM_MODE and its boundary constraints. With several corners
# loaded, every model gets the slow clock-to-output, which hides hold misses
# at the DPU top.

set view $::env(IOSM_VIEW)
set out $::env(IOSM_VIEWS)
set odb $::env(IOSM_FINAL_ODB)

foreach lib $::env(IOSM_VIEW_LIBS) {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]

if {$view == "layout"} {
  # sensor LEF against the sensor the block was built with
  # The top merges and checks the sensor by the LEF that comes with the
  # views, so it must have the pins that the block's routing reaches.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set built {}
  foreach mterm [[[ord::get_db] findMaster thermal_sensor] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend built [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shipped {}
  set pin ""
  set source [open $::env(IOSM_SENSOR_LEF)]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name == $pin} {
      set pin ""
    } elseif {$pin != "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      continue
    } elseif {$pin != "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lappend shipped [list $pin $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
    }
  }
  close $source
  set differing {}
  foreach shape [concat $built $shipped] {
    if {($shape in $built) != ($shape in $shipped)} {
      lappend differing [lindex $shape 0]
    }
  }
  if {[llength $differing]} {
    error "$::env(IOSM_SENSOR_LEF) is not the sensor LEF that [file tail $odb] was built with: pins [join [lsort -unique $differing] {, }] differ"
  }
  puts "sensor LEF: [llength $shipped] pin shapes, as in the database"

  # power pins on M8 as well as M9
  # The abstract writer takes only the block pins that pdngen made on M9.
  # The M8 straps are added as pins in this session, so that the top sees
  # both layers of the mesh as pins and not as obstructions.
  set m8 [[ord::get_db_tech] findLayer M8]
  foreach name {VDD VSS VDDA} {
    set bterm [$block findBTerm $name]
    set count 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] != $m8} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr count
      }
    }
    if {!$count} {
      error "$name has no M8 straps"
    }
    puts "$name: $count M8 pin shapes added"
  }

  write_abstract_lef -bloat_occupied_layers $out/iosm_bloated.lef

  # obstructions on the routing layers only
  # The whole outline is blocked on M1 to M7, which also covers the sensor's
  # keep-out. M8 and M9 hold the power pins, and the implant layers are no
  # concern of the top.
  set source [open $out/iosm_bloated.lef]
  set lines [split [read $source] "\n"]
  close $source
  set lef [open $out/iosm.lef w]
  set in_obs 0
  set keep 1
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set keep 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
    }
    if {$keep} {
      puts $lef $line
    }
  }
  close $lef
  file delete $out/iosm_bloated.lef
  exit
}

set mode $::env(IOSM_MODE)
set corner [string tolower $view]
set name iosm_${mode}_$corner

# constraints for the model
# The driving cell is left out: write_timing_model would count it into
# every arc (about 25 ps), and the top counts its own driver again.
# In shift, scan_mode and scan_en are left free for the model. An ICG whose
# SE is held at 1 passes no clock edge in OpenSTA, which would drop every
# register behind a clock gate from the model, the scan chains included.
# Free, they give the model the worse of the scan and functional arcs.
set source [open $::env(IOSM_SDC)]
set sdc_lines [split [read $source] "\n"]
close $source
set sdc [open $out/iosm_${mode}_block.sdc w]
foreach line $sdc_lines {
  if {[regexp {^\s*set_driving_cell} $line]} {
    continue
  }
  if {$mode == "shift"} {
    if {[regexp {^\s*set_case_analysis 1 \[get_ports \{scan_mode scan_en\}\]} $line]} {
      continue
    }
  }
  puts $sdc $line
}
close $sdc

# The SDC picks its reference registers from the arrivals it sees, so the
# parasitics come first.
read_spef $::env(IOSM_SPEF)
set ::clock_tree_built 1
read_sdc $out/iosm_${mode}_block.sdc

write_timing_model -library_name $name -cell_name iosm $out/$name.raw.lib

# ports whose arcs reach an SRAM
set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]] {
  dict set sram_pins [get_full_name $pin] 1
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set estimated {}
set traced 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {[get_full_name $port] in $clock_ports} {
    continue
  } elseif {$direction == "input"} {
    set cone [get_fanout -from $port -endpoints_only -flat]
  } elseif {$direction == "output"} {
    set cone [get_fanin -to $port -startpoints_only -flat]
  } else {
    continue
  }
  if {[llength $cone]} {
    incr traced
  }
  foreach pin $cone {
    if {[dict exists $sram_pins [get_full_name $pin]]} {
      lappend estimated [get_full_name $port]
      break
    }
  }
}
if {!$traced} {
  error "no port reaches a register, so the SRAM search found nothing"
}

set buses {}
foreach port [lsort -dictionary $estimated] {
  dict incr buses [regsub {\[\d+\]$} $port {[*]}]
}
set names {}
dict for {bus count} $buses {
  lappend names [expr {$count > 1 ? "$bus ($count bits)" : $bus}]
}

# header and comment with the estimate
if {[llength $estimated]} {
  set note "Estimate: the arcs of [join $names {, }] reach an SRAM, whose views are typical only and derated by 10% at every corner."
} else {
  set note "Estimate: no port arc reaches an SRAM, but the SRAM views inside are typical only and derated by 10% at every corner."
}
set header "Timing model of iosm in mode $mode at $view, generated by flow/views.tcl from [file normalize $odb] and its SPEF, with [file tail $::env(IOSM_SDC)] without set_driving_cell. write_timing_model sets the SDC's 5% derates aside, so the arcs hold no OCV, and each output has one clock-to-output table, from its late arrival. $note"
set source [open $out/$name.raw.lib]
set liberty [read $source]
close $source
regsub {comment\s*:\s*"";} $liberty "comment : \"$note\";" liberty
set lib [open $out/$name.lib w]
puts $lib "/*\n  [join [regexp -all -inline {\S.{0,72}(?=\s|$)} $header] "\n  "]\n*/"
puts -nonewline $lib $liberty
close $lib
file delete $out/$name.raw.lib
puts "$name: [llength $estimated] ports reach an SRAM"

# register arrivals for the boundary constraints
# Port budgets count from the mean clock arrival at the block's registers.
# The SDC's reference register for each clock gives the top a virtual clock
# NAME_registers whose source latency is that register's early and late
# arrival at this corner.
set registers {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  dict set registers $clock [list \
    [format %.1f [get_property $pin arrival_min_rise]] \
    [format %.1f [get_property $pin arrival_max_rise]] \
    [format %g [get_property [get_clocks $clock] period]]]
}

# boundary constraints for the top
# Commands that constrain ports are kept with their comments, and what lies
# inside the block (driving cell, derates, crossings, lockup latches) is
# left out. Derates are the top's own.
set boundary [open $out/$name.sdc w]
puts $boundary "# iosm boundary in mode $mode at $view, for $name.lib, in ps and fF"
puts $boundary "# Generated by flow/views.tcl from [file tail $::env(IOSM_SDC)]."
set clocks {}
set uncertainty {}
set group 1
set comment {}
set command ""
foreach line $sdc_lines {
  if {$command == "" && [regexp {^\s*#} $line]} {
    lappend comment $line
    continue
  }
  if {$command == "" && [string trim $line] == ""} {
    set comment {}
    set group 1
    continue
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }

  set word [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  set keep 0
  if {$word == "create_clock"} {
    set keep 1
    regexp {\-name\s+(\w+)} $command -> clock
    lappend clocks $clock
  } elseif {$word in {set_load set_input_delay set_output_delay set_case_analysis}} {
    set keep 1
  } elseif {$word == "set_clock_uncertainty"} {
    set keep 1
    regexp {(-setup|-hold)\s+(\S+)\s+\[(\S+)\s*(\w*)\]} $command -> side value target clock
    foreach clock [expr {$target == "all_clocks" ? $clocks : [list $clock]}] {
      dict set uncertainty $clock $side $value
    }
  } elseif {$word == "if" && [regexp {clock_tree_built} $command]} {
    set keep 1
  } elseif {$word == "if" && [regexp {IOSM_SCAN_FREE\)\]\}\s*\{\s*\n(.*)\n\s*\}} $command -> body]} {
    set keep 1
    set comment {"# test controls"}
    set command "[string trim $body]\n"
  } elseif {$word in {set_max_delay set_false_path} && [regexp {get_ports} $command]} {
    set keep 1
  } elseif {$word == "set" && [regexp {^\s*set\s+\w+\s+\[get_ports} $command]} {
    set keep 1
  } elseif {$word == "set" && [regexp {^\s*set\s+(\w+)_outside\s+\[at_mean_arrival\s+(\w+)\]} $command -> prefix clock]} {
    if {![dict exists $registers $clock]} {
      error "no reference register found for $clock"
    }
    lassign [dict get $registers $clock] early late period
    set virtual ${clock}_registers
    set command "create_clock -name $virtual -period $period\n"
    append command "set_clock_latency -source -early $early \[get_clocks $virtual\]\n"
    append command "set_clock_latency -source -late $late \[get_clocks $virtual\]\n"
    dict for {side value} [dict get $uncertainty $clock] {
      append command "set_clock_uncertainty $side $value \[get_clocks $virtual\]\n"
    }
    append command "set ${prefix}_outside {-clock $virtual}\n"
    set comment [list "# $clock at the block's registers"]
    set group 1
    set keep 1
  }

  if {$keep} {
    if {$group} {
      puts $boundary ""
    }
    set group 0
    foreach text_line $comment {
      puts $boundary $text_line
    }
    puts -nonewline $boundary $command
  }
  set comment {}
  set command ""
}
close $boundary
