# iosm functional mode, in ps and fF

# core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 50 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# reference clock
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 250 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Both are 0 in this mode. The flow sets IOSM_SCAN_FREE to leave them open,
# so that repair also sees the shift paths and the test pins of the clock gates.
if {![info exists ::env(IOSM_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

# scan hops between domains
# A lockup latch passes the chain from one domain to the next. OpenSTA keeps
# the scan input's checks with scan_en at 0, so the hop would be timed between
# asynchronous clocks here. It carries data only in shift, where it is timed
# in phase, so it is bounded by the shortest period and has no hold check.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  set_max_delay 1176 -ignore_clock_latency -through $lockup_outputs
  set_false_path -hold -through $lockup_outputs
}

# boundary cells
# Every input is driven by a BUFx4 in the neighbouring block, and every
# output sees about 4 fF of pin and wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the margin.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port budgets, counted from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set ref_outside [at_mean_arrival ref_clk]

# host queue engine
set host_inputs [get_ports {host_sqe_valid host_sqe_data[*] host_sqe_qid[*] host_cqe_ready}]
set host_outputs [get_ports {host_sqe_ready host_cqe_valid host_cqe_data[*]}]
set_input_delay {*}$core_outside -max 470 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 470 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# transport engines
set transport_inputs [get_ports {sub_credit[*] rdma_cqe_valid rdma_cqe_data[*] tcp_cqe_valid tcp_cqe_data[*]}]
set transport_outputs [get_ports {sub_valid sub_sqe[*] sub_path[*] rdma_cqe_ready tcp_cqe_ready}]
set_input_delay {*}$core_outside -max 590 $transport_inputs
set_input_delay {*}$core_outside -min 0 $transport_inputs
set_output_delay {*}$core_outside -max 590 $transport_outputs
set_output_delay {*}$core_outside -min 0 $transport_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# over-temperature alarm
set_output_delay {*}$ref_outside -max 5000 [get_ports temp_alarm]
set_output_delay {*}$ref_outside -min 0 [get_ports temp_alarm]

# scan ports
# They carry the chains only in shift. Half a period on each side keeps the
# chain heads and tails timed rather than loose. Every chain starts and ends
# on a core_clk flop.
set_input_delay {*}$core_outside -max 588 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 588 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# raw resets
# Each reset port is asynchronous and feeds only the two-stage synchronizer
# of its own domain, so it is bounded by one period of that clock instead of
# a port budget. Hold has no meaning for it.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
set_input_delay -clock ref_clk 0 [get_ports ref_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ref_rst_n]
set_false_path -hold -from [get_ports ref_rst_n]

# clock domain crossings
# Every crossing is a cdc_send and cdc_receive pair. Request and acknowledge
# each enter a sync_2ff, whose first stage is the register named first, and
# the sender holds the data word from the request until the acknowledge is
# back, while cdc_receive takes it into receive_data. These inputs are bounded
# by the shorter period of the two clocks, without clock latency, and have no
# hold check, because the clocks are asynchronous.
proc crossing_inputs {clock} {
  set pins {}
  foreach register [all_registers -clock $clock -cells] {
    if {[regexp {\.(first(\[[0-9]+\])?|receive_data\[[0-9]+\])\$} [get_full_name $register]]} {
      lappend pins [get_pins -of_objects $register -filter "direction == input && name == D"]
    }
  }
  if {![llength $pins]} {
    error "no crossing registers clocked by $clock"
  }
  return $pins
}

# fabric to core: configuration word, counter read index
set core_crossings [crossing_inputs core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to $core_crossings
set_false_path -hold -from [get_clocks fabric_clk] -to $core_crossings

# core to fabric: acknowledges, counter value, core ready
set fabric_crossings [crossing_inputs fabric_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_crossings
set_false_path -hold -from [get_clocks core_clk] -to $fabric_crossings

# reference to fabric: acknowledge, sensor code and alarm
set_max_delay 2000 -ignore_clock_latency -from [get_clocks ref_clk] -to $fabric_crossings
set_false_path -hold -from [get_clocks ref_clk] -to $fabric_crossings

# fabric to reference: sensor enable, trim and threshold
set ref_crossings [crossing_inputs ref_clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks fabric_clk] -to $ref_crossings
set_false_path -hold -from [get_clocks fabric_clk] -to $ref_crossings
