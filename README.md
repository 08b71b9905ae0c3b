# Contagem-FMA

Contagem-FMA is the fast memory access engine of a supercomputer NIC. Host cores store into 256 mapped windows through a 512-bit AXI4 slave port. The engine looks up each window's descriptor, merges partial stores into 64-byte lines in a write-combining buffer, and sends each closed line, get or atomic to the NIC fabric as one 640-bit request flit. Responses come back on a 128-bit channel and are counted per window, and a read on the host port is a sync that returns once its window has drained. It takes one host write and emits one request per cycle at 1.05 GHz on ASAP7, as one flat block with fifteen SRAM macros.

![Routed final revision, release 1.3](runs/routed_final.png)

## Targets and results

The engine comes in two revisions in one outline and pin set. The base revision signs off first. The final revision adds remote completion signaling: a window's descriptor marks one signal line, whose put carries a remote counter index and increment in header bits that the base reserves and issues only once every earlier request of its window has been acknowledged. It is a patch set in `eco/` on the frozen base RTL, laid out from the base's floorplan database with the same scripts.

Release 1.3 changes how waiting requests are handled, so that both revisions take one write a cycle over long windows for any 16 windows (plan, Probes, wakes and completion reads). Both revisions keep a fenced window's parking entry to launch its next request at once, take turns among ready windows, and learn a parked window's completion count from its acknowledgements instead of a read that takes a response cycle. The base revision also joins a fenced request behind a launching queue head in the same cycle, and the final revision keeps its probe lane and caps a turn at 16 items. Both were laid out anew in release 1.2's outline and pins, with its floorplan, flow and scripts, and ended SIGNOFF PASS with the release bars in the release run r6 from a clean clone of commit 1f235e6. The figures below come from that run unless another run is named.

| Target | Specification | Base | Final | Run |
|---|---|---|---|---|
| Core clock | 1.05 GHz (952 ps) at SS, 0.63 V, 100 C; the block keeps 48 ps for flat timing | setup +64.1 ps | setup +63.0 ps | r6 |
| Hold | met at FF and SS, 8 ps uncertainty; the block keeps 10 ps at FF for flat timing | +11.7 ps at FF, +16.9 ps at SS | +12.8 ps at FF, +29.2 ps at SS | r6 |
| AXI4-Lite clock | 525 MHz, core clock divided by two | timed with `clk`, no clock groups | same | r6 |
| Port delays | host 380 ps, request 430 ps, response 380 ps, AXI4-Lite 950 ps | met, port register spread 15.2 ps | met, port register spread 12.6 ps | r6 |
| Scan shift | 100 MHz | setup +1,687 ps | setup +1,627 ps | r6 |
| Full scan | every flop but the reset synchronizers | 32 chains of 190 to 519 flops, shifted through every chain | 32 chains of 190 to 536 flops, shifted through every chain | r6 |
| Clock gating | wide registers gated | 416 register clock gates (256 of them copies by place), 28 macro port gates | same | c2 |
| Vt mix | SLVT at most 32% of cells | 3.1% | 2.1% | r6 |
| Outline | 3:2, long edge south, 44% at RTL freeze, final inside it | die 202.446 x 135.54 um, 48.1% routed | same die and core, 51.5% routed | r6 |
| Pins | host, request and response south in the neighbours' order, the rest north, same in both revisions | every pin and the outline equal to release 1.2's (`make pin-table`) | the same, and equal to the base's (frozen check and `make pin-match`) | r6 |
| Layers | signals on M1 to M7 | no signal wire above M7 | same | r6 |
| Static IR drop | at most 2% per rail | 1.51% VDD, 1.26% VSS | 1.50% VDD, 1.11% VSS | r6 |
| Full-line latency | at most 12 cycles | 8 cycles | 8 cycles | r6 |
| Sustained writes | one per cycle, with signaling in the final revision | 1.000 over 20,000 cycles, and over 200,000 cycles with seeds 1 to 8 in both simulators | 1.000 over 20,000 cycles, and over 200,000 cycles with seeds 1 to 8 in both simulators on windows 1 to 16 and on 16 windows in 16 counter words | r6 |
| Size | about 46,000 placed instances, 8% more in the final (estimates) | 48,638 synthesized, 57,917 after routing | 53,370 synthesized, 62,943 after routing | r6 |
| DRC, LVS | no class of error beyond a stock block's | 0 markers beyond stock, LVS clean | same | r6 |

