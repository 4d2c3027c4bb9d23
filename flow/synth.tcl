# Flat synthesis with clock gates inferred on wide enabled registers
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# crossing registers
# The constraints find synchronizer first stages and captured data words by
# these register names, so no other module may give a register either name.
set reserved [tee -q -s result.string select -list */t:*dff* %co:+\[Q\] */w:first */w:receive_data %u %i]
foreach wire [split [string trim $reserved] "\n"] {
  if {![regexp {^((sync_2ff|reset_ctrl)(\$[^/]*)?/first|cdc_receive(\$[^/]*)?/receive_data)$} $wire]} {
    error "register name kept for crossings is used in $wire"
  }
}

# coarse and fine passes
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# register names
splitnets
# Yosys rename is called renames in its Tcl shell, beside Tcl's own rename.
renames -wire t:*DFF*
opt -purge

# clock gates
# SE is tied low here and moved to scan_en when the scan flops go in, so
# that the gated registers shift with the rest of the chain.
clockgate -pos {*}$::env(IOSM_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(IOSM_CLOCK_GATE_MIN_BITS)

# cell mapping
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
