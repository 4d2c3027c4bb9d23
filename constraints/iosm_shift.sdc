# iosm scan shift mode, in ps and fF

# clocks
# The tester drives all three clock ports from one 100 MHz source in phase,
# so they are timed together and a chain may pass between domains.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks fabric_clk]
set_clock_uncertainty -setup 250 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# scan_mode opens every clock gate and takes the reset synchronizers out,
# and scan_en selects the scan input of every flop.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# boundary cells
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

# port delays, counted from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set ref_outside [at_mean_arrival ref_clk]

# scan chains
# The tester launches scan_in and strobes scan_out half a period from the
# edge.
set_input_delay {*}$core_outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# functional ports and resets
# The tester holds them while shifting. They keep the functional figures, so
# that no path is left untimed.
set host_inputs [get_ports {host_sqe_valid host_sqe_data[*] host_sqe_qid[*] host_cqe_ready core_rst_n}]
set host_outputs [get_ports {host_sqe_ready host_cqe_valid host_cqe_data[*]}]
set_input_delay {*}$core_outside -max 470 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 470 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

set transport_inputs [get_ports {sub_credit[*] rdma_cqe_valid rdma_cqe_data[*] tcp_cqe_valid tcp_cqe_data[*]}]
set transport_outputs [get_ports {sub_valid sub_sqe[*] sub_path[*] rdma_cqe_ready tcp_cqe_ready}]
set_input_delay {*}$core_outside -max 590 $transport_inputs
set_input_delay {*}$core_outside -min 0 $transport_inputs
set_output_delay {*}$core_outside -max 590 $transport_outputs
set_output_delay {*}$core_outside -min 0 $transport_outputs

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

set_input_delay {*}$ref_outside -max 5000 [get_ports ref_rst_n]
set_input_delay {*}$ref_outside -min 0 [get_ports ref_rst_n]
set_output_delay {*}$ref_outside -max 5000 [get_ports temp_alarm]
set_output_delay {*}$ref_outside -min 0 [get_ports temp_alarm]

# raw resets
# scan_mode bypasses the reset synchronizers, so each reset port reaches
# every synchronously reset flop of its domain (4,102 from core_rst_n, 244
# from fabric_rst_n, 72 from ref_rst_n). The tester holds the resets
# inactive while shifting, so these paths carry no data. They are bounded by
# one shift period and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n ref_rst_n}]

# clock domain crossings
# In shift every flop takes SI, so the D inputs of the synchronizer first
# stages and of the captured data words carry nothing. They keep the
# functional bound of the faster of their clocks. Without the hold exception
# they would be held to the skew between two trees that differ by several
# hundred ps.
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
