# Contagem-FMA

Contagem-FMA is the fast memory access engine of a supercomputer NIC. Host cores store into 256 mapped windows through a 512-bit AXI4 slave port. The engine looks up each window's descriptor, merges partial stores into 64-byte lines in a write-combining buffer, and sends each closed line, get or atomic to the NIC fabric as one 640-bit request flit. Responses come back on a 128-bit channel and are counted per window, and a read on the host port is a sync that returns once its window has drained. It takes one host write and emits one request per cycle at 1.05 GHz on ASAP7, as one flat block with fifteen SRAM macros.

![Routed final revision, release 1.7](runs/routed_final.png)

## Targets and results

The engine comes in two revisions in one outline and pin set. The base revision signs off first. The final revision adds remote completion signaling: a window's descriptor marks one signal line, whose put carries a remote counter index and increment in header bits that the base reserves and issues only once every earlier request of its window has been acknowledged. It is a patch set in `eco/` on the base RTL, laid out from the base's floorplan database with the same scripts.

Release 1.7 changes the final revision alone. Woken items of parked lists read their attributes from one half of the tag table while get and atomic responses read the other, so the signaling workload keeps one write a cycle with gets or atomics of other windows, and a turn of woken items ends once its items have waited 64 cycles in all while another window waits, so the first request of a parked list leaves within 1,794 cycles whatever the traffic. The final revision was laid out again from the RTL in the base's outline with every pin kept, and the base revision's layout is release 1.5's. Both revisions ended SIGNOFF PASS with the release bars in the release run r10 from a clean clone of commit d73f1da, and the figures below come from that run. Release 1.6 (run r9) let a window go back to one request a cycle after its wait beside gets of another window, and release 1.5 (run r8) mended three faults of release 1.4 in both revisions.

