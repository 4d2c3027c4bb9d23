# Release 1.2, a slew round on the routed and filled database, ahead of the
# hold rounds (IOSM_R12_SLEW_IN into IOSM_R12_SLEW_OUT, stems in the results
# folder). A net whose slew at any load pin, at either corner, comes within
# IOSM_R12_SLEW_MARGIN percent of that pin's limit in the stage's own
# extraction has its loads split: the half farther from the driver moves
# behind one new buffer of the driver's cell, placed at their middle. Only
# the nets of the new buffers and of the split nets lose their wires.
# In the run of 648262c a BUFx10 that placement's repair put in front of 69
# loads reached its farthest loads through 3.2 kOhm of routed wire, and
# signoff read 321.7 ps at FF there against the limit of 320 ps. The round's
# route moves other wires too, so the hold rounds follow it
# (runs/28_r12_tree.rst).
source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco1_procs.tcl
set slew_in $::env(IOSM_R12_SLEW_IN)
set slew_out $::env(IOSM_R12_SLEW_OUT)
set margin $::env(IOSM_R12_SLEW_MARGIN)
set label r12_slew
load_design $slew_in.odb $slew_in.sdc
set block [ord::get_db_block]

# the stage's own extraction, read as in the hold rounds
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$slew_in.spef
}
unset_path_exceptions -setup -hold -from [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(IOSM_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$slew_in.spef
}
est::set_parasitics_src detailed_routing
report_eco1 "routed database"

# Load pins within the margin, from the timer's own slew check with the
# limit tightened by the margin in this session only (ASAP7's cells limit
# every pin to IOSM_R12_SLEW_LIMIT ps; the SRAMs' tighter limits stay). The
# stage's SDC is copied, not written from this session.
set_max_transition [expr {$::env(IOSM_R12_SLEW_LIMIT) * (1.0 - $margin / 100.0)}] [current_design]
set near [dict create]
foreach corner {slow fast} {
  set file $::env(RESULTS_DIR)/${label}_${corner}_slew.rpt
  report_check_types -scenes $corner -max_slew -violators > $file
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
      set pin [get_pins $name]
      if {[get_property $pin direction] eq "input"} {
        dict set near [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  close $in
}
puts "$label: [dict size $near] nets with load pins within $margin% of the slew limit: [dict keys $near]"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
# insert_buffer legalizes each buffer through the detailed placer, which
# stops on a division by zero unless it has run once in the session.
legalize $block $before

proc ::slew_point {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set split 0
foreach name [dict keys $near] {
  set net [$block findNet [string map {\\ {}} $name]]
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {$driver eq "" || [llength $loads] < 2 || [[[$driver getInst] getMaster] getType] ne "CORE"} {
    puts "$label: net $name left as it is: no standard cell drives it, or it has one load"
    continue
  }
  lassign [::slew_point $driver] dx dy
  set ranked {}
  foreach term $loads {
    lassign [::slew_point $term] x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $term $x $y]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set pins {}
  set sx 0
  set sy 0
  foreach entry $far {
    lassign $entry distance term x y
    lappend pins [get_pins [escaped "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
    incr sx $x
    incr sy $y
  }
  set master [[$driver getInst] getMaster]
  incr split
  insert_buffer -buffer_cell [lindex [get_lib_cells */[$master getName]] 0] -net [get_nets $name] \
    -load_pins $pins -buffer_name ${label}_$split -net_name ${label}_net_$split
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      if {[string match ${label}_$split* [$inst getName]]} {
        $inst setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
        puts "$label: net $name, [llength $loads] loads, the [llength $far] farthest behind [$inst getName] ([$master getName])"
      }
    }
  }
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_cells [$inst getName]
  }
}
if {[llength $new_cells]} {
  place_on_sites $block $new_cells $label
}
legalize $block $before
set routed [finish_edits $block $before {} $label a]
report_eco1 "after the round's buffers, their nets estimated, with the limit tightened by $margin%"

write_db $::env(RESULTS_DIR)/$slew_out.odb
file copy -force $::env(RESULTS_DIR)/$slew_in.sdc $::env(RESULTS_DIR)/$slew_out.sdc
set out [open $::env(RESULTS_DIR)/${label}_nets.txt w]
puts $out $routed
close $out
