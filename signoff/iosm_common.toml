# Settings shared by the sign-off of release 1.0 (signoff/iosm.toml) and of
# its ECOs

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

# Constant outputs and unread inputs. Bits are listed one by one, because a
# bus name would also cover the bits that must stay live.

# parent CQE zero fields
[[allow]]
what = "constant_output"
names = [
  "host_cqe_data[0]", "host_cqe_data[1]", "host_cqe_data[2]", "host_cqe_data[3]", "host_cqe_data[4]", "host_cqe_data[5]", "host_cqe_data[6]", "host_cqe_data[7]",
  "host_cqe_data[8]", "host_cqe_data[9]", "host_cqe_data[10]", "host_cqe_data[11]", "host_cqe_data[12]", "host_cqe_data[13]", "host_cqe_data[14]", "host_cqe_data[15]",
  "host_cqe_data[16]", "host_cqe_data[17]", "host_cqe_data[18]", "host_cqe_data[19]", "host_cqe_data[20]", "host_cqe_data[21]", "host_cqe_data[22]", "host_cqe_data[23]",
  "host_cqe_data[24]", "host_cqe_data[25]", "host_cqe_data[26]", "host_cqe_data[27]", "host_cqe_data[28]", "host_cqe_data[29]", "host_cqe_data[30]", "host_cqe_data[31]",
  "host_cqe_data[32]", "host_cqe_data[33]", "host_cqe_data[34]", "host_cqe_data[35]", "host_cqe_data[36]", "host_cqe_data[37]", "host_cqe_data[38]", "host_cqe_data[39]",
  "host_cqe_data[40]", "host_cqe_data[41]", "host_cqe_data[42]", "host_cqe_data[43]", "host_cqe_data[44]", "host_cqe_data[45]", "host_cqe_data[46]", "host_cqe_data[47]",
  "host_cqe_data[48]", "host_cqe_data[49]", "host_cqe_data[50]", "host_cqe_data[51]", "host_cqe_data[52]", "host_cqe_data[53]", "host_cqe_data[54]", "host_cqe_data[55]",
  "host_cqe_data[56]", "host_cqe_data[57]", "host_cqe_data[58]", "host_cqe_data[59]", "host_cqe_data[60]", "host_cqe_data[61]", "host_cqe_data[62]", "host_cqe_data[63]",
  "host_cqe_data[64]", "host_cqe_data[65]", "host_cqe_data[66]", "host_cqe_data[67]", "host_cqe_data[68]", "host_cqe_data[69]", "host_cqe_data[70]", "host_cqe_data[71]",
  "host_cqe_data[72]", "host_cqe_data[73]", "host_cqe_data[74]", "host_cqe_data[75]", "host_cqe_data[76]", "host_cqe_data[77]", "host_cqe_data[78]", "host_cqe_data[79]",
  "host_cqe_data[84]", "host_cqe_data[85]", "host_cqe_data[86]", "host_cqe_data[87]", "host_cqe_data[88]", "host_cqe_data[89]", "host_cqe_data[90]", "host_cqe_data[91]",
  "host_cqe_data[92]", "host_cqe_data[93]", "host_cqe_data[94]", "host_cqe_data[95]", "host_cqe_data[112]",
]
reason = "a parent CQE is {status, 1'b0, parent CID, 12'b0, qid, 16'b0, 64'b0}, so DW0, DW1, the SQ head DW2[15:0], DW2[31:20] and DW3[16] are always 0"

