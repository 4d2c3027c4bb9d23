# Release 1.2: clock gates of single SRAMs sized on the routed database
# Each SRAM with one clock pin hangs on a wrapper gate of its own, an ICGx2
# 2 to 3 um from the pin, which drives the pin's 25 fF alone. On attempt 3's
# final database two of those pins were the latest core_clk sinks at SS
# (463.5 and 462.5 ps, 120 ps of slew, against 460 ps for the latest flop),
# and set the skew of 62.1 ps; the trim on global routes had read them just
# under its line (runs/26_r12_respin.rst). Here, on the extraction, a gate
# whose one sink is a macro clock pin later than every register clock pin
# is sized up a step at a time until that pin is no later than the latest
# register, as long as the pin stays no earlier than the earliest sink of
# the tree. Only the gate's own nets change; they are routed again with the
# round's buffers.
proc r12_size_sram_gates {stage} {
  set sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  set registers {}
  set macro_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]]} {
      lappend macro_pins $pin
    } else {
      lappend registers $pin
    }
  }
  set late [tcl::mathfunc::max {*}[lmap pin $registers {get_property $pin arrival_max_rise}]]
  set early [tcl::mathfunc::min {*}[lmap pin [concat $registers $macro_pins] {get_property $pin arrival_max_rise}]]
  set resized {}
  foreach pin $macro_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival <= $late} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set master [get_property $driver ref_name]
    set at [lsearch $sizes $master]
    if {[llength $loads] != 1 || $at < 0} {
      puts [format "$stage: %s at %.1f ps, later than every register (%.1f ps), is not on a gate of its own" \
              [get_full_name $pin] $arrival $late]
      continue
    }
    set from $master
    foreach next [lrange $sizes [expr {$at + 1}] end] {
      replace_cell $driver [lindex [get_lib_cells */$next] 0]
      set now [get_property $pin arrival_max_rise]
      if {$now < $early} {
        replace_cell $driver [lindex [get_lib_cells */$master] 0]
        break
      }
      set master $next
      set arrival $now
      if {$arrival <= $late} {
        break
      }
    }
    if {$master ne $from} {
      lappend resized [get_full_name $driver]
    }
    puts [format "$stage: %s from %s to %s, %s at %.1f ps (latest register %.1f ps, earliest sink %.1f ps)" \
            [get_full_name $driver] $from $master [get_full_name $pin] $arrival $late $early]
  }
  return $resized
}
