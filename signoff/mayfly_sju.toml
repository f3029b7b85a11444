include = ["signoff/mayfly_sju.limits.toml", "flow/mayfly_sju/power_sources.toml"]
design = "designs/mayfly_sju.json"
patience = 4

[limits]
# ports that the locked budgets leave open: scan ports in func, clocks and
# controls, and every functional port in shift at 60% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "m_r_*"
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["core_clk", "hclk", "core_rst_n", "scan_en", "scan_mode"]
driver = "BUFx2_ASAP7_75t_R"

[files]
synth = "build/mayfly_sju/1_synth.v"
odb = "build/mayfly_sju/final/mayfly_sju.odb"
gds = "build/mayfly_sju/final/mayfly_sju.gds"

[[mode]]
name = "func"
sdc = ["constraints/mayfly_sju.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mayfly_sju_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "mayfly_lane"
lef = "build/mayfly_lane/mayfly_lane.lef"
gds = "build/mayfly_lane/final/mayfly_lane.gds"
lib = { slow = "build/mayfly_lane/mayfly_lane_SS.lib", typical = "build/mayfly_lane/mayfly_lane_TT.lib", fast = "build/mayfly_lane/mayfly_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are stitched into chains by the flow after global placement"

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded, and any active transfer (NONSEQ or SEQ) is taken alike"

[[allow]]
what = "unread_input"
names = ["s_a_tdata[112]", "s_a_tdata[113]", "s_a_tdata[114]", "s_a_tdata[115]", "s_a_tdata[116]", "s_a_tdata[117]", "s_a_tdata[118]", "s_a_tdata[119]", "s_a_tdata[120]", "s_a_tdata[121]", "s_a_tdata[122]", "s_a_tdata[123]", "s_a_tdata[124]", "s_a_tdata[125]", "s_a_tdata[126]", "s_a_tdata[127]", "s_a_tdata[176]", "s_a_tdata[177]", "s_a_tdata[178]", "s_a_tdata[179]", "s_a_tdata[180]", "s_a_tdata[181]", "s_a_tdata[182]", "s_a_tdata[183]", "s_a_tdata[184]", "s_a_tdata[185]", "s_a_tdata[186]", "s_a_tdata[187]", "s_a_tdata[188]", "s_a_tdata[189]", "s_a_tdata[190]", "s_a_tdata[191]", "s_a_tdata[240]", "s_a_tdata[241]", "s_a_tdata[242]", "s_a_tdata[243]", "s_a_tdata[244]", "s_a_tdata[245]", "s_a_tdata[246]", "s_a_tdata[247]", "s_a_tdata[248]", "s_a_tdata[249]", "s_a_tdata[250]", "s_a_tdata[251]", "s_a_tdata[252]", "s_a_tdata[253]", "s_a_tdata[254]", "s_a_tdata[255]", "s_a_tdata[304]", "s_a_tdata[305]", "s_a_tdata[306]", "s_a_tdata[307]", "s_a_tdata[308]", "s_a_tdata[309]", "s_a_tdata[310]", "s_a_tdata[311]", "s_a_tdata[312]", "s_a_tdata[313]", "s_a_tdata[314]", "s_a_tdata[315]", "s_a_tdata[316]", "s_a_tdata[317]", "s_a_tdata[318]", "s_a_tdata[319]", "s_a_tdata[368]", "s_a_tdata[369]", "s_a_tdata[370]", "s_a_tdata[371]", "s_a_tdata[372]", "s_a_tdata[373]", "s_a_tdata[374]", "s_a_tdata[375]", "s_a_tdata[376]", "s_a_tdata[377]", "s_a_tdata[378]", "s_a_tdata[379]", "s_a_tdata[380]", "s_a_tdata[381]", "s_a_tdata[382]", "s_a_tdata[383]", "s_a_tdata[432]", "s_a_tdata[433]", "s_a_tdata[434]", "s_a_tdata[435]", "s_a_tdata[436]", "s_a_tdata[437]", "s_a_tdata[438]", "s_a_tdata[439]", "s_a_tdata[440]", "s_a_tdata[441]", "s_a_tdata[442]", "s_a_tdata[443]", "s_a_tdata[444]", "s_a_tdata[445]", "s_a_tdata[446]", "s_a_tdata[447]", "s_a_tdata[496]", "s_a_tdata[497]", "s_a_tdata[498]", "s_a_tdata[499]", "s_a_tdata[500]", "s_a_tdata[501]", "s_a_tdata[502]", "s_a_tdata[503]", "s_a_tdata[504]", "s_a_tdata[505]", "s_a_tdata[506]", "s_a_tdata[507]", "s_a_tdata[508]", "s_a_tdata[509]", "s_a_tdata[510]", "s_a_tdata[511]", "s_b_tdata[112]", "s_b_tdata[113]", "s_b_tdata[114]", "s_b_tdata[115]", "s_b_tdata[116]", "s_b_tdata[117]", "s_b_tdata[118]", "s_b_tdata[119]", "s_b_tdata[120]", "s_b_tdata[121]", "s_b_tdata[122]", "s_b_tdata[123]", "s_b_tdata[124]", "s_b_tdata[125]", "s_b_tdata[126]", "s_b_tdata[127]", "s_b_tdata[176]", "s_b_tdata[177]", "s_b_tdata[178]", "s_b_tdata[179]", "s_b_tdata[180]", "s_b_tdata[181]", "s_b_tdata[182]", "s_b_tdata[183]", "s_b_tdata[184]", "s_b_tdata[185]", "s_b_tdata[186]", "s_b_tdata[187]", "s_b_tdata[188]", "s_b_tdata[189]", "s_b_tdata[190]", "s_b_tdata[191]", "s_b_tdata[240]", "s_b_tdata[241]", "s_b_tdata[242]", "s_b_tdata[243]", "s_b_tdata[244]", "s_b_tdata[245]", "s_b_tdata[246]", "s_b_tdata[247]", "s_b_tdata[248]", "s_b_tdata[249]", "s_b_tdata[250]", "s_b_tdata[251]", "s_b_tdata[252]", "s_b_tdata[253]", "s_b_tdata[254]", "s_b_tdata[255]", "s_b_tdata[304]", "s_b_tdata[305]", "s_b_tdata[306]", "s_b_tdata[307]", "s_b_tdata[308]", "s_b_tdata[309]", "s_b_tdata[310]", "s_b_tdata[311]", "s_b_tdata[312]", "s_b_tdata[313]", "s_b_tdata[314]", "s_b_tdata[315]", "s_b_tdata[316]", "s_b_tdata[317]", "s_b_tdata[318]", "s_b_tdata[319]", "s_b_tdata[368]", "s_b_tdata[369]", "s_b_tdata[370]", "s_b_tdata[371]", "s_b_tdata[372]", "s_b_tdata[373]", "s_b_tdata[374]", "s_b_tdata[375]", "s_b_tdata[376]", "s_b_tdata[377]", "s_b_tdata[378]", "s_b_tdata[379]", "s_b_tdata[380]", "s_b_tdata[381]", "s_b_tdata[382]", "s_b_tdata[383]", "s_b_tdata[432]", "s_b_tdata[433]", "s_b_tdata[434]", "s_b_tdata[435]", "s_b_tdata[436]", "s_b_tdata[437]", "s_b_tdata[438]", "s_b_tdata[439]", "s_b_tdata[440]", "s_b_tdata[441]", "s_b_tdata[442]", "s_b_tdata[443]", "s_b_tdata[444]", "s_b_tdata[445]", "s_b_tdata[446]", "s_b_tdata[447]", "s_b_tdata[496]", "s_b_tdata[497]", "s_b_tdata[498]", "s_b_tdata[499]", "s_b_tdata[500]", "s_b_tdata[501]", "s_b_tdata[502]", "s_b_tdata[503]", "s_b_tdata[504]", "s_b_tdata[505]", "s_b_tdata[506]", "s_b_tdata[507]", "s_b_tdata[508]", "s_b_tdata[509]", "s_b_tdata[510]", "s_b_tdata[511]"]
reason = "a beat holds elements of one fiber, so the ingress takes the fiber tag from element 0 only"

[[allow]]
what = "constant_output"
names = ["m_r_tdata[320]", "m_r_tdata[321]", "m_r_tdata[322]", "m_r_tdata[323]", "m_r_tdata[324]", "m_r_tdata[325]", "m_r_tdata[326]", "m_r_tdata[327]", "m_r_tdata[328]", "m_r_tdata[329]", "m_r_tdata[330]", "m_r_tdata[331]", "m_r_tdata[332]", "m_r_tdata[333]", "m_r_tdata[334]", "m_r_tdata[335]", "m_r_tdata[336]", "m_r_tdata[337]", "m_r_tdata[338]", "m_r_tdata[339]", "m_r_tdata[340]", "m_r_tdata[341]", "m_r_tdata[342]", "m_r_tdata[343]", "m_r_tdata[344]", "m_r_tdata[345]", "m_r_tdata[346]", "m_r_tdata[347]", "m_r_tdata[348]", "m_r_tdata[349]", "m_r_tdata[350]", "m_r_tdata[351]", "m_r_tdata[352]", "m_r_tdata[353]", "m_r_tdata[354]", "m_r_tdata[355]", "m_r_tdata[356]", "m_r_tdata[357]", "m_r_tdata[358]", "m_r_tdata[359]", "m_r_tdata[360]", "m_r_tdata[361]", "m_r_tdata[362]", "m_r_tdata[363]", "m_r_tdata[364]", "m_r_tdata[365]", "m_r_tdata[366]", "m_r_tdata[367]", "m_r_tdata[368]", "m_r_tdata[369]", "m_r_tdata[370]", "m_r_tdata[371]", "m_r_tdata[372]", "m_r_tdata[373]", "m_r_tdata[374]", "m_r_tdata[375]", "m_r_tdata[376]", "m_r_tdata[377]", "m_r_tdata[378]", "m_r_tdata[379]", "m_r_tdata[380]", "m_r_tdata[381]", "m_r_tdata[382]", "m_r_tdata[383]", "m_r_tdata[384]", "m_r_tdata[385]", "m_r_tdata[386]", "m_r_tdata[387]", "m_r_tdata[388]", "m_r_tdata[389]", "m_r_tdata[390]", "m_r_tdata[391]", "m_r_tdata[392]", "m_r_tdata[393]", "m_r_tdata[394]", "m_r_tdata[395]", "m_r_tdata[396]", "m_r_tdata[397]", "m_r_tdata[398]", "m_r_tdata[399]", "m_r_tdata[400]", "m_r_tdata[401]", "m_r_tdata[402]", "m_r_tdata[403]", "m_r_tdata[404]", "m_r_tdata[405]", "m_r_tdata[406]", "m_r_tdata[407]", "m_r_tdata[408]", "m_r_tdata[409]", "m_r_tdata[410]", "m_r_tdata[411]", "m_r_tdata[412]", "m_r_tdata[413]", "m_r_tdata[414]", "m_r_tdata[415]", "m_r_tdata[416]", "m_r_tdata[417]", "m_r_tdata[418]", "m_r_tdata[419]", "m_r_tdata[420]", "m_r_tdata[421]", "m_r_tdata[422]", "m_r_tdata[423]", "m_r_tdata[424]", "m_r_tdata[425]", "m_r_tdata[426]", "m_r_tdata[427]", "m_r_tdata[428]", "m_r_tdata[429]", "m_r_tdata[430]", "m_r_tdata[431]", "m_r_tdata[432]", "m_r_tdata[433]", "m_r_tdata[434]", "m_r_tdata[435]", "m_r_tdata[436]", "m_r_tdata[437]", "m_r_tdata[438]", "m_r_tdata[439]", "m_r_tdata[440]", "m_r_tdata[441]", "m_r_tdata[442]", "m_r_tdata[443]", "m_r_tdata[444]", "m_r_tdata[445]", "m_r_tdata[446]", "m_r_tdata[447]", "m_r_tdata[448]", "m_r_tdata[449]", "m_r_tdata[450]", "m_r_tdata[451]", "m_r_tdata[452]", "m_r_tdata[453]", "m_r_tdata[454]", "m_r_tdata[455]", "m_r_tdata[456]", "m_r_tdata[457]", "m_r_tdata[458]", "m_r_tdata[459]", "m_r_tdata[460]", "m_r_tdata[461]", "m_r_tdata[462]", "m_r_tdata[463]", "m_r_tdata[464]", "m_r_tdata[465]", "m_r_tdata[466]", "m_r_tdata[467]", "m_r_tdata[468]", "m_r_tdata[469]", "m_r_tdata[470]", "m_r_tdata[471]", "m_r_tdata[472]", "m_r_tdata[473]", "m_r_tdata[474]", "m_r_tdata[475]", "m_r_tdata[476]", "m_r_tdata[477]", "m_r_tdata[478]", "m_r_tdata[479]", "m_r_tdata[480]", "m_r_tdata[481]", "m_r_tdata[482]", "m_r_tdata[483]", "m_r_tdata[484]", "m_r_tdata[485]", "m_r_tdata[486]", "m_r_tdata[487]", "m_r_tdata[488]", "m_r_tdata[489]", "m_r_tdata[490]", "m_r_tdata[491]", "m_r_tdata[492]", "m_r_tdata[493]", "m_r_tdata[494]", "m_r_tdata[495]", "m_r_tdata[496]", "m_r_tdata[497]", "m_r_tdata[498]", "m_r_tdata[499]", "m_r_tdata[500]", "m_r_tdata[501]", "m_r_tdata[502]", "m_r_tdata[503]", "m_r_tdata[504]", "m_r_tdata[505]", "m_r_tdata[506]", "m_r_tdata[507]", "m_r_tdata[508]", "m_r_tdata[509]", "m_r_tdata[510]", "m_r_tdata[511]", "m_r_tkeep[40]", "m_r_tkeep[41]", "m_r_tkeep[42]", "m_r_tkeep[43]", "m_r_tkeep[44]", "m_r_tkeep[45]", "m_r_tkeep[46]", "m_r_tkeep[47]", "m_r_tkeep[48]", "m_r_tkeep[49]", "m_r_tkeep[50]", "m_r_tkeep[51]", "m_r_tkeep[52]", "m_r_tkeep[53]", "m_r_tkeep[54]", "m_r_tkeep[55]", "m_r_tkeep[56]", "m_r_tkeep[57]", "m_r_tkeep[58]", "m_r_tkeep[59]", "m_r_tkeep[60]", "m_r_tkeep[61]", "m_r_tkeep[62]", "m_r_tkeep[63]"]
reason = "a result beat carries at most four 80-bit results in bits 319 to 0, so the data and keep bits above them are tied low"

# crossings between hclk and core_clk, as the specification's clocks section lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.acknowledge", "u_core_registers.core_irq", "u_core_registers.core_ready", "u_regfile.request"]
reason = "request, acknowledge, core ready and interrupt level each pass a two-stage synchronizer into the other domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.u_sync.meta"]
modes = ["func"]
reason = "core_rst_n reaches only the two-stage synchronizer u_reset_sync.u_sync, which passes its assertion and its release to core_clk, so every core flop takes the reset as a synchronous input on one edge"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "hresetn falls at any time and rises synchronously to hclk. Its fall reaches the hclk domain's flops only through the two-stage synchronizer u_regfile.u_hresetn_sync, which holds their reset high until then, and its rise reaches them directly as a timed bus input. The launch decision and the payload (address, write flag, write data) come from flops, so they load on one edge; a request launches only while the synchronizer's output is high, and a write only once it shows hresetn high at the edge after the one that sampled its data, a wait counted from launch_pending by a counter that no bus input loads, so no write carries a value sampled at an edge at which hresetn may already have been low. A read has no effect. make hresetn-assert sweeps the fall over a write with the manager entering reset at the fall, including a window at the address-phase edge in which launch_pending and the address-phase flops take the write and the other flops do not"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.response_error", "u_core_registers.response_read_data"]
to = ["u_regfile.hreadyout", "u_regfile.hresp", "u_regfile.hrdata"]
reason = "read data and error are held while the acknowledge is high and taken only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.request_write", "u_regfile.request_write_data", "u_regfile.request_address"]
to = ["u_core_registers.write", "u_core_registers.table_write_data", "u_core_registers.address"]
reason = "address, write flag and write data are held while the request is high and taken only after the synchronized request"
