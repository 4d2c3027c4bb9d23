# Constraint, placement and supply checks on the globally placed design
# Run through the flow's `make run` with IOSM_MODE set to func or shift.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set mode $::env(IOSM_MODE)
set failures {}

# constraints of the mode, as sign-off reads them
# A query that matches nothing prints a warning, so any warning fails.
unset -nocomplain ::env(IOSM_SCAN_FREE)
utl::teeStringBegin
read_sdc constraints/iosm_$mode.sdc
if {[regexp -nocase {warning} [utl::teeStringEnd]]} {
  lappend failures "constraints of $mode: a query matches nothing"
}

# unclocked and unconstrained endpoints, loops, missing port delays
# In shift, scan_mode holds every clock gate's SE at 1, and OpenSTA then
# passes no clock edge through the gate, so the registers behind the gates
# look unconstrained there. Sign-off times them. That one finding is left to
# the func mode, which sees the same registers clocked.
utl::teeStringBegin
check_setup -verbose
set report [utl::teeStringEnd]
if {$mode eq "shift"} {
  regsub -all {Warning: There are [0-9]+ unconstrained endpoints\.\n(  [^\n]*\n)*} $report {} report
}
if {[regexp -nocase {warning} $report]} {
  lappend failures "constraints of $mode: check_setup findings"
}

# legal placement and connected supplies
# The cells are legalized here and the result kept for the floorplan check.
if {$mode eq "func"} {
  detailed_placement
  if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
  }
  foreach net {VDD VSS VDDA} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/ci_grid_$net.rpt} message]} {
      lappend failures "supply $net: $message"
    }
  }
  write_db $::env(RESULTS_DIR)/ci_placed.odb
}

foreach failure $failures {
  puts "CI FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CI checks of $mode passed"
