# Port timing of iosm at one corner and mode, from its model or flat
#
# READBACK_SOURCE is "model" (the corner's Liberty in a one-instance top,
# with its boundary SDC) or "flat" (netlist, SPEF and the block's SDC).
# Each group prints one line: RESULT group setup_slack hold_slack and the
# start and end of the worst hold path.

set views $::env(READBACK_VIEWS)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set name iosm_${mode}_[string tolower $corner]

suppress_msg 1212
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}

# The model is read with propagated clocks, as at a top after its tree.
# With ideal clocks OpenSTA takes the model's clock tree path out of every
# arc, which shifts outputs earlier by the block's insertion delay.
set ::clock_tree_built 1
if {$::env(READBACK_SOURCE) == "model"} {
  read_liberty $views/$name.lib
  read_verilog $::env(READBACK_TOP)
  link_design iosm_top
  read_sdc $views/$name.sdc
} else {
  read_verilog $views/iosm.v
  link_design iosm
  read_spef $views/iosm.spef
  read_sdc $views/iosm_${mode}_block.sdc
}

# constraints as read, and the outputs that a tie cell drives
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
if {$::env(READBACK_SOURCE) == "flat"} {
  foreach port [all_outputs] {
    foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        puts "CONSTANT [get_full_name $port]"
      }
    }
  }
}
report_checks -path_delay min_max -format end -group_path_count 3

proc worst {option ports delay} {
  set ends [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set best {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$best == "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$best == ""} {
    return {none none none}
  }
  return $best
}

proc group {label option ports} {
  set setup [worst $option $ports max]
  set hold [worst $option $ports min]
  puts "RESULT $label [lindex $setup 0] [lindex $hold 0] [lindex $hold 1] [lindex $hold 2]"
}

set groups {
  host_in {-from {host_sqe_valid host_sqe_data[*] host_sqe_qid[*] host_cqe_ready}}
  host_out {-to {host_sqe_ready host_cqe_valid host_cqe_data[*]}}
  transport_in {-from {sub_credit[*] rdma_cqe_valid rdma_cqe_data[*] tcp_cqe_valid tcp_cqe_data[*]}}
  transport_out {-to {sub_valid sub_sqe[*] sub_path[*] rdma_cqe_ready tcp_cqe_ready}}
  ahb_in {-from {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}}
  ahb_out {-to {ahb_hrdata[*] ahb_hreadyout ahb_hresp}}
  alarm {-to {temp_alarm}}
  scan_in {-from {scan_in[*]}}
  scan_out {-to {scan_out[*]}}
}
foreach {label selection} $groups {
  lassign $selection option patterns
  group $label $option [get_ports $patterns]
}

# worst hold over every port
group ports_in -from [all_inputs -no_clocks]
group ports_out -to [all_outputs]
