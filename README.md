# Contagem-FMA

Contagem-FMA is the fast memory access engine of a supercomputer NIC. Host cores store into 256 mapped windows through a 512-bit AXI4 slave port. The engine looks up each window's descriptor, merges partial stores into 64-byte lines in a write-combining buffer, and sends each closed line, get or atomic to the NIC fabric as one 640-bit request flit. Responses come back on a 128-bit channel and are counted per window, and a read on the host port is a sync that returns once its window has drained. It takes one host write and emits one request per cycle at 1.05 GHz on ASAP7, as one flat block with fifteen SRAM macros.

![Routed final revision, release 1.4](runs/routed_final.png)

## Targets and results

The engine comes in two revisions in one outline and pin set. The base revision signs off first. The final revision adds remote completion signaling: a window's descriptor marks one signal line, whose put carries a remote counter index and increment in header bits that the base reserves and issues only once every earlier request of its window has been acknowledged. It is a patch set in `eco/` on the frozen base RTL, laid out from the base's floorplan database with the same scripts.

Release 1.4 is the first metal revision of both revisions. It adds the status of the last error response as REMOTE_ERRORS[17:16] and the metal revision as ID[7:4] (0x464D4111 and 0x464D4112), and changes only wires and vias of release 1.3's routed layouts: spare cells carry the new logic, and every cell keeps its master and its place (plan, Metal revision 1). The RTL and bench changes are patches in `eco/metal/`, and the variants `base-metal` and `final-metal` build and sign off the result from release 1.3's layouts, which make rebuilds first and checks against their DEF hashes. The masks that change are M1 to M7 and V1 to V6; M1 changes only by the landing pads of the router's V1 vias. Both metal layouts ended SIGNOFF PASS with the release bars in the release run r7 from a clean clone of commit e8e28e8. The figures below come from that run unless another run is named.

| Target | Specification | Base | Final | Run |
|---|---|---|---|---|
| Core clock | 1.05 GHz (952 ps) at SS, 0.63 V, 100 C; the block keeps 48 ps for flat timing | setup +64.1 ps | setup +62.9 ps | r7 |
| Hold | met at FF and SS, 8 ps uncertainty; the block keeps 10 ps at FF for flat timing | +12.3 ps at FF, +17.7 ps at SS | +12.8 ps at FF, +29.5 ps at SS | r7 |
| AXI4-Lite clock | 525 MHz, core clock divided by two | timed with `clk`, no clock groups; the new field is read from `clk` into the `cfg_clk` read data in one `clk` period | same | r7 |
| Port delays | host 380 ps, request 430 ps, response 380 ps, AXI4-Lite 950 ps | met, port register spread 15.2 ps | met, port register spread 12.5 ps | r7 |
| Scan shift | 100 MHz | setup +1,687 ps | setup +1,627 ps | r7 |
| Full scan | every flop but the reset synchronizers | 32 chains of 190 to 519 flops with both used spare flops, shifted through every chain | 32 chains of 190 to 536 flops with both used spare flops, shifted through every chain | r7 |
| Clock gating | wide registers gated | 416 register clock gates (256 of them copies by place), 28 macro port gates | same | c2 |
| Vt mix | SLVT at most 32% of cells | 3.1% | 2.1% | r7 |
| Outline | 3:2, long edge south, 44% at RTL freeze, final inside it | die 202.446 x 135.54 um, 48.1% routed | same die and core, 51.5% routed | r7 |
| Pins | host, request and response south in the neighbours' order, the rest north, same in both revisions | every pin and the outline equal to release 1.2's (`make pin-table`) | the same, and equal to the base's (`make pin-match`) | r7 |
| Layers | signals on M1 to M7 | no signal wire above M7; the change touches M1 to M7 and V1 to V6 | same | r7 |
| Static IR drop | at most 2% per rail | 1.51% VDD, 1.26% VSS | 1.50% VDD, 1.11% VSS | r7 |
| Full-line latency | at most 12 cycles | 8 cycles | 8 cycles | r7 |
| Sustained writes | one per cycle, with signaling in the final revision | 1.000 over 20,000 cycles, and over 200,000 cycles with seeds 1 to 8 in both simulators | 1.000 over 20,000 cycles, and over 200,000 cycles with seeds 1 to 8 in both simulators on windows 1 to 16 and on 16 windows in 16 counter words | r7 |
| Size | about 46,000 placed instances, 8% more in the final (estimates) | 57,917 after routing, as in release 1.3 | 62,943 after routing, as in release 1.3 | r7 |
| DRC, LVS | no class of error beyond a stock block's | 0 markers beyond stock, LVS clean | same | r7 |

