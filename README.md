# Contagem-FMA

Contagem-FMA is the fast memory access engine of a supercomputer NIC. Host cores store into 256 mapped windows through a 512-bit AXI4 slave port. The engine looks up each window's descriptor, merges partial stores into 64-byte lines in a write-combining buffer, and sends each closed line, get or atomic to the NIC fabric as one 640-bit request flit. Responses come back on a 128-bit channel and are counted per window, and a read on the host port is a sync that returns once its window has drained. It takes one host write and emits one request per cycle at 1.05 GHz on ASAP7, as one flat block with fifteen SRAM macros.

![Routed base revision, run f1](runs/routed.png)

## Targets and results

The base revision is signed off: the whole sign-off run f2 (record `runs/f2_signoff_pass.rst`) ended SIGNOFF PASS on the layout built from the RTL at commit 5ebc224, which a clean clone rebuilds byte for byte. The figures below are those of that run unless another run is named. The final revision with remote completion signaling is not built yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.05 GHz (952 ps) at SS, 0.63 V, 100 C | setup +80.4 ps at SS | f2 |
| Hold | met at FF and SS, 8 ps uncertainty | +5.3 ps at FF, +17.0 ps at SS | f2 |
| AXI4-Lite clock | 525 MHz, core clock divided by two | timed with `clk`, no clock groups | f2 |
| Port delays | host 380 ps, request 430 ps, response 380 ps, AXI4-Lite 950 ps | sdc and constrained checks pass, port skew 11.9 ps | f2 |
| Scan shift | 100 MHz | setup +1,640 ps, hold +17.0 ps at SS | f2 |
| Full scan | every flop but the reset synchronizers | 32 chains (30 of 514 to 515 flops on `clk`, 2 of 190 on `cfg_clk`), shifted through every chain | p12, `make scan-shift` |
| Clock gating | wide registers gated | 183 clock gates in the synthesized netlist | f2 |
| Vt mix | SLVT at most 32% of cells | 0.6% | f2 |
| Outline | 3:2, long edge south, 44% at RTL freeze | core 200.286 x 133.38 um, 44.3% at placement, 49.5% after hold repair | p12, f2 |
| Pins | host, request and response south in the neighbours' order, the rest north | floorplan check passes | p12 |
| Layers | signals on M1 to M7 | no signal wire above M7 | f2 |
| Static IR drop | at most 2% per rail | 1.54% VDD, 1.33% VSS (macro powers are the specification's estimates) | f2 |
| Full-line latency | at most 12 cycles | 8 cycles | f2 (`test=latency`) |
| Sustained writes | one per cycle | 1.000 | f2 (`test=workload`) |
| Size | about 46,000 placed instances (estimate) | 46,859 synthesized cells, 54,587 placed instances, 67,580 after the clock tree and hold repair | p12, f2 |
| DRC, LVS | no class of error beyond a stock block's | 0 markers beyond stock, LVS clean | f2 |

## Status

RTL freeze is declared at commit 5ebc224. From there on an RTL change needs a reason from a report, a review or a failing test. The outline is set from the placed base revision at 44%: the die is 202.446 x 135.54 um (27,439.5 um2) and the core is 200.286 x 133.38 um (26,714.1 um2).

The base revision is signed off (run f2, SIGNOFF PASS), and `signoff/pending` is empty. The project's own checks (scan shift through every chain, the four-state reset check) pass on the final netlist. `make signoff` has not yet been run as one command from a clean checkout: its parts ran separately in f2. The size is above the planned 46,000 instances even with `OPEN_LINES` at 16, the end of its accepted range, and hold repair on the scan paths takes utilization from 44% to 49.5%. `doc/plan.rst` gives the corrected figures. The final revision, which adds remote completion signaling in the same outline and pins, is the next work.

The design is one level, so there is no flat timing across a hierarchy to check.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage and mutant checks, the four-state reset check, then synthesis, the layout flow through placement, the equivalence check of the placed netlist against the RTL, the scan shift through every chain, the early sign-off run on the placed DEF, and the floorplan and scan check. It takes about 17 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every stage to the GDS, the whole sign-off run, and the project's own checks (scan shift, reset check and their failing cases) |
| `make final gds` | the layout to the routed database and the GDS |
| `make model` | the two Murphi models of the window protocol (outside CI, needs the Debian package rumur) |
| `make bench` | every testbench run in the simulator and in Verilator |
| `make check-floorplan-bad` | shows the floorplan check failing on a damaged DEF |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools described in `tools/README.rst` with their versions and the step each one runs. The ASAP7 platform is read from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` lists them |
| `tb/` | the self-checking top-level testbench and the macro and cell models |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages, one Tcl script each, and their settings |
| `tools/` | everything that names a tool, with make includes and hooks |
| `scripts/` | the project's own checks and helpers |
| `tests/` | scan shift and reset checks, and their failing cases in `tests/cases/` |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | table of runs, run records, sign-off figures and pictures |