# sub-SQE zero dwords
[[allow]]
what = "constant_output"
names = [
  "sub_sqe[64]", "sub_sqe[65]", "sub_sqe[66]", "sub_sqe[67]", "sub_sqe[68]", "sub_sqe[69]", "sub_sqe[70]", "sub_sqe[71]",
  "sub_sqe[72]", "sub_sqe[73]", "sub_sqe[74]", "sub_sqe[75]", "sub_sqe[76]", "sub_sqe[77]", "sub_sqe[78]", "sub_sqe[79]",
  "sub_sqe[80]", "sub_sqe[81]", "sub_sqe[82]", "sub_sqe[83]", "sub_sqe[84]", "sub_sqe[85]", "sub_sqe[86]", "sub_sqe[87]",
  "sub_sqe[88]", "sub_sqe[89]", "sub_sqe[90]", "sub_sqe[91]", "sub_sqe[92]", "sub_sqe[93]", "sub_sqe[94]", "sub_sqe[95]",
  "sub_sqe[96]", "sub_sqe[97]", "sub_sqe[98]", "sub_sqe[99]", "sub_sqe[100]", "sub_sqe[101]", "sub_sqe[102]", "sub_sqe[103]",
  "sub_sqe[104]", "sub_sqe[105]", "sub_sqe[106]", "sub_sqe[107]", "sub_sqe[108]", "sub_sqe[109]", "sub_sqe[110]", "sub_sqe[111]",
  "sub_sqe[112]", "sub_sqe[113]", "sub_sqe[114]", "sub_sqe[115]", "sub_sqe[116]", "sub_sqe[117]", "sub_sqe[118]", "sub_sqe[119]",
  "sub_sqe[120]", "sub_sqe[121]", "sub_sqe[122]", "sub_sqe[123]", "sub_sqe[124]", "sub_sqe[125]", "sub_sqe[126]", "sub_sqe[127]",
  "sub_sqe[128]", "sub_sqe[129]", "sub_sqe[130]", "sub_sqe[131]", "sub_sqe[132]", "sub_sqe[133]", "sub_sqe[134]", "sub_sqe[135]",
  "sub_sqe[136]", "sub_sqe[137]", "sub_sqe[138]", "sub_sqe[139]", "sub_sqe[140]", "sub_sqe[141]", "sub_sqe[142]", "sub_sqe[143]",
  "sub_sqe[144]", "sub_sqe[145]", "sub_sqe[146]", "sub_sqe[147]", "sub_sqe[148]", "sub_sqe[149]", "sub_sqe[150]", "sub_sqe[151]",
  "sub_sqe[152]", "sub_sqe[153]", "sub_sqe[154]", "sub_sqe[155]", "sub_sqe[156]", "sub_sqe[157]", "sub_sqe[158]", "sub_sqe[159]",
  "sub_sqe[160]", "sub_sqe[161]", "sub_sqe[162]", "sub_sqe[163]", "sub_sqe[164]", "sub_sqe[165]", "sub_sqe[166]", "sub_sqe[167]",
  "sub_sqe[168]", "sub_sqe[169]", "sub_sqe[170]", "sub_sqe[171]", "sub_sqe[172]", "sub_sqe[173]", "sub_sqe[174]", "sub_sqe[175]",
  "sub_sqe[176]", "sub_sqe[177]", "sub_sqe[178]", "sub_sqe[179]", "sub_sqe[180]", "sub_sqe[181]", "sub_sqe[182]", "sub_sqe[183]",
  "sub_sqe[184]", "sub_sqe[185]", "sub_sqe[186]", "sub_sqe[187]", "sub_sqe[188]", "sub_sqe[189]", "sub_sqe[190]", "sub_sqe[191]",
  "sub_sqe[416]", "sub_sqe[417]", "sub_sqe[418]", "sub_sqe[419]", "sub_sqe[420]", "sub_sqe[421]", "sub_sqe[422]", "sub_sqe[423]",
  "sub_sqe[424]", "sub_sqe[425]", "sub_sqe[426]", "sub_sqe[427]", "sub_sqe[428]", "sub_sqe[429]", "sub_sqe[430]", "sub_sqe[431]",
  "sub_sqe[432]", "sub_sqe[433]", "sub_sqe[434]", "sub_sqe[435]", "sub_sqe[436]", "sub_sqe[437]", "sub_sqe[438]", "sub_sqe[439]",
  "sub_sqe[440]", "sub_sqe[441]", "sub_sqe[442]", "sub_sqe[443]", "sub_sqe[444]", "sub_sqe[445]", "sub_sqe[446]", "sub_sqe[447]",
  "sub_sqe[448]", "sub_sqe[449]", "sub_sqe[450]", "sub_sqe[451]", "sub_sqe[452]", "sub_sqe[453]", "sub_sqe[454]", "sub_sqe[455]",
  "sub_sqe[456]", "sub_sqe[457]", "sub_sqe[458]", "sub_sqe[459]", "sub_sqe[460]", "sub_sqe[461]", "sub_sqe[462]", "sub_sqe[463]",
  "sub_sqe[464]", "sub_sqe[465]", "sub_sqe[466]", "sub_sqe[467]", "sub_sqe[468]", "sub_sqe[469]", "sub_sqe[470]", "sub_sqe[471]",
  "sub_sqe[472]", "sub_sqe[473]", "sub_sqe[474]", "sub_sqe[475]", "sub_sqe[476]", "sub_sqe[477]", "sub_sqe[478]", "sub_sqe[479]",
  "sub_sqe[480]", "sub_sqe[481]", "sub_sqe[482]", "sub_sqe[483]", "sub_sqe[484]", "sub_sqe[485]", "sub_sqe[486]", "sub_sqe[487]",
  "sub_sqe[488]", "sub_sqe[489]", "sub_sqe[490]", "sub_sqe[491]", "sub_sqe[492]", "sub_sqe[493]", "sub_sqe[494]", "sub_sqe[495]",
  "sub_sqe[496]", "sub_sqe[497]", "sub_sqe[498]", "sub_sqe[499]", "sub_sqe[500]", "sub_sqe[501]", "sub_sqe[502]", "sub_sqe[503]",
  "sub_sqe[504]", "sub_sqe[505]", "sub_sqe[506]", "sub_sqe[507]", "sub_sqe[508]", "sub_sqe[509]", "sub_sqe[510]", "sub_sqe[511]",
]
reason = "CDW2 to CDW5 and CDW13 to CDW15 of every sub-SQE are 0, because the host queue engine sends no metadata pointer or protection information on this path"

# AHB inputs the slave ignores
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "accepted and ignored by the slave, which takes a burst as a sequence of single transfers"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken on htrans[1] alone, so BUSY is handled as IDLE and SEQ as NONSEQ"