| Target | Specification | Base | Final | Run |
|---|---|---|---|---|
| Core clock | 1.05 GHz (952 ps) at SS, 0.63 V, 100 C; the block keeps 48 ps for flat timing | setup +66.7 ps | setup +68.3 ps | r10 |
| Hold | met at FF and SS, 8 ps uncertainty; the block keeps 10 ps at FF for flat timing | +12.4 ps at FF, +36.3 ps at SS | +12.1 ps at FF, +21.0 ps at SS | r10 |
| AXI4-Lite clock | 525 MHz, core clock divided by two | timed with `clk`, no clock groups | same | r10 |
| Port delays | host 380 ps, request 430 ps, response 380 ps, AXI4-Lite 950 ps | met, port register spread 9.6 ps | met, port register spread 10.3 ps | r10 |
| Scan shift | 100 MHz | setup +1,617 ps | setup +1,633 ps | r10 |
| Full scan | every flop but the reset synchronizers | 32 chains of 192 to 529 flops, shifted through every chain | 32 chains of 192 to 537 flops, shifted through every chain | r10 |
| Clock gating | wide registers gated | register clock gates copied by place, macro port gates | same | c2 |
| Vt mix | SLVT at most 32% of cells | 4.8% | 5.9% | r10 |
| Outline | 3:2, long edge south, 44% at RTL freeze, final inside it | die 202.446 x 135.54 um, 49.9% routed | same die and core, 51.6% routed | r10 |
| Pins | host, request and response south in the neighbours' order, the rest north, same in both revisions | every pin and the outline equal to release 1.2's (`make pin-table`) | the same, and equal to the base's (`make pin-match`) | r10 |
| Layers | signals on M1 to M7 | no signal wire above M7 | same | r10 |
| Static IR drop | at most 2% per rail | 1.51% | 1.50% | r10 |
| Full-line latency | at most 12 cycles | 8 cycles | 8 cycles | r10 |
| Sustained writes | one per cycle, with signaling in the final revision | 1.000 over 20,000 cycles, and over 200,000 cycles with seeds 1 to 8 in both simulators | 1.000 over 20,000 cycles, and over 200,000 cycles with seeds 1 to 8 in both simulators on windows 1 to 16 and on 16 windows in 16 counter words, and on windows 1 to 16 beside 1 get, 4 gets or 2 atomics of another window in every 16 writes | r10, t6 |
| Parked request's wait | first request of a parked list within 1,794 cycles (base 264) of its window's last acknowledgement, whatever the traffic (release 1.6's final: 5,060 to 5,135 cycles beside a stream with one idle cycle in 61) | `turn_bound` runs in the final revision only | at most 1,096 cycles, turns of at most 81 cycles | t6 |
| Writes after a wait | one per cycle again once a sync has returned or a signal put has left (release 1.4: 0.167 base, 0.762 final; release 1.5's final: 0.683 to 0.980 with gets of another window; release 1.6's final: 0.961 to 0.975 in the signaling workload with gets or atomics) | 1.000 in relaxed, ordered and two-window streams, and after a sync of a put or a get window with 2, 4 or 6 gets in every 8 writes | the same, and after a signal put with 2, 4 or 6 gets in every 8 writes | t4, t5, t6 |
| Size | about 46,000 placed instances, 8% more in the final (estimates) | 60,672 after routing | 62,901 after routing | r10 |
| DRC, LVS | no class of error beyond a stock block's | 0 markers beyond stock, LVS clean | same | r10 |
| Power at the workload | within the goals of 149.5 and 150.1 mW | 144.4 mW | 145.9 mW | r10 |
| Coverage and mutants | no lower than release 1.4's | lines 99.77%, branches 99.66%, mutants 30 of 30 (control 20 of 20) | lines 99.79%, branches 99.69%, mutants 30 of 30 (control 19 of 20, survivor `launch_busy_final`) | r10 |

The SRAM timing views are typical only and the macro powers are the specification's estimates, so paths into the macros, power and static drop are estimates.

## Status

Release 1.7 is commit d73f1da: from a clean clone of it, `make signoff SIGNOFF_FLAGS=--release THREADS=8` built both revisions to GDS, and both ended SIGNOFF PASS with the release bars and passed every own check, including their views (run r10). `make long-workloads` passed all 48 runs of 200,000 cycles at 1.000 writes a cycle on its RTL (run t6). Commits after d73f1da change only the README, documents, run records and pictures. Release 1.6 is commit 1e5d97a (run r9) and release 1.5 commit 41aff61 (run r8).

Release 1.4 is commit e8e28e8 (run r7). It changed only the wires of release 1.3's layouts, with spare cells, and its metal stage (`flow/metal.mk`, `flow/metal.tcl`, `flow/gds_layers.mk`), change tables and patches (`eco/metal/`) and its variants `base-metal` and `final-metal` stay in the tree as its record. They build and sign off only at commit e8e28e8, since `rtl/` and `eco/rtl.patch` now carry their change, and make stops with that message at later commits. Release 1.3 is commit 1f235e6 (run r6), release 1.2 commit 057af66 (run r4), release 1.1 commit 9fc95b6 (run r3) and release 1.0 commit 504789b (run r2).

RTL freeze is at commit 5ebc224, and the outline was set from the placed base revision at 44%: the die is 202.446 x 135.54 um (27,439.5 um2) and the core 200.286 x 133.38 um. Release 1.2 changed the RTL of both revisions in the memory wrappers, release 1.3 in the packet builder, the response path and the drain queue, release 1.4 in the response unit and the configuration registers, release 1.5 in the reset logic (`fma_reset_join`), the configuration registers, the ingress, the packet builder and the response unit, release 1.6 in the final revision's packet builder, and release 1.7 in the final revision's packet builder and response unit. The final revision's RTL and testbench changes are `eco/rtl.patch` and `eco/tb.patch`.

Closed in release 1.7: the final revision keeps one write a cycle in the signaling workload with 1 get, 4 gets or 2 atomics of another window in every 16 writes, with the bench case `signal_gets`, which fails in all three rounds on release 1.6's final RTL (0.961 to 0.975) and passes now; the first request of a parked list leaves within 1,794 cycles again whatever the traffic, stated without the condition that release 1.6 had added, with the bench case `turn_bound`, which fails on release 1.6 with waits of 5,060 to 5,135 cycles and now gives at most 1,096 (run t6); `stream_gets` still passes all nine rounds; the independent review of the change (rows RT-1 to RT-6 of the design review, with RP-1 now closed); the final layout signed off and recorded (run s18) and the release run (run r10).

Closed in release 1.6: a window of the final revision whose wait has ended goes back to one request a cycle while get or atomic responses of other windows arrive, with the bench case `stream_gets`, which fails in eight of its nine rounds on release 1.5's final RTL and passes now (run t5); the independent review of the change (rows RP-1 to RP-3 of the design review); the final layout signed off and recorded (run s17) and the release run (run r9). The final revision's port register spread now meets its aim of 11.9 ps, so `signoff/pending` no longer lists it.

Closed in release 1.5: the three faults, each with a bench case that fails on release 1.4's RTL and passes now (`sync_stream`; `reset_overlap` and `reset_order`; `epoch_race`, whose race is set only in the build of `make epoch-race`, with `make epoch-race-bad` failing on release 1.4's epoch flops) (run t4); the bounds for two resets at the pins and the time at which the epoch and STATUS[2] change, in the interface specification and the integration notes; two independent reviews of the change (rows RR-1 to RR-4 and RS-1 to RS-5 of the design review); the constant-output allowance narrowed to `host_rdata[16]` to `host_rdata[511]`; the corrections to the interface specification and the integration notes on STATUS, closes of the least recently written line, reset edges, read-back, sync and descriptor edges and commits that meet `rst_n`; both layouts signed off and recorded (run s16) and the release run (run r8).

