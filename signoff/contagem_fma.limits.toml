# Contagem-FMA sign-off limits, from the specification's targets.
# Both revisions (base and final) are held to these.

kind = "block"
kit = "asap7"

# Planned size is 46,000 instances (base) and 50,000 (final); this is a
# ceiling at twice the final estimate.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Macro power assumed for the drop analysis
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

# Core clock, 1.05 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, core clock divided by two
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Host AXI4 slave
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Request channel and its credits
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# Response channel and its credits
[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# AXI4-Lite, against cfg_clk
[[timing.port]]
name = "cfg_axi_*"
modes = ["func"]
input_ns = [0.0, 0.950]
output_ns = [0.0, 0.950]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Ports not named above, and drive and load for all
[[timing.port]]
name = "*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# One host write accepted per cycle in the sustained workload's steady window
[[goal]]
figure = "bench_writes_per_cycle"
min = 1.0

# A full-line write reaches the request port within 12 cycles without contention
[[goal]]
figure = "bench_full_line_latency_cycles"
max = 12

# Outline set at RTL freeze by the base revision at 44% utilization:
# die 202.446 x 135.54 um. The final revision must fit inside it.
[[goal]]
figure = "die_area_um2"
max = 27440
