# Port register balance after the tree
# The port budgets count from the mean clock arrival, and sign-off holds
# every register on a port path within 5% of the period of it. The tree
# builder balances the unit and SRAM gates only coarsely, so a leaf net whose
# port registers come early gets one more clock buffer, ahead of timing
# repair, in rounds until none is early.
#
# A port register is any register that a functional port reaches through
# combinational cells: inputs forward to a D pin, outputs backward to a Q.
# The release run of 503298b showed why: the 288 issue.sub_command, sub_cid
# and sub_nlb registers feed the transport outputs through logic, lay about
# 43 ps early by late arrival, and were not buffered while this hook followed
# only buffers and inverters (runs/19_release_run.rst).

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set period [get_property [get_clocks core_clk] period]
set early_limit [expr {$period * $::env(IOSM_PORT_BALANCE_PERCENT) / 100.0}]

# port registers, through combinational cells from each functional port
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^scan_|_rst_n$} [$bterm getName]]} {
    continue
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {$output == [$term isOutputSignal]} {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          if {$output || [[$term getMTerm] getName] eq "D"} {
            dict set port_registers [$inst getName] $inst
          }
        } elseif {![regexp {^(ICG|DLL|DHL)} $master] && ![[$inst getMaster] isBlock]} {
          foreach other [$inst getITerms] {
            if {$output != [$other isOutputSignal] && [$other getNet] ne "NULL"
                && [[$other getMTerm] getSigType] eq "SIGNAL"} {
              lappend todo [$other getNet]
            }
          }
        }
      }
    }
  }
}

# arrivals of one clock's port registers
proc ::port_arrivals {registers clock} {
  set arrivals {}
  foreach inst $registers {
    set pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "is_clock==1"]
    if {[llength $pin] == 1 && [lsearch [lmap c [get_property $pin clocks] {get_name $c}] $clock] >= 0} {
      dict set arrivals $pin [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# early leaf nets, by clock, in rounds
proc ::port_spread {arrivals} {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
}
foreach clock {core_clk fabric_clk ref_clk} {
  set arrivals [::port_arrivals [dict values $port_registers] $clock]
  if {![dict size $arrivals]} {
    continue
  }
  lassign [::port_spread $arrivals] mean first_low first_high
  set buffered 0
  for {set round 1} {$round <= 6} {incr round} {
    set early {}
    dict for {pin arrival} $arrivals {
      if {$arrival < $mean - $early_limit} {
        dict set early [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
    if {![dict size $early]} {
      break
    }
    foreach name [dict keys $early] {
      set net [get_nets $name]
      set loads [get_pins -of_objects $net -filter "direction==input"]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $loads \
        -buffer_name port_balance -net_name port_balance_net
    }
    incr buffered [dict size $early]
    estimate_parasitics -placement
    set arrivals [::port_arrivals [dict values $port_registers] $clock]
    lassign [::port_spread $arrivals] mean low high
    puts [format "port_balance: %s round %d, %d early leaf nets buffered, spread %.1f to %.1f ps about the mean of %.1f" \
      $clock $round [dict size $early] $low $high $mean]
  }
  lassign [::port_spread $arrivals] mean low high
  puts [format "port_balance: %s, %d port registers, %d leaf net buffers, spread %.1f to %.1f ps about the mean before, %.1f to %.1f after" \
    $clock [dict size $arrivals] $buffered $first_low $first_high $low $high]
}
