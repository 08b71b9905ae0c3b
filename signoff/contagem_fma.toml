include = "signoff/contagem_fma.limits.toml"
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
names = ["host_wlast", "host_arlen", "host_arsize", "host_arburst", "rsp_flit",
         "host_araddr[0]", "host_araddr[1]", "host_araddr[2]", "host_araddr[3]", "host_araddr[4]",
         "host_araddr[5]", "host_araddr[6]", "host_araddr[7]", "host_araddr[8]", "host_araddr[9]",
         "host_araddr[10]", "host_araddr[11]", "host_araddr[12]", "host_araddr[13]", "host_araddr[14]",
         "host_araddr[15]", "host_araddr[16]", "host_araddr[17]", "host_araddr[18]", "host_araddr[19]",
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
