# Port register balance after the tree
# The port budgets count from the mean clock arrival, and sign-off holds
# every port register within 5% of the period of it. The tree builder
# balances the unit and SRAM gates only coarsely, so a leaf net whose port
# registers come early gets one more clock buffer, ahead of timing repair.

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set period [get_property [get_clocks core_clk] period]
set early_limit [expr {$period * $::env(IOSM_PORT_BALANCE_PERCENT) / 100.0}]

# port registers, through buffers and inverters from each functional port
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
        if {[regexp {^(DFF|SDF)} $master] && ($output || [[$term getMTerm] getName] eq "D")} {
          dict set port_registers [$inst getName] $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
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

# early leaf nets, by clock
foreach clock {core_clk fabric_clk ref_clk} {
  set arrivals [::port_arrivals [dict values $port_registers] $clock]
  if {![dict size $arrivals]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set early {}
  dict for {pin arrival} $arrivals {
    if {$arrival < $mean - $early_limit} {
      dict set early [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  foreach name [dict keys $early] {
    set net [get_nets $name]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $loads \
      -buffer_name port_balance -net_name port_balance_net
  }
  estimate_parasitics -placement
  set after [dict values [::port_arrivals [dict values $port_registers] $clock]]
  set new_mean [expr {[tcl::mathop::+ {*}$after] / [llength $after]}]
  puts [format "port_balance: %s, %d port registers, %d early leaf nets buffered, spread %.1f to %.1f ps about the mean before, %.1f to %.1f after" \
    $clock [dict size $arrivals] [dict size $early] \
    [expr {[tcl::mathfunc::min {*}[dict values $arrivals]] - $mean}] [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $mean}] \
    [expr {[tcl::mathfunc::min {*}$after] - $new_mean}] [expr {[tcl::mathfunc::max {*}$after] - $new_mean}]]
}