# parent SQE dwords not read
[[allow]]
what = "unread_input"
names = [
  "host_sqe_data[64]", "host_sqe_data[65]", "host_sqe_data[66]", "host_sqe_data[67]", "host_sqe_data[68]", "host_sqe_data[69]", "host_sqe_data[70]", "host_sqe_data[71]",
  "host_sqe_data[72]", "host_sqe_data[73]", "host_sqe_data[74]", "host_sqe_data[75]", "host_sqe_data[76]", "host_sqe_data[77]", "host_sqe_data[78]", "host_sqe_data[79]",
  "host_sqe_data[80]", "host_sqe_data[81]", "host_sqe_data[82]", "host_sqe_data[83]", "host_sqe_data[84]", "host_sqe_data[85]", "host_sqe_data[86]", "host_sqe_data[87]",
  "host_sqe_data[88]", "host_sqe_data[89]", "host_sqe_data[90]", "host_sqe_data[91]", "host_sqe_data[92]", "host_sqe_data[93]", "host_sqe_data[94]", "host_sqe_data[95]",
  "host_sqe_data[96]", "host_sqe_data[97]", "host_sqe_data[98]", "host_sqe_data[99]", "host_sqe_data[100]", "host_sqe_data[101]", "host_sqe_data[102]", "host_sqe_data[103]",
  "host_sqe_data[104]", "host_sqe_data[105]", "host_sqe_data[106]", "host_sqe_data[107]", "host_sqe_data[108]", "host_sqe_data[109]", "host_sqe_data[110]", "host_sqe_data[111]",
  "host_sqe_data[112]", "host_sqe_data[113]", "host_sqe_data[114]", "host_sqe_data[115]", "host_sqe_data[116]", "host_sqe_data[117]", "host_sqe_data[118]", "host_sqe_data[119]",
  "host_sqe_data[120]", "host_sqe_data[121]", "host_sqe_data[122]", "host_sqe_data[123]", "host_sqe_data[124]", "host_sqe_data[125]", "host_sqe_data[126]", "host_sqe_data[127]",
  "host_sqe_data[128]", "host_sqe_data[129]", "host_sqe_data[130]", "host_sqe_data[131]", "host_sqe_data[132]", "host_sqe_data[133]", "host_sqe_data[134]", "host_sqe_data[135]",
  "host_sqe_data[136]", "host_sqe_data[137]", "host_sqe_data[138]", "host_sqe_data[139]", "host_sqe_data[140]", "host_sqe_data[141]", "host_sqe_data[142]", "host_sqe_data[143]",
  "host_sqe_data[144]", "host_sqe_data[145]", "host_sqe_data[146]", "host_sqe_data[147]", "host_sqe_data[148]", "host_sqe_data[149]", "host_sqe_data[150]", "host_sqe_data[151]",
  "host_sqe_data[152]", "host_sqe_data[153]", "host_sqe_data[154]", "host_sqe_data[155]", "host_sqe_data[156]", "host_sqe_data[157]", "host_sqe_data[158]", "host_sqe_data[159]",
  "host_sqe_data[160]", "host_sqe_data[161]", "host_sqe_data[162]", "host_sqe_data[163]", "host_sqe_data[164]", "host_sqe_data[165]", "host_sqe_data[166]", "host_sqe_data[167]",
  "host_sqe_data[168]", "host_sqe_data[169]", "host_sqe_data[170]", "host_sqe_data[171]", "host_sqe_data[172]", "host_sqe_data[173]", "host_sqe_data[174]", "host_sqe_data[175]",
  "host_sqe_data[176]", "host_sqe_data[177]", "host_sqe_data[178]", "host_sqe_data[179]", "host_sqe_data[180]", "host_sqe_data[181]", "host_sqe_data[182]", "host_sqe_data[183]",
  "host_sqe_data[184]", "host_sqe_data[185]", "host_sqe_data[186]", "host_sqe_data[187]", "host_sqe_data[188]", "host_sqe_data[189]", "host_sqe_data[190]", "host_sqe_data[191]",
  "host_sqe_data[416]", "host_sqe_data[417]", "host_sqe_data[418]", "host_sqe_data[419]", "host_sqe_data[420]", "host_sqe_data[421]", "host_sqe_data[422]", "host_sqe_data[423]",
  "host_sqe_data[424]", "host_sqe_data[425]", "host_sqe_data[426]", "host_sqe_data[427]", "host_sqe_data[428]", "host_sqe_data[429]", "host_sqe_data[430]", "host_sqe_data[431]",
  "host_sqe_data[432]", "host_sqe_data[433]", "host_sqe_data[434]", "host_sqe_data[435]", "host_sqe_data[436]", "host_sqe_data[437]", "host_sqe_data[438]", "host_sqe_data[439]",
  "host_sqe_data[440]", "host_sqe_data[441]", "host_sqe_data[442]", "host_sqe_data[443]", "host_sqe_data[444]", "host_sqe_data[445]", "host_sqe_data[446]", "host_sqe_data[447]",
  "host_sqe_data[448]", "host_sqe_data[449]", "host_sqe_data[450]", "host_sqe_data[451]", "host_sqe_data[452]", "host_sqe_data[453]", "host_sqe_data[454]", "host_sqe_data[455]",
  "host_sqe_data[456]", "host_sqe_data[457]", "host_sqe_data[458]", "host_sqe_data[459]", "host_sqe_data[460]", "host_sqe_data[461]", "host_sqe_data[462]", "host_sqe_data[463]",
  "host_sqe_data[464]", "host_sqe_data[465]", "host_sqe_data[466]", "host_sqe_data[467]", "host_sqe_data[468]", "host_sqe_data[469]", "host_sqe_data[470]", "host_sqe_data[471]",
  "host_sqe_data[472]", "host_sqe_data[473]", "host_sqe_data[474]", "host_sqe_data[475]", "host_sqe_data[476]", "host_sqe_data[477]", "host_sqe_data[478]", "host_sqe_data[479]",
  "host_sqe_data[480]", "host_sqe_data[481]", "host_sqe_data[482]", "host_sqe_data[483]", "host_sqe_data[484]", "host_sqe_data[485]", "host_sqe_data[486]", "host_sqe_data[487]",
  "host_sqe_data[488]", "host_sqe_data[489]", "host_sqe_data[490]", "host_sqe_data[491]", "host_sqe_data[492]", "host_sqe_data[493]", "host_sqe_data[494]", "host_sqe_data[495]",
  "host_sqe_data[496]", "host_sqe_data[497]", "host_sqe_data[498]", "host_sqe_data[499]", "host_sqe_data[500]", "host_sqe_data[501]", "host_sqe_data[502]", "host_sqe_data[503]",
  "host_sqe_data[504]", "host_sqe_data[505]", "host_sqe_data[506]", "host_sqe_data[507]", "host_sqe_data[508]", "host_sqe_data[509]", "host_sqe_data[510]", "host_sqe_data[511]",
]
reason = "CDW2 to CDW5 and CDW13 to CDW15 of a parent SQE are not read, because the host queue engine sends no metadata pointer or protection information on this path and every sub-SQE carries 0 there"

