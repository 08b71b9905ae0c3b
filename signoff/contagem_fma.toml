include = ["signoff/contagem_fma.limits.toml", "signoff/$variant.toml"]
name = "contagem_fma-$variant"
design = "designs/$variant.json"

# cfg_clk is clk divided by two outside the block, with rising edges aligned.
related_clocks = [["clk", "cfg_clk"]]

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/contagem_fma.v"
def = "build/$variant/final/contagem_fma.def"
gds = "build/$variant/final/contagem_fma.gds"

[[mode]]
name = "func"
sdc = ["constraints/contagem_fma.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/contagem_fma.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Scan flops replace the plain ones after the floorplan and the chains are stitched after global
# placement, so functional comparisons hold the scan controls low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells and chains are added by place and route, after synthesis"

# Outputs that the interface fixes. A sync read returns the completion count in rdata[15:0] alone,
# always OKAY and as a single beat, and a write response is OKAY or SLVERR.
[[allow]]
what = "constant_output"
names = ["host_rdata[16]", "host_rdata[17]", "host_rdata[18]", "host_rdata[19]", "host_rdata[20]",
         "host_rdata[21]", "host_rdata[22]", "host_rdata[23]", "host_rdata[24]", "host_rdata[25]",
         "host_rdata[26]", "host_rdata[27]", "host_rdata[28]", "host_rdata[29]", "host_rdata[30]",
         "host_rdata[31]", "host_rdata[32]", "host_rdata[33]", "host_rdata[34]", "host_rdata[35]",
         "host_rdata[36]", "host_rdata[37]", "host_rdata[38]", "host_rdata[39]", "host_rdata[40]",
         "host_rdata[41]", "host_rdata[42]", "host_rdata[43]", "host_rdata[44]", "host_rdata[45]",
         "host_rdata[46]", "host_rdata[47]", "host_rdata[48]", "host_rdata[49]", "host_rdata[50]",
         "host_rdata[51]", "host_rdata[52]", "host_rdata[53]", "host_rdata[54]", "host_rdata[55]",
         "host_rdata[56]", "host_rdata[57]", "host_rdata[58]", "host_rdata[59]", "host_rdata[60]",
         "host_rdata[61]", "host_rdata[62]", "host_rdata[63]", "host_rdata[64]", "host_rdata[65]",
         "host_rdata[66]", "host_rdata[67]", "host_rdata[68]", "host_rdata[69]", "host_rdata[70]",
         "host_rdata[71]", "host_rdata[72]", "host_rdata[73]", "host_rdata[74]", "host_rdata[75]",
         "host_rdata[76]", "host_rdata[77]", "host_rdata[78]", "host_rdata[79]", "host_rdata[80]",
         "host_rdata[81]", "host_rdata[82]", "host_rdata[83]", "host_rdata[84]", "host_rdata[85]",
         "host_rdata[86]", "host_rdata[87]", "host_rdata[88]", "host_rdata[89]", "host_rdata[90]",
         "host_rdata[91]", "host_rdata[92]", "host_rdata[93]", "host_rdata[94]", "host_rdata[95]",
         "host_rdata[96]", "host_rdata[97]", "host_rdata[98]", "host_rdata[99]", "host_rdata[100]",
         "host_rdata[101]", "host_rdata[102]", "host_rdata[103]", "host_rdata[104]",
         "host_rdata[105]", "host_rdata[106]", "host_rdata[107]", "host_rdata[108]",
         "host_rdata[109]", "host_rdata[110]", "host_rdata[111]", "host_rdata[112]",
         "host_rdata[113]", "host_rdata[114]", "host_rdata[115]", "host_rdata[116]",
         "host_rdata[117]", "host_rdata[118]", "host_rdata[119]", "host_rdata[120]",
         "host_rdata[121]", "host_rdata[122]", "host_rdata[123]", "host_rdata[124]",
         "host_rdata[125]", "host_rdata[126]", "host_rdata[127]", "host_rdata[128]",
         "host_rdata[129]", "host_rdata[130]", "host_rdata[131]", "host_rdata[132]",
         "host_rdata[133]", "host_rdata[134]", "host_rdata[135]", "host_rdata[136]",
         "host_rdata[137]", "host_rdata[138]", "host_rdata[139]", "host_rdata[140]",
         "host_rdata[141]", "host_rdata[142]", "host_rdata[143]", "host_rdata[144]",
         "host_rdata[145]", "host_rdata[146]", "host_rdata[147]", "host_rdata[148]",
         "host_rdata[149]", "host_rdata[150]", "host_rdata[151]", "host_rdata[152]",
         "host_rdata[153]", "host_rdata[154]", "host_rdata[155]", "host_rdata[156]",
         "host_rdata[157]", "host_rdata[158]", "host_rdata[159]", "host_rdata[160]",
         "host_rdata[161]", "host_rdata[162]", "host_rdata[163]", "host_rdata[164]",
         "host_rdata[165]", "host_rdata[166]", "host_rdata[167]", "host_rdata[168]",
         "host_rdata[169]", "host_rdata[170]", "host_rdata[171]", "host_rdata[172]",
         "host_rdata[173]", "host_rdata[174]", "host_rdata[175]", "host_rdata[176]",
         "host_rdata[177]", "host_rdata[178]", "host_rdata[179]", "host_rdata[180]",
         "host_rdata[181]", "host_rdata[182]", "host_rdata[183]", "host_rdata[184]",
         "host_rdata[185]", "host_rdata[186]", "host_rdata[187]", "host_rdata[188]",
         "host_rdata[189]", "host_rdata[190]", "host_rdata[191]", "host_rdata[192]",
         "host_rdata[193]", "host_rdata[194]", "host_rdata[195]", "host_rdata[196]",
         "host_rdata[197]", "host_rdata[198]", "host_rdata[199]", "host_rdata[200]",
         "host_rdata[201]", "host_rdata[202]", "host_rdata[203]", "host_rdata[204]",
         "host_rdata[205]", "host_rdata[206]", "host_rdata[207]", "host_rdata[208]",
         "host_rdata[209]", "host_rdata[210]", "host_rdata[211]", "host_rdata[212]",
         "host_rdata[213]", "host_rdata[214]", "host_rdata[215]", "host_rdata[216]",
         "host_rdata[217]", "host_rdata[218]", "host_rdata[219]", "host_rdata[220]",
         "host_rdata[221]", "host_rdata[222]", "host_rdata[223]", "host_rdata[224]",
         "host_rdata[225]", "host_rdata[226]", "host_rdata[227]", "host_rdata[228]",
         "host_rdata[229]", "host_rdata[230]", "host_rdata[231]", "host_rdata[232]",
         "host_rdata[233]", "host_rdata[234]", "host_rdata[235]", "host_rdata[236]",
         "host_rdata[237]", "host_rdata[238]", "host_rdata[239]", "host_rdata[240]",
         "host_rdata[241]", "host_rdata[242]", "host_rdata[243]", "host_rdata[244]",
         "host_rdata[245]", "host_rdata[246]", "host_rdata[247]", "host_rdata[248]",
         "host_rdata[249]", "host_rdata[250]", "host_rdata[251]", "host_rdata[252]",
         "host_rdata[253]", "host_rdata[254]", "host_rdata[255]", "host_rdata[256]",
         "host_rdata[257]", "host_rdata[258]", "host_rdata[259]", "host_rdata[260]",
         "host_rdata[261]", "host_rdata[262]", "host_rdata[263]", "host_rdata[264]",
         "host_rdata[265]", "host_rdata[266]", "host_rdata[267]", "host_rdata[268]",
         "host_rdata[269]", "host_rdata[270]", "host_rdata[271]", "host_rdata[272]",
         "host_rdata[273]", "host_rdata[274]", "host_rdata[275]", "host_rdata[276]",
         "host_rdata[277]", "host_rdata[278]", "host_rdata[279]", "host_rdata[280]",
         "host_rdata[281]", "host_rdata[282]", "host_rdata[283]", "host_rdata[284]",
         "host_rdata[285]", "host_rdata[286]", "host_rdata[287]", "host_rdata[288]",
         "host_rdata[289]", "host_rdata[290]", "host_rdata[291]", "host_rdata[292]",
         "host_rdata[293]", "host_rdata[294]", "host_rdata[295]", "host_rdata[296]",
         "host_rdata[297]", "host_rdata[298]", "host_rdata[299]", "host_rdata[300]",
         "host_rdata[301]", "host_rdata[302]", "host_rdata[303]", "host_rdata[304]",
         "host_rdata[305]", "host_rdata[306]", "host_rdata[307]", "host_rdata[308]",
         "host_rdata[309]", "host_rdata[310]", "host_rdata[311]", "host_rdata[312]",
         "host_rdata[313]", "host_rdata[314]", "host_rdata[315]", "host_rdata[316]",
         "host_rdata[317]", "host_rdata[318]", "host_rdata[319]", "host_rdata[320]",
         "host_rdata[321]", "host_rdata[322]", "host_rdata[323]", "host_rdata[324]",
         "host_rdata[325]", "host_rdata[326]", "host_rdata[327]", "host_rdata[328]",
         "host_rdata[329]", "host_rdata[330]", "host_rdata[331]", "host_rdata[332]",
         "host_rdata[333]", "host_rdata[334]", "host_rdata[335]", "host_rdata[336]",
         "host_rdata[337]", "host_rdata[338]", "host_rdata[339]", "host_rdata[340]",
         "host_rdata[341]", "host_rdata[342]", "host_rdata[343]", "host_rdata[344]",
         "host_rdata[345]", "host_rdata[346]", "host_rdata[347]", "host_rdata[348]",
         "host_rdata[349]", "host_rdata[350]", "host_rdata[351]", "host_rdata[352]",
         "host_rdata[353]", "host_rdata[354]", "host_rdata[355]", "host_rdata[356]",
         "host_rdata[357]", "host_rdata[358]", "host_rdata[359]", "host_rdata[360]",
         "host_rdata[361]", "host_rdata[362]", "host_rdata[363]", "host_rdata[364]",
         "host_rdata[365]", "host_rdata[366]", "host_rdata[367]", "host_rdata[368]",
         "host_rdata[369]", "host_rdata[370]", "host_rdata[371]", "host_rdata[372]",
         "host_rdata[373]", "host_rdata[374]", "host_rdata[375]", "host_rdata[376]",
         "host_rdata[377]", "host_rdata[378]", "host_rdata[379]", "host_rdata[380]",
         "host_rdata[381]", "host_rdata[382]", "host_rdata[383]", "host_rdata[384]",
         "host_rdata[385]", "host_rdata[386]", "host_rdata[387]", "host_rdata[388]",
         "host_rdata[389]", "host_rdata[390]", "host_rdata[391]", "host_rdata[392]",
         "host_rdata[393]", "host_rdata[394]", "host_rdata[395]", "host_rdata[396]",
         "host_rdata[397]", "host_rdata[398]", "host_rdata[399]", "host_rdata[400]",
         "host_rdata[401]", "host_rdata[402]", "host_rdata[403]", "host_rdata[404]",
         "host_rdata[405]", "host_rdata[406]", "host_rdata[407]", "host_rdata[408]",
         "host_rdata[409]", "host_rdata[410]", "host_rdata[411]", "host_rdata[412]",
         "host_rdata[413]", "host_rdata[414]", "host_rdata[415]", "host_rdata[416]",
         "host_rdata[417]", "host_rdata[418]", "host_rdata[419]", "host_rdata[420]",
         "host_rdata[421]", "host_rdata[422]", "host_rdata[423]", "host_rdata[424]",
         "host_rdata[425]", "host_rdata[426]", "host_rdata[427]", "host_rdata[428]",
         "host_rdata[429]", "host_rdata[430]", "host_rdata[431]", "host_rdata[432]",
         "host_rdata[433]", "host_rdata[434]", "host_rdata[435]", "host_rdata[436]",
         "host_rdata[437]", "host_rdata[438]", "host_rdata[439]", "host_rdata[440]",
         "host_rdata[441]", "host_rdata[442]", "host_rdata[443]", "host_rdata[444]",
         "host_rdata[445]", "host_rdata[446]", "host_rdata[447]", "host_rdata[448]",
         "host_rdata[449]", "host_rdata[450]", "host_rdata[451]", "host_rdata[452]",
         "host_rdata[453]", "host_rdata[454]", "host_rdata[455]", "host_rdata[456]",
         "host_rdata[457]", "host_rdata[458]", "host_rdata[459]", "host_rdata[460]",
         "host_rdata[461]", "host_rdata[462]", "host_rdata[463]", "host_rdata[464]",
         "host_rdata[465]", "host_rdata[466]", "host_rdata[467]", "host_rdata[468]",
         "host_rdata[469]", "host_rdata[470]", "host_rdata[471]", "host_rdata[472]",
         "host_rdata[473]", "host_rdata[474]", "host_rdata[475]", "host_rdata[476]",
         "host_rdata[477]", "host_rdata[478]", "host_rdata[479]", "host_rdata[480]",
         "host_rdata[481]", "host_rdata[482]", "host_rdata[483]", "host_rdata[484]",
         "host_rdata[485]", "host_rdata[486]", "host_rdata[487]", "host_rdata[488]",
         "host_rdata[489]", "host_rdata[490]", "host_rdata[491]", "host_rdata[492]",
         "host_rdata[493]", "host_rdata[494]", "host_rdata[495]", "host_rdata[496]",
         "host_rdata[497]", "host_rdata[498]", "host_rdata[499]", "host_rdata[500]",
         "host_rdata[501]", "host_rdata[502]", "host_rdata[503]", "host_rdata[504]",
         "host_rdata[505]", "host_rdata[506]", "host_rdata[507]", "host_rdata[508]",
         "host_rdata[509]", "host_rdata[510]", "host_rdata[511]", "host_rresp", "host_rlast",
         "host_bresp[0]"]
reason = "host_rdata[511:16] is 0, host_rresp is OKAY and host_rlast is 1 for every sync read; host_bresp is 0 or 2, so bit 0 is 0"

# Inputs that the interface ignores.
[[allow]]
what = "unread_input"
names = ["host_wlast", "host_arlen", "host_arsize", "host_arburst",
         "host_araddr[0]", "host_araddr[1]", "host_araddr[2]", "host_araddr[3]", "host_araddr[4]",
         "host_araddr[5]", "host_araddr[6]", "host_araddr[7]", "host_araddr[8]", "host_araddr[9]",
         "host_araddr[10]", "host_araddr[11]", "host_araddr[12]", "host_araddr[13]", "host_araddr[14]",
         "host_araddr[15]", "host_araddr[16]", "host_araddr[17]", "host_araddr[18]", "host_araddr[19]",
         "rsp_flit[12]", "rsp_flit[13]", "rsp_flit[14]", "rsp_flit[15]", "rsp_flit[16]", "rsp_flit[17]",
         "rsp_flit[18]", "rsp_flit[19]", "rsp_flit[20]", "rsp_flit[21]", "rsp_flit[22]", "rsp_flit[23]",
         "rsp_flit[24]", "rsp_flit[25]", "rsp_flit[26]", "rsp_flit[27]", "rsp_flit[28]", "rsp_flit[29]",
         "rsp_flit[30]", "rsp_flit[31]", "rsp_flit[32]", "rsp_flit[33]", "rsp_flit[34]", "rsp_flit[35]",
         "rsp_flit[36]", "rsp_flit[37]", "rsp_flit[38]", "rsp_flit[39]", "rsp_flit[40]", "rsp_flit[41]",
         "rsp_flit[42]", "rsp_flit[43]", "rsp_flit[44]", "rsp_flit[45]", "rsp_flit[46]", "rsp_flit[47]",
         "rsp_flit[48]", "rsp_flit[49]", "rsp_flit[50]", "rsp_flit[51]", "rsp_flit[52]", "rsp_flit[53]",
         "rsp_flit[54]", "rsp_flit[55]", "rsp_flit[56]", "rsp_flit[57]", "rsp_flit[58]", "rsp_flit[59]",
         "rsp_flit[60]", "rsp_flit[61]", "rsp_flit[62]", "rsp_flit[63]", "rsp_flit[64]", "rsp_flit[65]",
         "rsp_flit[66]", "rsp_flit[67]", "rsp_flit[68]", "rsp_flit[69]", "rsp_flit[70]", "rsp_flit[71]",
         "rsp_flit[72]", "rsp_flit[73]", "rsp_flit[74]", "rsp_flit[75]", "rsp_flit[76]", "rsp_flit[77]",
         "rsp_flit[78]", "rsp_flit[79]", "rsp_flit[80]", "rsp_flit[81]", "rsp_flit[82]", "rsp_flit[83]",
         "rsp_flit[84]", "rsp_flit[85]", "rsp_flit[86]", "rsp_flit[87]", "rsp_flit[88]", "rsp_flit[89]",
         "rsp_flit[90]", "rsp_flit[91]", "rsp_flit[92]", "rsp_flit[93]", "rsp_flit[94]", "rsp_flit[95]",
         "rsp_flit[96]", "rsp_flit[97]", "rsp_flit[98]", "rsp_flit[99]", "rsp_flit[100]",
         "rsp_flit[101]", "rsp_flit[102]", "rsp_flit[103]", "rsp_flit[104]", "rsp_flit[105]",
         "rsp_flit[106]", "rsp_flit[107]", "rsp_flit[108]", "rsp_flit[109]", "rsp_flit[110]",
         "rsp_flit[111]", "rsp_flit[112]", "rsp_flit[113]", "rsp_flit[114]", "rsp_flit[115]",
         "rsp_flit[116]", "rsp_flit[117]", "rsp_flit[118]", "rsp_flit[119]", "rsp_flit[120]",
         "rsp_flit[121]", "rsp_flit[122]", "rsp_flit[123]", "rsp_flit[124]", "rsp_flit[125]",
         "rsp_flit[126]", "rsp_flit[127]",
         "cfg_axi_awaddr[0]", "cfg_axi_awaddr[1]", "cfg_axi_araddr[0]", "cfg_axi_araddr[1]"]
reason = "beats count by AWLEN, a sync is one beat whatever its AR fields say and only the window bits 27:20 of its address are read, rsp_flit[127:12] is ignored, and AXI4-Lite addresses are word aligned"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly"

[power]
workload = "test=workload"
