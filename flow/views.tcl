# Hand-off views of the routed block, one corner per session
#
# IOSM_VIEW is "layout" (abstract LEF, netlist, SPEF, SDC) or a corner name
# (slow, typical, fast) for that corner's timing model. A session holds one
# corner only, since with several loaded the fast model takes the slow
# clock-to-output and hides hold misses at the DPU top.

set view $::env(IOSM_VIEW)
set out $::env(IOSM_VIEWS)
set odb $::env(IOSM_FINAL_ODB)

# libraries
foreach lib $::env(IOSM_VIEW_LIBS) {
  read_liberty $lib
}

read_db $odb

if {$view == "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/iosm.lef
  write_verilog $out/iosm.v

  # one RC set in the kit, so one SPEF serves every corner
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/iosm.spef
  exit
}

# Constraints without set_driving_cell: a timing model would otherwise count
# the driving cell into every arc (about 25 ps), which hides hold at the top.
set source [open $::env(IOSM_SDC)]
set text [read $source]
close $source
set sdc [open $out/iosm_model_$view.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sdc $line
  }
}
close $sdc

set ::clock_tree_built 1
read_sdc $out/iosm_model_$view.sdc
read_spef $out/iosm.spef

write_timing_model -library_name iosm_$view -cell_name iosm $out/iosm_$view.lib
