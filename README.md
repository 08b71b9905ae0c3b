# Contagem-FMA

Contagem-FMA is the fast memory access engine of a supercomputer NIC. Host cores store into 256 mapped windows through a 512-bit AXI4 slave port. The engine looks up each window's descriptor, merges partial stores into 64-byte lines in a write-combining buffer, and sends each closed line, get or atomic to the NIC fabric as one 640-bit request flit. Responses come back on a 128-bit channel and are counted per window, and a read on the host port is a sync that returns once its window has drained. It takes one host write and emits one request per cycle at 1.05 GHz on ASAP7, as one flat block with fifteen SRAM macros.

![Routed final revision, release 1.2](runs/routed_final.png)

## Targets and results

The engine comes in two revisions in one outline and pin set. The base revision signs off first. The final revision adds remote completion signaling: a window's descriptor marks one signal line, whose put carries a remote counter index and increment in header bits that the base reserves and issues only once every earlier request of its window has been acknowledged. It is a patch set in `eco/` on the frozen base RTL, laid out from the base's floorplan database with the same scripts.

Both revisions carry spare cells for metal-only changes and go through an ECO stage after routing that repairs hold and setup to the block's margins. Release 1.2 clocks each macro port through its own clock gate, copies the wide registers' clock gates by place and stitches the scan chains by leaf net, for less power and fewer hold cells. Both revisions ended SIGNOFF PASS in the recorded whole sign-off runs s8 and s9 from a clean clone of commit 71003b7 and in the release run r4. The figures below come from runs s8 and s9 unless another run is named.

| Target | Specification | Base | Final | Run |
|---|---|---|---|---|
| Core clock | 1.05 GHz (952 ps) at SS, 0.63 V, 100 C; the block keeps 48 ps for flat timing | setup +87.2 ps | setup +79.7 ps | s8, s9 |
| Hold | met at FF and SS, 8 ps uncertainty; the block keeps 10 ps at FF for flat timing | +12.7 ps at FF, +23.1 ps at SS | +11.5 ps at FF, +26.2 ps at SS | s8, s9 |
| AXI4-Lite clock | 525 MHz, core clock divided by two | timed with `clk`, no clock groups | same | s8, s9 |
| Port delays | host 380 ps, request 430 ps, response 380 ps, AXI4-Lite 950 ps | met, port register spread 13.5 ps | met, port register spread 10.0 ps | s8, s9 |
| Scan shift | 100 MHz | setup +1,674 ps | setup +1,572 ps | s8, s9 |
| Full scan | every flop but the reset synchronizers | 32 chains of 190 to 516 flops, shifted through every chain | 32 chains of 190 to 534 flops, shifted through every chain | s8, s9 |
| Clock gating | wide registers gated | 416 register clock gates (256 of them copies by place), 28 macro port gates | same | c2 |
| Vt mix | SLVT at most 32% of cells | 3.7% | 2.4% | s8, s9 |
| Outline | 3:2, long edge south, 44% at RTL freeze, final inside it | die 202.446 x 135.54 um, 47.6% routed | same die and core, 51.0% routed | s8, s9 |
| Pins | host, request and response south in the neighbours' order, the rest north, same in both revisions | floorplan check passes | every pin and the outline equal to the base's (frozen check and `make pin-match`) | s9 |
| Layers | signals on M1 to M7 | no signal wire above M7 | same | s8, s9 |
| Static IR drop | at most 2% per rail | 1.50% VDD, 1.25% VSS | 1.49% VDD, 1.11% VSS | s8, s9 |
| Full-line latency | at most 12 cycles | 8 cycles | 8 cycles | s8, s9 |
| Sustained writes | one per cycle, with signaling in the final revision | 1.000 over 20,000 cycles | 1.000 over 20,000 and 200,000 cycles, one signal line per window in every 64 lines | s8, s9, w1 |
| Size | about 46,000 placed instances, 8% more in the final (estimates) | 47,123 synthesized, 56,094 after routing with 532 spare and tie cells | 51,818 synthesized, 61,096 after routing with 588 spare and tie cells | s8, s9 |
| DRC, LVS | no class of error beyond a stock block's | 0 markers beyond stock, LVS clean | same | s8, s9 |

Release 1.2's own aims against release 1.1 (run r3):

| Aim | Base | Final | Run |
|---|---|---|---|
| Power at the workload at least 5% lower (149.5 and 150.1 mW) | 146.4 mW, 7.0% lower (from 157.4) | 145.8 mW, 7.8% lower (from 158.0) | s8, s9, g1 |
| Standard-cell area at least 5% lower (9,670 and 10,303 um2) | 9,892.9 um2, 2.8% lower, missed | 10,600.5 um2, 2.3% lower, missed | a2 |
| Hold cells at most half of release 1.1's (4,758 and 4,697) | 4,386 (46%) | 4,215 (45%) | h4 |
| `clk` latency at most 190 ps at SS at every register | 192 to 222 ps, missed (238 to 258) | 204 to 229 ps, missed (245 to 269) | c2 |
| Port register spread no worse than release 1.1 (9.9 and 11.9 ps) | 13.5 ps, missed | 10.0 ps | s8, s9 |
| Setup at SS at least +48 ps, hold at FF at least +10 ps | +87.2 and +12.7 ps | +79.7 and +11.5 ps | s8, s9 |

The SRAM timing views are typical only and the macro powers are the specification's estimates, so paths into the macros, power and static drop are estimates.

## Status