Release 1.4 holds the aims of its metal change as follows:

| Aim | Base | Final | Run |
|---|---|---|---|
| Start: release 1.3's routed layout, rebuilt, with run r6's DEF hash | 21652ac776489df3 | ef366613622b7ee6 | r7 |
| No cell added, removed, moved or resized (frozen with `base_layers` and `placement`) | frozen 7 of 7; the two spare flops that hold the field take the RTL's names | the same | r7 |
| Masks that change (`make gds-layers`, which fails on any other layer) | M1 to M7, V1 to V6 | M1 to M7, V1 to V6 | r7 |
| Spare cells used and left | 32 used, 475 left | 81 used, 478 left | r7 |
| Setup at SS at least +48 ps in `func`, hold at FF at least +10 ps in both modes | +64.1 and +12.3 ps | +62.9 and +12.8 ps | r7 |
| Power at the workload within the goals (149.5 and 150.1 mW) | 143.5 mW | 146.1 mW | r7 |
| SLVT at most 32%, static drop at most 2% per rail | 3.1%, 1.51% | 2.1%, 1.50% | r7 |
| Equivalence of the metal netlist with the changed RTL | `equiv` and `rtl` pass | `equiv` and `rtl` pass | r7 |
| Coverage no lower than release 1.3's (99.76% and 99.64% in the base, 99.79% and 99.51% in the final) | 99.76% and 99.65% | 99.79% and 99.68% | r7 |
| Mutants caught as in release 1.3 (29 of 30 in the base, 30 of 30 in the final) | 29 of 30, survivor 29 | 30 of 30, and 19 of 20 in control logic as in release 1.3: survivor 104, `launch_busy_final`, which run u1 proved equivalent at the ports on release 1.2's RTL | r7 |
| Views built and read in the release run | `make views` and `make read-views` pass | the same | r7 |

The SRAM timing views are typical only and the macro powers are the specification's estimates, so paths into the macros, power and static drop are estimates.

## Status

Release 1.4 is commit e8e28e8: from a clean clone of it, `make signoff SIGNOFF_FLAGS=--release` rebuilt release 1.3's layouts of both revisions, applied the metal change, and both metal layouts ended SIGNOFF PASS with the release bars and passed every own check, including their views, in 93 minutes, and `make long-workloads` passed all 48 runs of 200,000 cycles at 1.000 writes a cycle on the metal RTL (run r7). Its RTL is release 1.3's with `eco/metal/base_rtl.patch` or `eco/metal/final_rtl.patch`, and its layouts are those of the metal stage of run l1. Commits after e8e28e8 change only documents, run records, pictures and the CI rule that lists the design checks, which `make signoff` does not use.

Release 1.3 is commit 1f235e6: from a clean clone of it, `make signoff SIGNOFF_FLAGS=--release` built both revisions to GDS and both ended SIGNOFF PASS with the release bars and passed every own check, in 78 minutes, and `make long-workloads` passed all 48 runs (run r6). Its layouts are the start of release 1.4, and `make VARIANT=base final gds` (or `VARIANT=final`) still builds them.

Release 1.2 is commit 057af66: from a clean clone of it, `make signoff SIGNOFF_FLAGS=--release` built both revisions to GDS and both ended SIGNOFF PASS with the release bars and passed every own check, in 119 minutes (run r4), with setup +87.2 and +79.7 ps, hold at FF +12.7 and +11.5 ps and 146.4 and 145.8 mW at the workload. Its base revision took only 0.997 writes a cycle over 200,000 cycles (run w4). Release 1.1 is commit 9fc95b6 (run r3): both revisions SIGNOFF PASS with the release bars, with 157.4 and 158.0 mW at the workload, 9,516 and 9,394 hold cells and the `clk` tree 238 to 269 ps long at SS. Release 1.0 is commit 504789b (run r2). It had no spare cells and no ECO stage, its hold at FF was +9.3 ps in the base and +4.8 ps in the final revision, and its final revision could starve a ready signal put under endless full traffic (run w2).

RTL freeze is at commit 5ebc224, and the outline was set from the placed base revision at 44%: the die is 202.446 x 135.54 um (27,439.5 um2) and the core 200.286 x 133.38 um. Release 1.2 changed the RTL of both revisions in the memory wrappers, release 1.3 in the packet builder, the response path and the drain queue, and release 1.4 in the response unit and the configuration registers. The final revision's RTL and testbench changes are `eco/rtl.patch` and `eco/tb.patch`.