# sub-completion fields not read
[[allow]]
what = "unread_input"
names = [
  "rdma_cqe_data[0]", "rdma_cqe_data[1]", "rdma_cqe_data[2]", "rdma_cqe_data[3]", "rdma_cqe_data[4]", "rdma_cqe_data[5]", "rdma_cqe_data[6]", "rdma_cqe_data[7]",
  "rdma_cqe_data[8]", "rdma_cqe_data[9]", "rdma_cqe_data[10]", "rdma_cqe_data[11]", "rdma_cqe_data[12]", "rdma_cqe_data[13]", "rdma_cqe_data[14]", "rdma_cqe_data[15]",
  "rdma_cqe_data[16]", "rdma_cqe_data[17]", "rdma_cqe_data[18]", "rdma_cqe_data[19]", "rdma_cqe_data[20]", "rdma_cqe_data[21]", "rdma_cqe_data[22]", "rdma_cqe_data[23]",
  "rdma_cqe_data[24]", "rdma_cqe_data[25]", "rdma_cqe_data[26]", "rdma_cqe_data[27]", "rdma_cqe_data[28]", "rdma_cqe_data[29]", "rdma_cqe_data[30]", "rdma_cqe_data[31]",
  "rdma_cqe_data[32]", "rdma_cqe_data[33]", "rdma_cqe_data[34]", "rdma_cqe_data[35]", "rdma_cqe_data[36]", "rdma_cqe_data[37]", "rdma_cqe_data[38]", "rdma_cqe_data[39]",
  "rdma_cqe_data[40]", "rdma_cqe_data[41]", "rdma_cqe_data[42]", "rdma_cqe_data[43]", "rdma_cqe_data[44]", "rdma_cqe_data[45]", "rdma_cqe_data[46]", "rdma_cqe_data[47]",
  "rdma_cqe_data[48]", "rdma_cqe_data[49]", "rdma_cqe_data[50]", "rdma_cqe_data[51]", "rdma_cqe_data[52]", "rdma_cqe_data[53]", "rdma_cqe_data[54]", "rdma_cqe_data[55]",
  "rdma_cqe_data[56]", "rdma_cqe_data[57]", "rdma_cqe_data[58]", "rdma_cqe_data[59]", "rdma_cqe_data[60]", "rdma_cqe_data[61]", "rdma_cqe_data[62]", "rdma_cqe_data[63]",
  "rdma_cqe_data[64]", "rdma_cqe_data[65]", "rdma_cqe_data[66]", "rdma_cqe_data[67]", "rdma_cqe_data[68]", "rdma_cqe_data[69]", "rdma_cqe_data[70]", "rdma_cqe_data[71]",
  "rdma_cqe_data[72]", "rdma_cqe_data[73]", "rdma_cqe_data[74]", "rdma_cqe_data[75]", "rdma_cqe_data[76]", "rdma_cqe_data[77]", "rdma_cqe_data[78]", "rdma_cqe_data[79]",
  "rdma_cqe_data[112]", "tcp_cqe_data[0]", "tcp_cqe_data[1]", "tcp_cqe_data[2]", "tcp_cqe_data[3]", "tcp_cqe_data[4]", "tcp_cqe_data[5]", "tcp_cqe_data[6]",
  "tcp_cqe_data[7]", "tcp_cqe_data[8]", "tcp_cqe_data[9]", "tcp_cqe_data[10]", "tcp_cqe_data[11]", "tcp_cqe_data[12]", "tcp_cqe_data[13]", "tcp_cqe_data[14]",
  "tcp_cqe_data[15]", "tcp_cqe_data[16]", "tcp_cqe_data[17]", "tcp_cqe_data[18]", "tcp_cqe_data[19]", "tcp_cqe_data[20]", "tcp_cqe_data[21]", "tcp_cqe_data[22]",
  "tcp_cqe_data[23]", "tcp_cqe_data[24]", "tcp_cqe_data[25]", "tcp_cqe_data[26]", "tcp_cqe_data[27]", "tcp_cqe_data[28]", "tcp_cqe_data[29]", "tcp_cqe_data[30]",
  "tcp_cqe_data[31]", "tcp_cqe_data[32]", "tcp_cqe_data[33]", "tcp_cqe_data[34]", "tcp_cqe_data[35]", "tcp_cqe_data[36]", "tcp_cqe_data[37]", "tcp_cqe_data[38]",
  "tcp_cqe_data[39]", "tcp_cqe_data[40]", "tcp_cqe_data[41]", "tcp_cqe_data[42]", "tcp_cqe_data[43]", "tcp_cqe_data[44]", "tcp_cqe_data[45]", "tcp_cqe_data[46]",
  "tcp_cqe_data[47]", "tcp_cqe_data[48]", "tcp_cqe_data[49]", "tcp_cqe_data[50]", "tcp_cqe_data[51]", "tcp_cqe_data[52]", "tcp_cqe_data[53]", "tcp_cqe_data[54]",
  "tcp_cqe_data[55]", "tcp_cqe_data[56]", "tcp_cqe_data[57]", "tcp_cqe_data[58]", "tcp_cqe_data[59]", "tcp_cqe_data[60]", "tcp_cqe_data[61]", "tcp_cqe_data[62]",
  "tcp_cqe_data[63]", "tcp_cqe_data[64]", "tcp_cqe_data[65]", "tcp_cqe_data[66]", "tcp_cqe_data[67]", "tcp_cqe_data[68]", "tcp_cqe_data[69]", "tcp_cqe_data[70]",
  "tcp_cqe_data[71]", "tcp_cqe_data[72]", "tcp_cqe_data[73]", "tcp_cqe_data[74]", "tcp_cqe_data[75]", "tcp_cqe_data[76]", "tcp_cqe_data[77]", "tcp_cqe_data[78]",
  "tcp_cqe_data[79]", "tcp_cqe_data[112]",
]
reason = "the merger reads only the CID DW3[15:0], the path ID DW2[31:16] and the status DW3[31:17] of a sub-completion, so DW0, DW1, the SQ head DW2[15:0] and the phase tag DW3[16] are not read"

# handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["registers.config_send.req", "registers.read_send.req", "registers.sensor_send.req", "response_send.req", "sensor_interface.status_send.req"]
to = ["config_receive.req_sync.first", "read_receive.req_sync.first", "sensor_interface.settings_receive.req_sync.first", "registers.response_receive.req_sync.first", "registers.status_receive.req_sync.first"]
reason = "request toggle of a two-phase handshake, taken by the receiver's two-stage sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["config_receive.ack", "read_receive.ack", "registers.response_receive.ack", "registers.status_receive.ack", "sensor_interface.settings_receive.ack"]
to = ["registers.config_send.ack_sync.first", "registers.read_send.ack_sync.first", "response_send.ack_sync.first", "sensor_interface.status_send.ack_sync.first", "registers.sensor_send.ack_sync.first"]
reason = "acknowledge toggle of a two-phase handshake, taken back by the sender's two-stage sync_2ff"

# core status into the fabric domain
[[crossing]]
scheme = "synchroniser"
from = ["core_port_enable"]
to = ["registers.core_ready_sync.first"]
reason = "the core port-enable flop, a level that csr synchronizes for STATUS[0] and for the ERROR end of core register reads"

# handshake words
[[crossing]]
scheme = "qualified"
from = ["registers.config_send.data"]
to = ["config_receive.receive_data"]
reason = "configuration word, held in csr's send register while the request is open and taken one synchronizer delay after the toggle"

[[crossing]]
scheme = "qualified"
from = ["registers.read_send.data"]
to = ["read_receive.receive_data"]
reason = "register index of a core read, held by csr while the request is open and taken after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["response_send.data"]
to = ["registers.response_receive.receive_data"]
reason = "{index, value} response of a core read, held by the core while the request is open and taken after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["sensor_interface.status_send.data"]
to = ["registers.status_receive.receive_data"]
reason = "last sensor code and temp_alarm, held by tsense_ctrl while the request is open and taken after the synchronized toggle"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_ctrl.first"]
modes = ["func"]
reason = "raw core reset into the first stage of its reset_ctrl synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["fabric_reset_ctrl.first"]
modes = ["func"]
reason = "raw fabric reset into the first stage of its reset_ctrl synchronizer"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["ref_reset_ctrl.first"]
modes = ["func"]
reason = "raw reference reset into the first stage of its reset_ctrl synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n", "ref_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses each reset synchronizer, so the raw reset ports drive the domains' resets directly"

