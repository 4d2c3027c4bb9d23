# design
export PLATFORM = asap7
export DESIGN_NAME = iosm
export DESIGN_NICKNAME = iosm
export VERILOG_FILES = rtl/iosm_pkg.sv $(filter-out rtl/iosm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = constraints/iosm_func.sdc
export IOSM_SDC = $(SDC_FILE)
export NUM_CORES = 8

# The flow leaves scan_en and scan_mode free so that repair sees the shift
# paths and the clock gates stay timed. Sign-off holds them per mode.
export IOSM_SCAN_FREE = 1

# libraries
# Flops and clock buffers take the first flavour.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast

# macros
IOSM_RAMS = fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach ram,$(IOSM_RAMS),$(PLATFORM_DIR)/lef/$(ram).lef) \
                         macros/thermal_sensor.lef
IOSM_RAM_LIBS = $(foreach ram,$(IOSM_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export ADDITIONAL_LIBS = $(IOSM_RAM_LIBS) macros/thermal_sensor_ss.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(IOSM_RAM_LIBS) macros/thermal_sensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(IOSM_RAM_LIBS) macros/thermal_sensor_ff.lib
export GDS_ALLOW_EMPTY = (fake.*|thermal_sensor)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/synth.tcl
# An empty adder map leaves the adders to ABC, which maps them faster than
# the platform's full and half adder cells. -noabc drops the quick ABC pass
# inside synth, so the speed script maps the design once.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176
export IOSM_CLOCK_GATE = ICGx1_ASAP7_75t_L
export IOSM_CLOCK_GATE_MIN_BITS = 8

# floorplan, sized in the Floorplan document (Core size)
export DIE_AREA = 0 0 150.012 238.68
export CORE_AREA = 1.08 1.08 148.932 237.6
export MACRO_PLACEMENT_TCL = flow/hooks/macro_place.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/hooks/post_pdn.tcl
export LAYER_PARASITICS_FILE = flow/hooks/rc.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export POST_CTS_TCL = flow/hooks/post_cts.tcl
# Port balance (flow/hooks/port_balance.tcl): a leaf net is buffered while
# its port registers' late arrival lies more than this share of the period
# below their mean. 1.1% (12.9 ps) came from a reading of sign-off's figures
# on the run of 503298b that the next run did not bear out; sign-off read
# 38.6 ps at SS against 58.8 ps with it (runs/20_port_registers.rst).
export IOSM_PORT_BALANCE_PERCENT = 1.1
# Hold inside a block reads a few ps worse in flat timing of the top. A
# margin of 20 ps logged 9,733 hold buffers at the tree against 2,964 for
# 10 ps, so the few misses that routing adds are left to flow/eco.tcl.
export HOLD_SLACK_MARGIN = 10
# The routed ECO's hold margin (flow/eco.tcl). 10 ps took 473 hold buffers
# against 107, left 8 slew misses and still ended at -1.66 ps at FF after
# routing (runs/21_release_run.rst), so it stays at 5 and the misses that
# routing leaves go to flow/eco_hold.tcl, with its own margin.
export IOSM_ECO_HOLD_MARGIN = 5
# The last hold stage (flow/eco_hold.tcl) routes every signal wire again,
# which moves hold at the endpoints it leaves alone, and a larger margin does
# not buy that back (runs/22_release_run.rst). On the same routed ECO
# database, 3 ps buffered 5 endpoints and ended at +1.36 ps at FF; 10 ps
# buffered 404 and ended at -0.87 ps, at an endpoint that had read +12.23 ps
# before, because the re-route drew one net on its path with 7.85 fF where
# the ECO's route had 13.20 fF. The margin stays at 3 ps.
export IOSM_LAST_HOLD_MARGIN = 3
export IOSM_LAST_HOLD_SETUP_FLOOR = 40
# The first routed pass ended 5% over the slew limit on long scan nets.
export SLEW_MARGIN = 10

# reports
export SKIP_REPORT_METRICS = 1
