include = "signoff/iosm.limits.toml"
design = "design.json"

# 55,000 cells flat: every tool gets twice its usual time
patience = 2

[files]
synth = "build/flow/results/asap7/iosm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/iosm/base/6_final.odb"
gds = "build/flow/results/asap7/iosm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iosm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iosm_shift.sdc"]

# macro models written here
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "thermal_sensor"
lef = "macros/thermal_sensor.lef"
lib = { slow = "macros/thermal_sensor_ss.lib", typical = "macros/thermal_sensor_tt.lib", fast = "macros/thermal_sensor_ff.lib" }
model = ["macros/thermal_sensor.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at floorplan; the chains and the lockup latches scan_lockup_0 to 2 are stitched after global placement"

# port drivers and loads, as the SDC sets them
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name = ["host_*", "core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["sub_*", "rdma_*", "tcp_*"]
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["ahb_*", "fabric_rst_n"]
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = ["temp_alarm", "scan_*", "ref_rst_n"]
modes = ["shift"]
input_ns = [0.0, 5.000]
output_ns = [0.0, 5.000]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where scan chain 7 passes from one clock domain to the next"

# scan ports in the functional mode, half a core period on each side
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# One feed point a bump: VDD and VSS bumps alternate on a 40 um pitch over
# the M9 straps, and VDDA has its own bump above the sensor.
[power]
sources.VDD = [["M9",15.5,21.08],["M9",15.5,101.08],["M9",15.5,181.08],["M9",55.5,61.08],["M9",55.5,141.08],["M9",55.5,221.08],["M9",95.5,21.08],["M9",95.5,101.08],["M9",95.5,181.08],["M9",135.5,61.08],["M9",135.5,141.08],["M9",135.5,221.08]]
sources.VSS = [["M9",19.1,61.08],["M9",19.1,141.08],["M9",19.1,221.08],["M9",59.1,21.08],["M9",59.1,101.08],["M9",59.1,181.08],["M9",99.1,61.08],["M9",99.1,141.08],["M9",99.1,221.08],["M9",139.1,21.08],["M9",139.1,101.08],["M9",139.1,181.08]]
sources.VDDA = [["M9",48.9,3.688]]