# Bump landings, written by flow/power_sources.py from the floorplan
# database: 16 um pads on a 40 um grid with the VDDA bump over the sensor,
# and VDD and VSS alternating on the other sites. Each pad feeds the points
# that tile its overlap with the M9 straps of its net.
[power]
sources.VDD = [["M9", 14.080, 2.071], ["M9", 14.080, 4.071], ["M9", 14.080, 6.071], ["M9", 14.080, 8.071], ["M9", 14.080, 10.071], ["M9", 14.080, 12.071], ["M9", 8.080, 2.071], ["M9", 8.080, 4.071], ["M9", 8.080, 6.071], ["M9", 8.080, 8.071], ["M9", 8.080, 10.071], ["M9", 8.080, 12.071], ["M9", 2.080, 2.071], ["M9", 2.080, 4.071], ["M9", 2.080, 6.071], ["M9", 2.080, 8.071], ["M9", 2.080, 10.071], ["M9", 2.080, 12.071], ["M9", 14.080, 78.080], ["M9", 14.080, 80.080], ["M9", 14.080, 82.080], ["M9", 14.080, 84.080], ["M9", 14.080, 86.080], ["M9", 14.080, 88.080], ["M9", 14.080, 90.080], ["M9", 14.080, 92.080], ["M9", 8.080, 78.080], ["M9", 8.080, 80.080], ["M9", 8.080, 82.080], ["M9", 8.080, 84.080], ["M9", 8.080, 86.080], ["M9", 8.080, 88.080], ["M9", 8.080, 90.080], ["M9", 8.080, 92.080], ["M9", 2.080, 78.080], ["M9", 2.080, 80.080], ["M9", 2.080, 82.080], ["M9", 2.080, 84.080], ["M9", 2.080, 86.080], ["M9", 2.080, 88.080], ["M9", 2.080, 90.080], ["M9", 2.080, 92.080], ["M9", 14.080, 158.080], ["M9", 14.080, 160.080], ["M9", 14.080, 162.080], ["M9", 14.080, 164.080], ["M9", 14.080, 166.080], ["M9", 14.080, 168.080], ["M9", 14.080, 170.080], ["M9", 14.080, 172.080], ["M9", 8.080, 158.080], ["M9", 8.080, 160.080], ["M9", 8.080, 162.080], ["M9", 8.080, 164.080], ["M9", 8.080, 166.080], ["M9", 8.080, 168.080], ["M9", 8.080, 170.080], ["M9", 8.080, 172.080], ["M9", 2.080, 158.080], ["M9", 2.080, 160.080], ["M9", 2.080, 162.080], ["M9", 2.080, 164.080], ["M9", 2.080, 166.080], ["M9", 2.080, 168.080], ["M9", 2.080, 170.080], ["M9", 2.080, 172.080], ["M9", 50.080, 38.080], ["M9", 50.080, 40.080], ["M9", 50.080, 42.080], ["M9", 50.080, 44.080], ["M9", 50.080, 46.080], ["M9", 50.080, 48.080], ["M9", 50.080, 50.080], ["M9", 50.080, 52.080], ["M9", 44.080, 38.080], ["M9", 44.080, 40.080], ["M9", 44.080, 42.080], ["M9", 44.080, 44.080], ["M9", 44.080, 46.080], ["M9", 44.080, 48.080], ["M9", 44.080, 50.080], ["M9", 44.080, 52.080], ["M9", 50.080, 118.080], ["M9", 50.080, 120.080], ["M9", 50.080, 122.080], ["M9", 50.080, 124.080], ["M9", 50.080, 126.080], ["M9", 50.080, 128.080], ["M9", 50.080, 130.080], ["M9", 50.080, 132.080], ["M9", 44.080, 118.080], ["M9", 44.080, 120.080], ["M9", 44.080, 122.080], ["M9", 44.080, 124.080], ["M9", 44.080, 126.080], ["M9", 44.080, 128.080], ["M9", 44.080, 130.080], ["M9", 44.080, 132.080], ["M9", 50.080, 198.080], ["M9", 50.080, 200.080], ["M9", 50.080, 202.080], ["M9", 50.080, 204.080], ["M9", 50.080, 206.080], ["M9", 50.080, 208.080], ["M9", 50.080, 210.080], ["M9", 50.080, 212.080], ["M9", 44.080, 198.080], ["M9", 44.080, 200.080], ["M9", 44.080, 202.080], ["M9", 44.080, 204.080], ["M9", 44.080, 206.080], ["M9", 44.080, 208.080], ["M9", 44.080, 210.080], ["M9", 44.080, 212.080], ["M9", 92.080, 2.071], ["M9", 92.080, 4.071], ["M9", 92.080, 6.071], ["M9", 92.080, 8.071], ["M9", 92.080, 10.071], ["M9", 92.080, 12.071], ["M9", 86.080, 2.071], ["M9", 86.080, 4.071], ["M9", 86.080, 6.071], ["M9", 86.080, 8.071], ["M9", 86.080, 10.071], ["M9", 86.080, 12.071], ["M9", 92.080, 78.080], ["M9", 92.080, 80.080], ["M9", 92.080, 82.080], ["M9", 92.080, 84.080], ["M9", 92.080, 86.080], ["M9", 92.080, 88.080], ["M9", 92.080, 90.080], ["M9", 92.080, 92.080], ["M9", 86.080, 78.080], ["M9", 86.080, 80.080], ["M9", 86.080, 82.080], ["M9", 86.080, 84.080], ["M9", 86.080, 86.080], ["M9", 86.080, 88.080], ["M9", 86.080, 90.080], ["M9", 86.080, 92.080], ["M9", 92.080, 158.080], ["M9", 92.080, 160.080], ["M9", 92.080, 162.080], ["M9", 92.080, 164.080], ["M9", 92.080, 166.080], ["M9", 92.080, 168.080], ["M9", 92.080, 170.080], ["M9", 92.080, 172.080], ["M9", 86.080, 158.080], ["M9", 86.080, 160.080], ["M9", 86.080, 162.080], ["M9", 86.080, 164.080], ["M9", 86.080, 166.080], ["M9", 86.080, 168.080], ["M9", 86.080, 170.080], ["M9", 86.080, 172.080], ["M9", 134.080, 38.080], ["M9", 134.080, 40.080], ["M9", 134.080, 42.080], ["M9", 134.080, 44.080], ["M9", 134.080, 46.080], ["M9", 134.080, 48.080], ["M9", 134.080, 50.080], ["M9", 134.080, 52.080], ["M9", 128.080, 38.080], ["M9", 128.080, 40.080], ["M9", 128.080, 42.080], ["M9", 128.080, 44.080], ["M9", 128.080, 46.080], ["M9", 128.080, 48.080], ["M9", 128.080, 50.080], ["M9", 128.080, 52.080], ["M9", 122.080, 38.080], ["M9", 122.080, 40.080], ["M9", 122.080, 42.080], ["M9", 122.080, 44.080], ["M9", 122.080, 46.080], ["M9", 122.080, 48.080], ["M9", 122.080, 50.080], ["M9", 122.080, 52.080], ["M9", 134.080, 118.080], ["M9", 134.080, 120.080], ["M9", 134.080, 122.080], ["M9", 134.080, 124.080], ["M9", 134.080, 126.080], ["M9", 134.080, 128.080], ["M9", 134.080, 130.080], ["M9", 134.080, 132.080], ["M9", 128.080, 118.080], ["M9", 128.080, 120.080], ["M9", 128.080, 122.080], ["M9", 128.080, 124.080], ["M9", 128.080, 126.080], ["M9", 128.080, 128.080], ["M9", 128.080, 130.080], ["M9", 128.080, 132.080], ["M9", 122.080, 118.080], ["M9", 122.080, 120.080], ["M9", 122.080, 122.080], ["M9", 122.080, 124.080], ["M9", 122.080, 126.080], ["M9", 122.080, 128.080], ["M9", 122.080, 130.080], ["M9", 122.080, 132.080], ["M9", 134.080, 198.080], ["M9", 134.080, 200.080], ["M9", 134.080, 202.080], ["M9", 134.080, 204.080], ["M9", 134.080, 206.080], ["M9", 134.080, 208.080], ["M9", 134.080, 210.080], ["M9", 134.080, 212.080], ["M9", 128.080, 198.080], ["M9", 128.080, 200.080], ["M9", 128.080, 202.080], ["M9", 128.080, 204.080], ["M9", 128.080, 206.080], ["M9", 128.080, 208.080], ["M9", 128.080, 210.080], ["M9", 128.080, 212.080], ["M9", 122.080, 198.080], ["M9", 122.080, 200.080], ["M9", 122.080, 202.080], ["M9", 122.080, 204.080], ["M9", 122.080, 206.080], ["M9", 122.080, 208.080], ["M9", 122.080, 210.080], ["M9", 122.080, 212.080]]
sources.VSS = [["M9", 11.080, 38.080], ["M9", 11.080, 40.080], ["M9", 11.080, 42.080], ["M9", 11.080, 44.080], ["M9", 11.080, 46.080], ["M9", 11.080, 48.080], ["M9", 11.080, 50.080], ["M9", 11.080, 52.080], ["M9", 5.080, 38.080], ["M9", 5.080, 40.080], ["M9", 5.080, 42.080], ["M9", 5.080, 44.080], ["M9", 5.080, 46.080], ["M9", 5.080, 48.080], ["M9", 5.080, 50.080], ["M9", 5.080, 52.080], ["M9", 11.080, 118.080], ["M9", 11.080, 120.080], ["M9", 11.080, 122.080], ["M9", 11.080, 124.080], ["M9", 11.080, 126.080], ["M9", 11.080, 128.080], ["M9", 11.080, 130.080], ["M9", 11.080, 132.080], ["M9", 5.080, 118.080], ["M9", 5.080, 120.080], ["M9", 5.080, 122.080], ["M9", 5.080, 124.080], ["M9", 5.080, 126.080], ["M9", 5.080, 128.080], ["M9", 5.080, 130.080], ["M9", 5.080, 132.080], ["M9", 11.080, 198.080], ["M9", 11.080, 200.080], ["M9", 11.080, 202.080], ["M9", 11.080, 204.080], ["M9", 11.080, 206.080], ["M9", 11.080, 208.080], ["M9", 11.080, 210.080], ["M9", 11.080, 212.080], ["M9", 5.080, 198.080], ["M9", 5.080, 200.080], ["M9", 5.080, 202.080], ["M9", 5.080, 204.080], ["M9", 5.080, 206.080], ["M9", 5.080, 208.080], ["M9", 5.080, 210.080], ["M9", 5.080, 212.080], ["M9", 53.080, 78.080], ["M9", 53.080, 80.080], ["M9", 53.080, 82.080], ["M9", 53.080, 84.080], ["M9", 53.080, 86.080], ["M9", 53.080, 88.080], ["M9", 53.080, 90.080], ["M9", 53.080, 92.080], ["M9", 47.080, 78.080], ["M9", 47.080, 80.080], ["M9", 47.080, 82.080], ["M9", 47.080, 84.080], ["M9", 47.080, 86.080], ["M9", 47.080, 88.080], ["M9", 47.080, 90.080], ["M9", 47.080, 92.080], ["M9", 53.080, 158.080], ["M9", 53.080, 160.080], ["M9", 53.080, 162.080], ["M9", 53.080, 164.080], ["M9", 53.080, 166.080], ["M9", 53.080, 168.080], ["M9", 53.080, 170.080], ["M9", 53.080, 172.080], ["M9", 47.080, 158.080], ["M9", 47.080, 160.080], ["M9", 47.080, 162.080], ["M9", 47.080, 164.080], ["M9", 47.080, 166.080], ["M9", 47.080, 168.080], ["M9", 47.080, 170.080], ["M9", 47.080, 172.080], ["M9", 95.080, 38.080], ["M9", 95.080, 40.080], ["M9", 95.080, 42.080], ["M9", 95.080, 44.080], ["M9", 95.080, 46.080], ["M9", 95.080, 48.080], ["M9", 95.080, 50.080], ["M9", 95.080, 52.080], ["M9", 89.080, 38.080], ["M9", 89.080, 40.080], ["M9", 89.080, 42.080], ["M9", 89.080, 44.080], ["M9", 89.080, 46.080], ["M9", 89.080, 48.080], ["M9", 89.080, 50.080], ["M9", 89.080, 52.080], ["M9", 83.080, 38.080], ["M9", 83.080, 40.080], ["M9", 83.080, 42.080], ["M9", 83.080, 44.080], ["M9", 83.080, 46.080], ["M9", 83.080, 48.080], ["M9", 83.080, 50.080], ["M9", 83.080, 52.080], ["M9", 95.080, 118.080], ["M9", 95.080, 120.080], ["M9", 95.080, 122.080], ["M9", 95.080, 124.080], ["M9", 95.080, 126.080], ["M9", 95.080, 128.080], ["M9", 95.080, 130.080], ["M9", 95.080, 132.080], ["M9", 89.080, 118.080], ["M9", 89.080, 120.080], ["M9", 89.080, 122.080], ["M9", 89.080, 124.080], ["M9", 89.080, 126.080], ["M9", 89.080, 128.080], ["M9", 89.080, 130.080], ["M9", 89.080, 132.080], ["M9", 83.080, 118.080], ["M9", 83.080, 120.080], ["M9", 83.080, 122.080], ["M9", 83.080, 124.080], ["M9", 83.080, 126.080], ["M9", 83.080, 128.080], ["M9", 83.080, 130.080], ["M9", 83.080, 132.080], ["M9", 95.080, 198.080], ["M9", 95.080, 200.080], ["M9", 95.080, 202.080], ["M9", 95.080, 204.080], ["M9", 95.080, 206.080], ["M9", 95.080, 208.080], ["M9", 95.080, 210.080], ["M9", 95.080, 212.080], ["M9", 89.080, 198.080], ["M9", 89.080, 200.080], ["M9", 89.080, 202.080], ["M9", 89.080, 204.080], ["M9", 89.080, 206.080], ["M9", 89.080, 208.080], ["M9", 89.080, 210.080], ["M9", 89.080, 212.080], ["M9", 83.080, 198.080], ["M9", 83.080, 200.080], ["M9", 83.080, 202.080], ["M9", 83.080, 204.080], ["M9", 83.080, 206.080], ["M9", 83.080, 208.080], ["M9", 83.080, 210.080], ["M9", 83.080, 212.080], ["M9", 131.080, 2.071], ["M9", 131.080, 4.071], ["M9", 131.080, 6.071], ["M9", 131.080, 8.071], ["M9", 131.080, 10.071], ["M9", 131.080, 12.071], ["M9", 125.080, 2.071], ["M9", 125.080, 4.071], ["M9", 125.080, 6.071], ["M9", 125.080, 8.071], ["M9", 125.080, 10.071], ["M9", 125.080, 12.071], ["M9", 131.080, 78.080], ["M9", 131.080, 80.080], ["M9", 131.080, 82.080], ["M9", 131.080, 84.080], ["M9", 131.080, 86.080], ["M9", 131.080, 88.080], ["M9", 131.080, 90.080], ["M9", 131.080, 92.080], ["M9", 125.080, 78.080], ["M9", 125.080, 80.080], ["M9", 125.080, 82.080], ["M9", 125.080, 84.080], ["M9", 125.080, 86.080], ["M9", 125.080, 88.080], ["M9", 125.080, 90.080], ["M9", 125.080, 92.080], ["M9", 131.080, 158.080], ["M9", 131.080, 160.080], ["M9", 131.080, 162.080], ["M9", 131.080, 164.080], ["M9", 131.080, 166.080], ["M9", 131.080, 168.080], ["M9", 131.080, 170.080], ["M9", 131.080, 172.080], ["M9", 125.080, 158.080], ["M9", 125.080, 160.080], ["M9", 125.080, 162.080], ["M9", 125.080, 164.080], ["M9", 125.080, 166.080], ["M9", 125.080, 168.080], ["M9", 125.080, 170.080], ["M9", 125.080, 172.080]]
sources.VDDA = [["M9", 52.368, 1.880], ["M9", 52.368, 3.480], ["M9", 52.368, 5.080], ["M9", 48.368, 1.880], ["M9", 48.368, 3.480], ["M9", 48.368, 5.080], ["M9", 44.568, 1.680], ["M9", 44.568, 2.880], ["M9", 44.568, 4.080], ["M9", 44.568, 5.280]]
