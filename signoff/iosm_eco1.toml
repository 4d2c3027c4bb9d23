include = ["signoff/iosm.limits.toml", "signoff/iosm_common.toml"]
design = "eco/design.json"

# 55,000 cells flat: every tool gets twice its usual time
patience = 2

# the patched RTL's synthesis, and the ECO's database
[files]
synth = "build/flow/results/asap7/iosm/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/iosm/eco1/6_final.odb"
gds = "build/flow/results/asap7/iosm/eco1/6_final.gds"

[frozen]
start = "build/flow/results/asap7/iosm/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "release 1.1 is a functional ECO on release 1.0's routed database"

# ECO targets
[[goal]]
figure = "hold_slack_ns"
min = 0.0047

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

[[allow]]
what = "unread_input"
names = [
  "ahb_hwdata[14]", "ahb_hwdata[15]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "with PATHS = 10 no writable register field lies at bits 14 and 15 or above bit 25, the highest being the TSENSE_THRESHOLD hysteresis at [25:16]"

[[crossing]]
scheme = "qualified"
from = ["registers.sensor_send.data"]
to = ["sensor_interface.settings_receive.receive_data"]
reason = "sensor enable, trim, threshold and hysteresis, held by csr while the request is open and taken after the synchronized toggle"