Closed in release 1.4: the field and the ID in the interface specification and the plan, with the independent review of the change and the metal procedure (rows MR-1 to MR-10 of `doc/design_review.rst`); the RTL of both metal revisions and bench cases for every status, clears, pairs, saturation and each reset in mid-traffic, each failing on release 1.3's RTL; the metal stage, which checks the start's DEF hash, connects spares by a change table of each revision, reroutes only the changed nets and moves no cell (run l1); the GDS layer comparison with its failing case; both metal layouts SIGNOFF PASS and recorded (runs s14 and s15); the spare counts of release 1.3's layouts (39 and 43 groups, not 38 and 42); the views built and read inside the release run; the release run (run r7).

Open and weak:

- Mutant 29 of the base revision, which drops a get from the buffer read that D2 repeats while P1 holds, is still neither caught nor proved. A written argument shows that the repeated read returns what the port already holds, every monitored run bore it out, and the proofs stayed undecided after 2,400 s (run u2).
- The final revision's mutant draw, in release 1.3 and 1.4 alike, includes mutant 104 (`launch_busy_final`) among the control mutants, which no test can catch because it is equivalent at the ports; run u1 proved that on release 1.2's RTL, and a repeat on release 1.4's RTL (a 40-cycle search with 1,500 s) ran out of time undecided.
- The equivalence tool gives no answer on routed netlists, release 1.3's included, so the metal layouts rest on sign-off's `equiv` and `rtl` checks (run l1).
- A read that meets a clearing write, a core reset or an error response within two `clk` cycles can show the field's new value with the count's old one. The interface specification states it, and no test reads in that window.
- Making every sync read go ahead of a forced completion read is not caught by the bench (runs t2 and t3).
- Three aims of release 1.2 stand in `signoff/pending`: the `clk` latency, the standard-cell area against release 1.1 and the spread at the port registers. The metal change leaves the clock tree and the cells as they were, so release 1.4 has release 1.3's figures there.
- Coinciding signal lines of many windows cost about a round trip each time (interface specification, Full-line latency and rate), and a fenced window keeps up only while it stores less often than once per round trip.
- The DRC deck checks 59 of 294 windows in each run. The epoch can alias after two core resets with a stale response in flight, which the interface specification forbids and no test covers (review rows M-4 and R2-6).

The design is one level, so there is no flat timing across a hierarchy to check.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage and mutant checks for both revisions and both metal revisions, two at a time, the four-state reset check of all four, the directed get payload test of the base revision with its failing case, then for the base revision synthesis, the layout flow through placement, the equivalence check of the placed netlist against the RTL, the scan shift through every chain, the early sign-off run on the placed DEF, and the floorplan and scan check, and last seed 1 of each long workload in Verilator on the metal revisions' RTL. It took 15.8 minutes from a clean clone of commit f7387ac, run on the build machine with an empty HOME while the release run r7 ran beside it.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both metal revisions of release 1.4, base then final: release 1.3's layout of the revision from synthesis to the GDS, the metal stage, the whole sign-off run and the project's own checks (scan shift, reset check, floorplan check, pin table, GDS layer comparison, views and their reading, and for the final revision the pin and outline match, with their failing cases); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make final gds` | the layout to the routed database and the GDS (`VARIANT=final` for the final revision of release 1.3, `VARIANT=base-metal` or `VARIANT=final-metal` for release 1.4, which builds release 1.3's layout first and checks its DEF hash) |
| `make gds-layers` | a metal revision's GDS against release 1.3's, layer by layer; `make gds-layers-bad` shows it failing on a copy with one cell moved by a site |
| `make views` | the hand-off views of a revision: GDS, LEF, timing models at three corners, netlist, SPEF and SDC |
| `make pin-match` | the final revision's outline and every pin against the base's routed layout |
| `make model` | the two Murphi models of the window protocol (outside CI, needs the Debian package rumur) |
| `make bench` | every testbench run in the simulator and in Verilator |
| `make long-workloads` | the three sustained workloads over 200,000 cycles, seeds 1 to 8, in both simulators, side by side with `-j`, on the RTL of the metal revisions |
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
| `eco/` | the final revision as patches to `rtl/` and `tb/`, and in `eco/metal/` the metal revisions' patches, change tables and the DEF hashes of their start layouts |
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
