# Release 1.1 ECO, routing of IOSM_ECO1_ROUTE_IN into IOSM_ECO1_ROUTE_OUT
# (stems in the results folder): only the nets that the stage before left
# without wires, and those of any pin that the router could not reach
# before, are routed. Every other net keeps its wires.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/check_guides.tcl
load_design $::env(IOSM_ECO1_ROUTE_IN).odb $::env(IOSM_ECO1_ROUTE_IN).sdc
set block [ord::get_db_block]

# A pin that stopped an earlier attempt with DRT-1231 sits on a net that
# kept its wires. Such a net is routed afresh too.
set extra {}
if {[file exists $::env(IOSM_ECO1_PINS)]} {
  set pins_file [open $::env(IOSM_ECO1_PINS)]
  foreach pin [split [string trim [read $pins_file]] \n] {
    if {$pin eq ""} {
      continue
    }
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco1_route: no instance $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    dict set extra [$net getName] $pin
  }
  close $pins_file
}
dict for {name pin} $extra {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco1_route: $name routed afresh, for the pin $pin"
}
iosm_check_guides $block eco1_route

set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr kept
  }
}
puts "eco1_route: $kept nets keep their wires"
# The router writes every net with a non-default rule out again, kept wires
# or not (273 of the 274 clock nets with the tree's rule on the ECO
# databases), with the same shapes but another record, which
# eco/restore_wires.py takes back after the last route. With the rules
# taken off for the route its first pass left a third fewer violations and
# the route took 13 instead of 33 minutes. The rules go back on after the
# route. The hold rounds' own rule (IOSM_HOLD_NDR, flow/eco1_hold.tcl) stays
# on.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco1_route: [dict size $rules] clock nets routed without their non-default rule"
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(IOSM_ECO1_ROUTE_OUT)_drc.rpt -verbose 1
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    error "net [$net getName] has no wires after detailed routing"
  }
}
global_connect
write_db $::env(RESULTS_DIR)/$::env(IOSM_ECO1_ROUTE_OUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(IOSM_ECO1_ROUTE_OUT).sdc