Release 1.2 is commit 057af66: from a clean clone of it, `make signoff SIGNOFF_FLAGS=--release` built both revisions to GDS and both ended SIGNOFF PASS with the release bars (29 and 30 checks passed, the record within 2% of runs s8 and s9) and passed every own check, in 119 minutes (run r4). Its routed layouts are byte for byte those of the recorded sign-off runs s8 and s9, which give the figures in the table. Three of the release's own aims are missed and stand in `signoff/pending` (see below). Sign-off judges none of them against these aims: the latency, the area and the hold cells are measured by the project's own scripts (`make figures`), and sign-off holds the port register spread only to its own bar of 47.6 ps.

Release 1.1 is commit 9fc95b6 (run r3): both revisions SIGNOFF PASS with the release bars, with 157.4 and 158.0 mW at the workload, 9,516 and 9,394 hold cells and the `clk` tree 238 to 269 ps long at SS. Release 1.0 is commit 504789b (run r2). It had no spare cells and no ECO stage, its hold at FF was +9.3 ps in the base and +4.8 ps in the final revision, and its final revision could starve a ready signal put under endless full traffic (run w2).

RTL freeze is at commit 5ebc224, and the outline was set from the placed base revision at 44%: the die is 202.446 x 135.54 um (27,439.5 um2) and the core 200.286 x 133.38 um. Release 1.2 changes the RTL of both revisions in the memory wrappers (a clock gate on each macro port) and in the scan enable wiring to them. The final revision's RTL and testbench changes are `eco/rtl.patch` and `eco/tb.patch`.

Closed in release 1.2: the macros' clock pins, half the power at the workload, are gated by their port enables (run g1); run a1 splits release 1.1's power, area, clock trees and hold cells by kind with four scripts that `make figures` runs on any routed layout; the clock tree stage copies the wide registers' clock gates by place and stitches the scan chains by leaf net, which takes the tree about 40 ps shorter and the hold cells under half (runs c2 and h4); the 48-entry drain queue had its independent review (rows Q-1 to Q-6 of `doc/design_review.rst`) and was built and measured, and stays out because the base revision's sustained workload fails with it (run w3); the ECO stage repairs setup to 55 ps, since the block keeps 48 ps for flat timing; the options that only the place-and-route tool has are in procedures under `tools/`; the power goals stand in the sign-off configuration of each revision; `make views` and `make read-views` passed on both new layouts (run v1).

Open and weak:

- Three aims of release 1.2 are missed and stand in `signoff/pending` with their best figures: the `clk` latency (at most 222 and 229 ps against 190, run c2), the standard-cell area (2.8% and 2.3% lower against 5%, run a2) and the spread at the port registers (13.5 ps in the base against 9.9, run s8).
- A mutant of the base revision (26) and of the final (30) survive. Since the macro ports are gated, the repeated buffer read while P1 holds a request changes nothing at the ports, so no test can catch them (run s8). The directed test `make get-payload` covers the read at D1. One control mutant of the final revision (104) cannot be reached from the ports (run s5).
- The base revision holds one write a cycle over 20,000 cycles but not over 200,000, where its fenced window fills the buffer and the rate falls to 0.997 (run w1). The final revision holds it over 200,000 cycles.
- The four-state simulator starts the clock unknown, so the bench's random draws fall one cycle earlier there than in Verilator and the same seed gives other traffic (run w1).
- The final revision's rate relies on pairing acknowledgements of windows that share a completion word (plan, Signal lines in the final revision), and coinciding signal lines of many windows cost about a round trip each time (interface specification, Full-line latency and rate).
- The Murphi pipeline model picks parked windows in fixed order and bounds no waiting time (`model/README.rst`). The full-queue case of the 48-entry drain queue was not model-checked, since that queue was not adopted.
- The DRC deck checks 59 of 294 windows in each run. The epoch can alias after two core resets with a stale response in flight, which the interface specification forbids and no test covers (review rows M-4 and R2-6).

The design is one level, so there is no flat timing across a hierarchy to check.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage and mutant checks for both revisions side by side, the four-state reset check of both, the directed get payload test of the base revision with its failing case, then for the base revision synthesis, the layout flow through placement, the equivalence check of the placed netlist against the RTL, the scan shift through every chain, the early sign-off run on the placed DEF, and the floorplan and scan check. It took 12.9 minutes from a clean clone of commit 057af66.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both revisions, base then final, each from synthesis to the GDS, its whole sign-off run and the project's own checks (scan shift, reset check, floorplan check, and for the final revision the pin and outline match, with their failing cases); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make final gds` | the layout to the routed database and the GDS (`VARIANT=final` for the final revision) |
| `make views` | the hand-off views of a revision: GDS, LEF, timing models at three corners, netlist, SPEF and SDC |
| `make pin-match` | the final revision's outline and every pin against the base's routed layout |
| `make model` | the two Murphi models of the window protocol (outside CI, needs the Debian package rumur) |
| `make bench` | every testbench run in the simulator and in Verilator |
| `make check-floorplan-bad` | shows the floorplan check failing on a damaged DEF |
| `make get-payload` | a directed test in which a get follows a full put line and must send its own beat and return address, with and without a wait for credits |
| `make get-payload-bad` | shows that test failing on a copy of the RTL in which a get is not read from the buffer |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools described in `tools/README.rst` with their versions and the step each one runs. The ASAP7 platform is read from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file, `rtl/files.f` lists them |
| `eco/` | the final revision as patches to `rtl/` and `tb/` |
| `tb/` | the self-checking top-level testbench and the macro and cell models |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages, one Tcl script each, and their settings |
| `tools/` | everything that names a tool, with make includes and hooks |
| `scripts/` | the project's own checks and helpers |
| `tests/` | scan shift and reset checks, the get payload test, and their failing cases in `tests/cases/` |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | table of runs, run records, sign-off figures and pictures |
