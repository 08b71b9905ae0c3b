# Contagem-FMA

Contagem-FMA is the fast memory access engine of a supercomputer NIC. Host cores store into 256 mapped windows through a 512-bit AXI4 slave port. The engine looks up each window's descriptor, merges partial stores into 64-byte lines in a write-combining buffer, and sends each closed line, get or atomic to the NIC fabric as one 640-bit request flit. Responses come back on a 128-bit channel and are counted per window, and a read on the host port is a sync that returns once its window has drained. It takes one host write and emits one request per cycle at 1.05 GHz on ASAP7, as one flat block with fifteen SRAM macros.

![Routed final revision, release 1.5](runs/routed_final.png)

## Targets and results

The engine comes in two revisions in one outline and pin set. The base revision signs off first. The final revision adds remote completion signaling: a window's descriptor marks one signal line, whose put carries a remote counter index and increment in header bits that the base reserves and issues only once every earlier request of its window has been acknowledged. It is a patch set in `eco/` on the base RTL, laid out from the base's floorplan database with the same scripts.

Release 1.5 mends three faults of release 1.4 in both revisions and lays both out again from the RTL, in the same outline and with every pin kept. A core reset and a configuration reset close together no longer split the descriptor handshake, because one flop decides whether they were a reset of both domains and every register that survives a reset of one domain acts on it. The reset epoch changes once at the end of each core reset alone, from signals that are synchronous to `clk`. A window whose wait behind a sync or a signal put has ended goes back to one request a cycle while its stores go on: parked lists drain at one item a cycle in both revisions, and in the base revision a request that need not wait holds at the queue head until its window's list has drained. Release 1.4's field and ID (REMOTE_ERRORS[17:16], ID 0x464D4111 and 0x464D4112) are now part of `rtl/` and `eco/rtl.patch`. Both revisions ended SIGNOFF PASS with the release bars in the release run r8 from a clean clone of commit 41aff61, and the figures below come from that run.

| Target | Specification | Base | Final | Run |
|---|---|---|---|---|
| Core clock | 1.05 GHz (952 ps) at SS, 0.63 V, 100 C; the block keeps 48 ps for flat timing | setup +66.7 ps | setup +72.8 ps | r8 |
| Hold | met at FF and SS, 8 ps uncertainty; the block keeps 10 ps at FF for flat timing | +12.4 ps at FF, +36.3 ps at SS | +11.3 ps at FF, +20.3 ps at SS | r8 |
| AXI4-Lite clock | 525 MHz, core clock divided by two | timed with `clk`, no clock groups | same | r8 |
| Port delays | host 380 ps, request 430 ps, response 380 ps, AXI4-Lite 950 ps | met, port register spread 9.6 ps | met, port register spread 13.8 ps | r8 |
| Scan shift | 100 MHz | setup +1,617 ps | setup +1,614 ps | r8 |
| Full scan | every flop but the reset synchronizers | 32 chains of 192 to 529 flops, shifted through every chain | 32 chains of 192 to 537 flops, shifted through every chain | r8 |
| Clock gating | wide registers gated | register clock gates copied by place, macro port gates | same | c2 |
| Vt mix | SLVT at most 32% of cells | 4.8% | 5.4% | r8 |
| Outline | 3:2, long edge south, 44% at RTL freeze, final inside it | die 202.446 x 135.54 um, 49.9% routed | same die and core, 51.3% routed | r8 |
| Pins | host, request and response south in the neighbours' order, the rest north, same in both revisions | every pin and the outline equal to release 1.2's (`make pin-table`) | the same, and equal to the base's (`make pin-match`) | r8 |
| Layers | signals on M1 to M7 | no signal wire above M7 | same | r8 |
| Static IR drop | at most 2% per rail | 1.51% | 1.50% | r8 |
| Full-line latency | at most 12 cycles | 8 cycles | 8 cycles | r8 |
| Sustained writes | one per cycle, with signaling in the final revision | 1.000 over 20,000 cycles, and over 200,000 cycles with seeds 1 to 8 in both simulators | 1.000 over 20,000 cycles, and over 200,000 cycles with seeds 1 to 8 in both simulators on windows 1 to 16 and on 16 windows in 16 counter words | r8 |
| Writes after a sync | one per cycle again once the sync has returned (release 1.4: 0.167 base, 0.762 final) | 1.000 in relaxed, ordered and two-window streams | the same | t4 |
| Size | about 46,000 placed instances, 8% more in the final (estimates) | 60,672 after routing | 61,891 after routing | r8 |
| DRC, LVS | no class of error beyond a stock block's | 0 markers beyond stock, LVS clean | same | r8 |
| Power at the workload | within the goals of 149.5 and 150.1 mW | 144.4 mW | 145.9 mW | r8 |
| Coverage and mutants | no lower than release 1.4's | lines 99.77%, branches 99.66%, mutants 30 of 30 (control 20 of 20) | lines 99.79%, branches 99.68%, mutants 30 of 30 (control 19 of 20, survivor `launch_busy_final`) | r8 |

The SRAM timing views are typical only and the macro powers are the specification's estimates, so paths into the macros, power and static drop are estimates.

## Status

Release 1.5 is commit 41aff61: from a clean clone of it, `make signoff SIGNOFF_FLAGS=--release THREADS=8` built both revisions to GDS, and both ended SIGNOFF PASS with the release bars and passed every own check, including their views (run r8). `make long-workloads` passed all 48 runs of 200,000 cycles at 1.000 writes a cycle on its RTL. Commits after 41aff61 change only documents, run records, pictures and the pending list.