Open and weak:

- The Murphi pipeline model has neither the base revision's hold at the queue head (release 1.5) nor the final revision's launch behind a list's last item (release 1.6), separate tag table reads and turn budget (release 1.7), and `make model` was not run for these releases.
- The final revision's mutant draw includes `launch_busy_final` among the control mutants, which no test can catch because it is equivalent at the ports; run u1 proved that on release 1.2's RTL, and a repeat on release 1.4's RTL ran out of time undecided.
- The equivalence tool gives no answer on routed netlists, so the routed layouts rest on sign-off's `equiv` and `rtl` checks (run l1).
- The race that `epoch_race` sets runs only in the special build of `make epoch-race`, because sign-off's bench may not reach inside the design; in sign-off's bench the case passes on release 1.4 too.
- In the final revision a window whose stores keep joining its list after its wait has ended keeps its parking entry, and its requests pay a join and a wake each; the signaling workload needs those standing lists, because draining every list took it to 0.919 writes a cycle (run t5). The wakes and the get and atomic responses read different tag table halves only while every get and atomic in flight has a tag below 128; beyond that, responses of upper tags share a read port with the wakes again. No test runs that many, and the rate there was not measured.
- When a turn's budget of 64 waiting cycles is spent, up to five woken items go ahead of the queue head, and while the drain queue is full each costs a host write (row RT-1). None of the sustained workloads spends a budget (run t6), and no test measures the cost in traffic that does.
- The bounds on a parked request's wait do not count cycles in which no request can issue for want of a credit, a tag or room under OUTSTANDING (row RT-2); `turn_bound` checks the final revision's bound from the acknowledgement at the ports, in one arrangement of 16 full entries.
- In the base revision two parked lists that become ready together while a request is held at the queue head take turns of one item, and D1 carries about two items in six cycles until they have drained (row RS-3).
- A configuration reset alone while a descriptor write is busy still carries the write out from staging registers that the reset may have cleared, as the interface specification states (row RR-2).
- A read that meets a clearing write, a core reset or an error response within two `clk` cycles can show REMOTE_ERRORS[17:16]'s new value with the count's old one. The interface specification states it, and no test reads in that window.
- Making every sync read go ahead of a forced completion read is not caught by the bench (runs t2 and t3).
- Two aims of release 1.2 stand in `signoff/pending`: the `clk` latency (224.7 and 223.9 ps against 190 ps) and the standard-cell area against release 1.1 (10,383.5 and 10,743.1 um2 against 9,670 and 10,303 um2; the final revision lost 140.3 um2 against release 1.6 with the drain mark gone).
- Coinciding signal lines of many windows cost about a round trip each time (interface specification, Full-line latency and rate), and a fenced window keeps up only while it stores less often than once per round trip.
- The DRC deck checks 59 of 294 windows in each run. The epoch can alias after two core resets with a stale response in flight, or after a reset of both in mid-traffic, which the interface specification forbids and no test covers (review rows M-4, R2-6 and RR-3).

The design is one level, so there is no flat timing across a hierarchy to check.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage and mutant checks for both revisions side by side, the four-state reset check of both, the directed get payload test of the base revision with its failing case, the epoch race test of both revisions with its failing case, then for the base revision synthesis, the layout flow through placement, the equivalence check of the placed netlist against the RTL, the scan shift through every chain, the early sign-off run on the placed DEF, and the floorplan and scan check, and last seed 1 of each long workload in Verilator. It took 15.8 minutes from a clean clone of commit d73f1da, run on the build machine with an empty HOME while the release run r10 ran beside it.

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