Release 1.3 holds release 1.2's figures as follows:

| Aim | Base | Final | Run |
|---|---|---|---|
| Setup at SS at least +48 ps in `func`, hold at FF at least +10 ps in both modes | +64.1 and +11.7 ps | +63.0 and +12.8 ps | r6 |
| Power at the workload within the goals (149.5 and 150.1 mW) | 143.5 mW | 146.0 mW | r6 |
| Standard-cell area at most 2% above release 1.2's (10,090.8 and 10,812.5 um2) | 10,004.3 um2 (+1.1%) | 10,716.5 um2 (+1.1%) | r6 |
| Hold cells at most 4,758 and 4,697 | 4,295 | 4,302 | r6 |
| SLVT at most 32%, static drop at most 2% per rail | 3.1%, 1.51% | 2.1%, 1.50% | r6 |
| Coverage no lower than release 1.2's (lines and branches 99.74% and 99.41% in the base, 99.16% and 98.43% in the final) | 99.76% and 99.64% | 99.79% and 99.51% | r6 |
| Mutants caught as in release 1.2 (29 of 30 in each) | 29 of 30, survivor 29 (release 1.2's 26) | 30 of 30 | r6 |

The SRAM timing views are typical only and the macro powers are the specification's estimates, so paths into the macros, power and static drop are estimates.

## Status

Release 1.3 is commit 1f235e6: from a clean clone of it, `make signoff SIGNOFF_FLAGS=--release` built both revisions to GDS and both ended SIGNOFF PASS with the release bars and passed every own check, in 78 minutes, and `make long-workloads` passed all 48 runs of 200,000 cycles at 1.000 writes a cycle (run r6). It meets every aim of release 1.3 that sign-off and the own checks measure; three aims of release 1.2 stay pending (below). Its RTL is that of commit 7fbc7f7, and its layouts are those of the route stage of run h5 and the ECO stage of run h6. Commit 755bc21 (run r5) was an earlier candidate whose base kept only +9.7 ps of hold at FF.

Release 1.2 is commit 057af66: from a clean clone of it, `make signoff SIGNOFF_FLAGS=--release` built both revisions to GDS and both ended SIGNOFF PASS with the release bars and passed every own check, in 119 minutes (run r4), with setup +87.2 and +79.7 ps, hold at FF +12.7 and +11.5 ps and 146.4 and 145.8 mW at the workload. Its base revision took only 0.997 writes a cycle over 200,000 cycles (run w4). Release 1.1 is commit 9fc95b6 (run r3): both revisions SIGNOFF PASS with the release bars, with 157.4 and 158.0 mW at the workload, 9,516 and 9,394 hold cells and the `clk` tree 238 to 269 ps long at SS. Release 1.0 is commit 504789b (run r2). It had no spare cells and no ECO stage, its hold at FF was +9.3 ps in the base and +4.8 ps in the final revision, and its final revision could starve a ready signal put under endless full traffic (run w2).

RTL freeze is at commit 5ebc224, and the outline was set from the placed base revision at 44%: the die is 202.446 x 135.54 um (27,439.5 um2) and the core 200.286 x 133.38 um. Release 1.2 changed the RTL of both revisions in the memory wrappers, and release 1.3 in the packet builder, the response path and the drain queue. The final revision's RTL and testbench changes are `eco/rtl.patch` and `eco/tb.patch`.

Closed in release 1.3: the cause of every long-workload failure (runs w2 and w4) and a bench that draws the same traffic in both simulators; `make long-workloads`, whose seed 1 of each of the three workloads runs in CI; the change, its independent review (rows R4-1 to R4-7 of `doc/design_review.rst`), its RTL in three attempts (run t1) and bench cases for every review row (run t2); equivalence of both netlists with the new RTL; new layouts of both revisions in release 1.2's outline and pins, held line for line to a pin table of release 1.2's routed base layout; the surviving mutants of release 1.2 against the RTL at the ports (run u1); the scan flops that setup repair sizes up (run a3, no change); `make views` and `make read-views` on both new layouts (run v1, last on run h6's layouts), with the integration notes' latency and timing-model tables from them; hold repair on extracted wires only, which brings the hold cells to 4,072 and 4,302 (run h5); bench cases that raise coverage above release 1.2's and catch every mutant of the final revision (run t3); the Murphi pipeline model brought to the design's pick and decided in every run (run m3); the ECO stage's port budgets counted on its extracted wires, which brings the base's hold at FF from +9.7 to +11.7 ps (run h6); the release run (run r6).

Open and weak:

- Mutant 29 of the base revision (release 1.2's 26), which drops a get from the buffer read that D2 repeats while P1 holds, is not caught by any test, and its equivalence at the ports is unproven: the equivalence tool gives no answer (run u1), and the project's miter stays undecided after a 24-cycle search and 400 s proofs (run t3).
- Making every sync read go ahead of a forced completion read is not caught by the bench: the eight sync slots keep syncs below one read cycle in two, so the fault moves the reads by at most 12 cycles, within bounds that leave 40 (runs t2 and t3).
- Three aims of release 1.2 stand in `signoff/pending` with the figures of release run r6: the `clk` latency, the standard-cell area against release 1.1 and the spread at the port registers.
- Coinciding signal lines of many windows cost about a round trip each time (interface specification, Full-line latency and rate), and a fenced window keeps up only while it stores less often than once per round trip.
- The DRC deck checks 59 of 294 windows in each run. The epoch can alias after two core resets with a stale response in flight, which the interface specification forbids and no test covers (review rows M-4 and R2-6).
- The views of release run r6's layouts were built and read in the working tree on the same DEFs (run v1), not in the release run.

The design is one level, so there is no flat timing across a hierarchy to check.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage and mutant checks for both revisions side by side, the four-state reset check of both, the directed get payload test of the base revision with its failing case, then for the base revision synthesis, the layout flow through placement, the equivalence check of the placed netlist against the RTL, the scan shift through every chain, the early sign-off run on the placed DEF, and the floorplan and scan check, and last seed 1 of each long workload in Verilator. It took 9.1 minutes from a clean clone of commit 105a08f, run on the build machine with an empty HOME.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both revisions, base then final, each from synthesis to the GDS, its whole sign-off run and the project's own checks (scan shift, reset check, floorplan check, pin table, and for the final revision the pin and outline match, with their failing cases); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make final gds` | the layout to the routed database and the GDS (`VARIANT=final` for the final revision) |
| `make views` | the hand-off views of a revision: GDS, LEF, timing models at three corners, netlist, SPEF and SDC |
| `make pin-match` | the final revision's outline and every pin against the base's routed layout |
| `make model` | the two Murphi models of the window protocol (outside CI, needs the Debian package rumur) |
| `make bench` | every testbench run in the simulator and in Verilator |
| `make long-workloads` | the three sustained workloads over 200,000 cycles, seeds 1 to 8, in both simulators, side by side with `-j` |
| `make pin-table` | a revision's routed outline and every pin against the table of release 1.2's routed base layout in `runs/`; `make pin-table-bad` shows it failing on a pin moved by one track |
| `make check-floorplan-bad` | shows the floorplan check failing on a damaged DEF |
| `make get-payload` | a directed test in which a get follows a full put line and must send its own beat and return address, with and without a wait for credits |
| `make get-payload-bad` | shows that test failing on a copy of the RTL in which a get is not read from the buffer |
| `make mutant-equiv MUTANT=NAME` | compares a named edit of `tests/cases/mutants.tsv` with the RTL at the ports, by a search from reset and a proof over every reachable state; `make mutant-equiv-bad` shows the search finding an edit that the testbench catches |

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
