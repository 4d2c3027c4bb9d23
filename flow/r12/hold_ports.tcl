# Release 1.2: hold at output ports in a routed round
# The routed rounds of release 1.1 (buffer_hold_ends, flow/eco1_procs.tcl)
# leave output ports alone; in release 1.2's attempt 2 the sub_sqe outputs
# then stayed at up to -21.9 ps at FF. Here an output port under the margin
# at either corner gets one BUFx2 in front of the cell that drives it (the
# port buffer), so that nothing else on the port's path changes, in rounds
# until none is left or three have run. A port whose setup slack is under
# IOSM_LAST_HOLD_SETUP_FLOOR (ps), or whose driver is not a one-input cell
# that drives only the port, is left and listed.
proc r12_buffer_output_holds {stage margin} {
  set floor $::env(IOSM_LAST_HOLD_SETUP_FLOOR)
  set hold_buffers 0
  for {set round 1} {$round <= 3} {incr round} {
    set ends {}
    foreach corner {slow fast} {
      foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path_end endpoint]
        if {![get_property $pin is_port]} {
          continue
        }
        set name [get_full_name $pin]
        set slack [get_property $path_end slack]
        if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
          dict set ends $name $slack
        }
      }
    }
    set buffered 0
    dict for {name slack} $ends {
      set port [get_ports $name]
      set setup [get_property [lindex [find_timing_paths -path_delay max -to $port] 0] slack]
      if {$setup < $floor} {
        puts [format "$stage: output %s left at %.2f ps of hold, setup slack %.2f ps" $name $slack $setup]
        continue
      }
      # the port's driver and its one input, from the database
      set net [[[ord::get_db_block] findBTerm $name] getNet]
      set drivers {}
      set loads 0
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          lappend drivers [$term getInst]
        } else {
          incr loads
        }
      }
      set inputs {}
      if {[llength $drivers] == 1} {
        set driver [lindex $drivers 0]
        foreach term [$driver getITerms] {
          if {[$term isInputSignal]} {
            lappend inputs [get_pins [escaped "[$driver getName]/[[$term getMTerm] getName]"]]
          }
        }
      }
      if {[llength $drivers] != 1 || [llength $inputs] != 1 || $loads != 0} {
        puts [format "$stage: output %s left at %.2f ps of hold, its driver is not a port buffer" $name $slack]
        continue
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $inputs] -load_pins $inputs \
        -buffer_name ${stage}_hold -net_name ${stage}_hold_net
      incr buffered
    }
    puts "$stage: output hold round $round, [dict size $ends] outputs under $margin ps, $buffered buffered"
    incr hold_buffers $buffered
    if {!$buffered} {
      break
    }
  }
  return $hold_buffers
}
