include = ["signoff/iosm.limits.toml", "signoff/iosm_common.toml"]
design = "design.json"

# 55,000 cells flat: every tool gets twice its usual time
patience = 2

[files]
synth = "build/flow/results/asap7/iosm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/iosm/base/6_final.odb"
gds = "build/flow/results/asap7/iosm/base/6_final.gds"

[[allow]]
what = "unread_input"
names = [
  "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
  "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "with PATHS = 10 no writable register field lies above bit 13, the highest being the TSENSE_CTRL trim at [13:8]"

[[crossing]]
scheme = "qualified"
from = ["registers.sensor_send.data"]
to = ["sensor_interface.settings_receive.receive_data"]
reason = "sensor enable, trim and threshold, held by csr while the request is open and taken after the synchronized toggle"
