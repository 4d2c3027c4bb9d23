include = "signoff/iosm.limits.toml"
design = "design.json"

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
reason = "scan flops are swapped in at floorplan and stitched after placement"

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
