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
