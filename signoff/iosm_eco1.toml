include = ["signoff/iosm.limits.toml", "signoff/iosm_common.toml"]
design = "eco/design.json"

# 55,000 cells flat: every tool gets twice its usual time
patience = 2

# the patched RTL's synthesis, and the ECO's database
[files]
synth = "build/flow/results/asap7/iosm/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/iosm/eco1/6_final.odb"
gds = "build/flow/results/asap7/iosm/eco1/6_final.gds"

# Release 1.0's final database is the start. The exceptions are the gates
# whose outputs the patch leaves unread, which the sweep removes (placement),
# and the patch's 40 new registers, which join the fabric_clk and ref_clk
# trees (clock_tree).
[frozen]
start = "build/flow/results/asap7/iosm/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_76348_", "_76349_", "_76350_", "_80554_", "_80555_", "_80558_", "_80564_",
  "_80565_", "_80566_", "_80610_", "_80611_", "_80612_", "_80613_", "_80615_",
  "registers.sensor_hysteresis[0]$_SDFFE_PP0P_", "registers.sensor_hysteresis[1]$_SDFFE_PP0P_", "registers.sensor_hysteresis[2]$_SDFFE_PP0P_",
  "registers.sensor_hysteresis[3]$_SDFFE_PP0P_", "registers.sensor_hysteresis[4]$_SDFFE_PP0P_", "registers.sensor_hysteresis[5]$_SDFFE_PP0P_",
  "registers.sensor_hysteresis[6]$_SDFFE_PP0P_", "registers.sensor_hysteresis[7]$_SDFFE_PP0P_", "registers.sensor_hysteresis[8]$_SDFFE_PP0P_",
  "registers.sensor_hysteresis[9]$_SDFFE_PP0P_", "registers.sensor_send.data[17]$_DFFE_PP_", "registers.sensor_send.data[18]$_DFFE_PP_",
  "registers.sensor_send.data[19]$_DFFE_PP_", "registers.sensor_send.data[20]$_DFFE_PP_", "registers.sensor_send.data[21]$_DFFE_PP_",
  "registers.sensor_send.data[22]$_DFFE_PP_", "registers.sensor_send.data[23]$_DFFE_PP_", "registers.sensor_send.data[24]$_DFFE_PP_",
  "registers.sensor_send.data[25]$_DFFE_PP_", "registers.sensor_send.data[26]$_DFFE_PP_", "sensor_interface.hysteresis[0]$_SDFFE_PP0P_",
  "sensor_interface.hysteresis[1]$_SDFFE_PP0P_", "sensor_interface.hysteresis[2]$_SDFFE_PP0P_", "sensor_interface.hysteresis[3]$_SDFFE_PP0P_",
  "sensor_interface.hysteresis[4]$_SDFFE_PP0P_", "sensor_interface.hysteresis[5]$_SDFFE_PP0P_", "sensor_interface.hysteresis[6]$_SDFFE_PP0P_",
  "sensor_interface.hysteresis[7]$_SDFFE_PP0P_", "sensor_interface.hysteresis[8]$_SDFFE_PP0P_", "sensor_interface.hysteresis[9]$_SDFFE_PP0P_",
  "sensor_interface.settings_receive.receive_data[17]$_SDFFE_PP0P_", "sensor_interface.settings_receive.receive_data[18]$_SDFFE_PP0P_", "sensor_interface.settings_receive.receive_data[19]$_SDFFE_PP0P_",
  "sensor_interface.settings_receive.receive_data[20]$_SDFFE_PP0P_", "sensor_interface.settings_receive.receive_data[21]$_SDFFE_PP0P_", "sensor_interface.settings_receive.receive_data[22]$_SDFFE_PP0P_",
  "sensor_interface.settings_receive.receive_data[23]$_SDFFE_PP0P_", "sensor_interface.settings_receive.receive_data[24]$_SDFFE_PP0P_", "sensor_interface.settings_receive.receive_data[25]$_SDFFE_PP0P_",
  "sensor_interface.settings_receive.receive_data[26]$_SDFFE_PP0P_",
]
reason = "release 1.1 is a functional ECO on release 1.0's routed database: the swept gates drove only the replaced alarm and read-data logic, and the new registers are the hysteresis fields and the widened settings transfer"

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
