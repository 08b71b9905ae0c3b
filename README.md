# Contagem-FMA

Contagem-FMA is the fast memory access engine of a supercomputer NIC. Host cores store into 256 mapped windows through a 512-bit AXI4 slave port. The engine looks up each window's descriptor, merges partial stores into 64-byte lines in a write-combining buffer, and sends each closed line, get or atomic to the NIC fabric as one 640-bit request flit. Responses come back on a 128-bit channel and are counted per window, and a read on the host port is a sync that returns once its window has drained. It takes one host write and emits one request per cycle at 1.05 GHz on ASAP7, as one flat block with fifteen SRAM macros.

![Routed final revision, release run r3](runs/routed_final.png)

## Targets and results

The engine comes in two revisions in one outline and pin set. The base revision signs off first. The final revision adds remote completion signaling: a window's descriptor marks one signal line, whose put carries a remote counter index and increment in header bits that the base reserves and issues only once every earlier request of its window has been acknowledged. It is a patch set in `eco/` on the frozen base RTL, laid out from the base's floorplan database with the same scripts.

Both revisions carry spare cells for metal-only changes and go through an ECO stage after routing that repairs hold to the block's margin. Both ended SIGNOFF PASS with the release bars in the release run r3, from a clean clone of commit 9fc95b6. The figures below come from that run unless another run is named.

| Target | Specification | Base | Final | Run |
|---|---|---|---|---|
| Core clock | 1.05 GHz (952 ps) at SS, 0.63 V, 100 C | setup +72.8 ps | setup +73.1 ps | r3 |
| Hold | met at FF and SS, 8 ps uncertainty; the block keeps 10 ps at FF for flat timing | +11.3 ps at FF, +29.9 ps at SS | +11.9 ps at FF, +29.6 ps at SS | r3 |
| AXI4-Lite clock | 525 MHz, core clock divided by two | timed with `clk`, no clock groups | same | r3 |
| Port delays | host 380 ps, request 430 ps, response 380 ps, AXI4-Lite 950 ps | met, port skew 9.9 ps | met, port skew 11.9 ps | r3 |
| Scan shift | 100 MHz | setup +1,527 ps | setup +1,640 ps | r3 |
| Full scan | every flop but the reset synchronizers | 32 chains of 190 to 516 flops, shifted through every chain | 32 chains of 190 to 534 flops, shifted through every chain | r3 |
| Clock gating | wide registers gated | 183 clock gates | 183 clock gates | r3 |
| Vt mix | SLVT at most 32% of cells | 1.3% | 1.0% | r3 |
| Outline | 3:2, long edge south, 44% at RTL freeze, final inside it | die 202.446 x 135.54 um, 44.6% placed, 49.0% routed | same die and core, 47.8% placed, 52.1% routed | r3 |
| Pins | host, request and response south in the neighbours' order, the rest north, same in both revisions | floorplan check passes | every pin and the outline equal to the base's (frozen check and `make pin-match`) | r3 |
| Layers | signals on M1 to M7 | no signal wire above M7 | same | r3 |
| Static IR drop | at most 2% per rail | 1.54% VDD, 1.33% VSS | 1.54% VDD, 1.33% VSS | r3 |
| Full-line latency | at most 12 cycles | 8 cycles | 8 cycles | r3 |
| Sustained writes | one per cycle, with signaling in the final revision | 1.000 over 20,000 cycles | 1.000 over 20,000 and 200,000 cycles, one signal line per window in every 64 lines | w1, w2 |
| Size | about 46,000 placed instances, 8% more in the final (estimates) | 47,122 synthesized, 61,285 after routing with 532 spare and tie cells | 51,873 synthesized, 66,133 after routing with 588 spare and tie cells | r3 |
| DRC, LVS | no class of error beyond a stock block's | 0 markers beyond stock, LVS clean | same | r3 |

Power at the workload's activity is 157.4 mW for the base and 158.0 mW for the final revision. The SRAM timing views are typical only and the macro powers are the specification's estimates, so paths into the macros, power and static drop are estimates.

## Status

Release 1.1 is commit 9fc95b6: from a clean clone of it, `make signoff SIGNOFF_FLAGS=--release` built both revisions to GDS with spare cells and the ECO stage, and both ended SIGNOFF PASS with the release bars (29 and 30 checks passed, nothing pending) and passed every own check, in 113 minutes (run r3). Its figures are those in the table. The whole sign-off runs s6 and s7 judged the ECO stage's first form, which padded about 1,500 more hold cells into each revision, and `runs/signoff.csv` holds their figures, within 2% of r3's.

Release 1.0 is commit 504789b (run r2). It had no spare cells and no ECO stage, its hold at FF was +9.3 ps in the base and +4.8 ps in the final revision, and its final revision could starve a ready signal put under endless full traffic (run w2).

RTL freeze is at commit 5ebc224, and the outline was set from the placed base revision at 44%: the die is 202.446 x 135.54 um (27,439.5 um2) and the core 200.286 x 133.38 um. The final revision's RTL and testbench changes are `eco/rtl.patch` and `eco/tb.patch`.

Closed: both revisions sign off in one outline and pin set with `signoff/pending` empty (run r3, and runs s6 and s7 before it), and the project's own checks pass on both final netlists (scan shift through all 32 chains, the four-state reset check, the floorplan and scan check, the pin and outline match, each also seen failing on a damaged input). Hold at FF is at least +11 ps in both revisions: the route stage repairs to 10 ps on extracted parasitics and the ECO stage (`flow/eco.tcl`) repairs the ends below 13 ps, about 40 cells in each revision, and says that nothing is left to repair when run again (run h3). Spare cells, about one in a hundred, are spread with the logic and tested in the scan chains (plan, Spare cells). The route stage stops if a macro is off the M5 tracks, and it did not stop on either revision. The final revision's wake pick takes turns since run w2, which a bench case checks. The final revision's specification had an independent review (`doc/design_review.rst`, rows R3), and its protocol is model-checked with signal lines (`model/README.rst`).

Open and weak:

- The base revision holds one write a cycle over 20,000 cycles but not over 200,000, where its fenced window fills the buffer and the rate falls to 0.997 (run w1). The final revision holds it over 200,000 cycles.
- The four-state simulator starts the clock unknown, so the bench's random draws fall one cycle earlier there than in Verilator and the same seed gives other traffic (run w1).
- One control mutant of the final revision survives. It cannot be reached from the ports (run s5 says why).
- The final revision's rate relies on pairing acknowledgements of windows that share a completion word. A workload whose windows never share one would fall behind at full rate (plan, Signal lines in the final revision), and coinciding signal lines of many windows cost about a round trip each time (interface specification, Full-line latency and rate).
- The Murphi pipeline model picks parked windows in fixed order and bounds no waiting time, so it could not see the starvation of run w2 (`model/README.rst`).
- The base revision's worst hold path at FF ends at a buffer macro whose hold time comes from its typical view, so its +11.3 ps is an estimate (run r3).
- The DRC deck checks 59 of 294 windows in each run. The epoch can alias after two core resets with a stale response in flight, which the interface specification forbids and no test covers (review rows M-4 and R2-6).

The design is one level, so there is no flat timing across a hierarchy to check.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage and mutant checks for both revisions side by side, the four-state reset check of both, the directed get payload test of the base revision with its failing case, then for the base revision synthesis, the layout flow through placement, the equivalence check of the placed netlist against the RTL, the scan shift through every chain, the early sign-off run on the placed DEF, and the floorplan and scan check. It took 12.5 minutes from a clean clone of commit 7c72e28.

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
