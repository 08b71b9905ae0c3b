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
names = ["host_rdata", "host_rresp", "host_rlast", "host_bresp[0]"]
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