Release 1.4 is commit e8e28e8 (run r7). It changed only the wires of release 1.3's layouts, with spare cells, and its metal stage (`flow/metal.mk`, `flow/metal.tcl`, `flow/gds_layers.mk`), change tables and patches (`eco/metal/`) and its variants `base-metal` and `final-metal` stay in the tree as its record. They build and sign off only at commit e8e28e8, since `rtl/` and `eco/rtl.patch` now carry their change, and make stops with that message at later commits. Release 1.3 is commit 1f235e6 (run r6), release 1.2 commit 057af66 (run r4), release 1.1 commit 9fc95b6 (run r3) and release 1.0 commit 504789b (run r2).

RTL freeze is at commit 5ebc224, and the outline was set from the placed base revision at 44%: the die is 202.446 x 135.54 um (27,439.5 um2) and the core 200.286 x 133.38 um. Release 1.2 changed the RTL of both revisions in the memory wrappers, release 1.3 in the packet builder, the response path and the drain queue, release 1.4 in the response unit and the configuration registers, and release 1.5 in the reset logic (`fma_reset_join`), the configuration registers, the ingress, the packet builder and the response unit. The final revision's RTL and testbench changes are `eco/rtl.patch` and `eco/tb.patch`.

Closed in release 1.5: the three faults, each with a bench case that fails on release 1.4's RTL and passes now (`sync_stream`; `reset_overlap` and `reset_order`; `epoch_race`, whose race is set only in the build of `make epoch-race`, with `make epoch-race-bad` failing on release 1.4's epoch flops) (run t4); the bounds for two resets at the pins and the time at which the epoch and STATUS[2] change, in the interface specification and the integration notes; two independent reviews of the change (rows RR-1 to RR-4 and RS-1 to RS-5 of the design review); the constant-output allowance narrowed to `host_rdata[16]` to `host_rdata[511]`; the corrections to the interface specification and the integration notes on STATUS, closes of the least recently written line, reset edges, read-back, sync and descriptor edges and commits that meet `rst_n`; both layouts signed off and recorded (run s16) and the release run (run r8).

Open and weak:

- The final revision's mutant draw includes `launch_busy_final` among the control mutants, which no test can catch because it is equivalent at the ports; run u1 proved that on release 1.2's RTL, and a repeat on release 1.4's RTL ran out of time undecided.
- The equivalence tool gives no answer on routed netlists, so the routed layouts rest on sign-off's `equiv` and `rtl` checks (run l1).
- The race that `epoch_race` sets runs only in the special build of `make epoch-race`, because sign-off's bench may not reach inside the design; in sign-off's bench the case passes on release 1.4 too.
- In the final revision a window whose stores keep joining its list after its wait has ended keeps its parking entry while they go on; it takes one request a cycle, but its requests pay a join and a wake each, which share the tag table's read port with get and atomic responses. In the base revision two parked lists that become ready together while a request is held at the queue head take turns of one item, and D1 carries about two items in six cycles until they have drained (row RS-3).
- A configuration reset alone while a descriptor write is busy still carries the write out from staging registers that the reset may have cleared, as the interface specification states (row RR-2).
- A read that meets a clearing write, a core reset or an error response within two `clk` cycles can show REMOTE_ERRORS[17:16]'s new value with the count's old one. The interface specification states it, and no test reads in that window.
- Making every sync read go ahead of a forced completion read is not caught by the bench (runs t2 and t3).
- Three aims of release 1.2 stand in `signoff/pending`: the `clk` latency (224.7 and 218.6 ps against 190 ps), the standard-cell area against release 1.1 (10,383.5 and 10,682.8 um2 against 9,670 and 10,303 um2) and the spread at the final revision's port registers (13.8 ps against 11.9 ps; the base's 9.6 ps meets its 9.9 ps).
- Coinciding signal lines of many windows cost about a round trip each time (interface specification, Full-line latency and rate), and a fenced window keeps up only while it stores less often than once per round trip.
- The DRC deck checks 59 of 294 windows in each run. The epoch can alias after two core resets with a stale response in flight, or after a reset of both in mid-traffic, which the interface specification forbids and no test covers (review rows M-4, R2-6 and RR-3).

The design is one level, so there is no flat timing across a hierarchy to check.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage and mutant checks for both revisions side by side, the four-state reset check of both, the directed get payload test of the base revision with its failing case, the epoch race test of both revisions with its failing case, then for the base revision synthesis, the layout flow through placement, the equivalence check of the placed netlist against the RTL, the scan shift through every chain, the early sign-off run on the placed DEF, and the floorplan and scan check, and last seed 1 of each long workload in Verilator. It took 9.7 minutes from a clean clone of commit 41aff61, run on the build machine with an empty HOME while the release run r8 ran beside it.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both revisions, base then final: the layout from synthesis to the GDS, the whole sign-off run and the project's own checks (scan shift, reset check, floorplan check, pin table, views and their reading, and for the final revision the pin and outline match, with their failing cases); `SIGNOFF_FLAGS=--release` applies the release bars |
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
| `make epoch-race` | the bench's `epoch_race` in both revisions, built so that it sets the outcome of the race on the core reset's assertion inside the design |
| `make epoch-race-bad` | shows that test failing on a copy of the base RTL with release 1.4's epoch flops |
| `make mutant-equiv MUTANT=NAME` | compares a named edit of `tests/cases/mutants.tsv` with the RTL at the ports, by a search from reset and a proof over every reachable state; `make mutant-equiv-bad` shows the search finding an edit that the testbench catches |

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools described in `tools/README.rst` with their versions and the step each one runs. The ASAP7 platform is read from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file, `rtl/files.f` lists them |
| `eco/` | the final revision as patches to `rtl/` and `tb/`, and in `eco/metal/` release 1.4's metal patches, change tables and the DEF hashes of their start layouts, which build at commit e8e28e8 |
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
