Runs
====

Each row is one run of the base revision that decided something, and its
record gives the details. The layout runs went through placement with repair
(``make place``), timed at the slow corner with ideal clocks, the func
constraints, 5% OCV and 30 ps of setup uncertainty. Area is the standard-cell
area with taps, and utilization is that area over the core less the macros.
Overflow is that of the global routing estimate at the end of the placement
stage, in tracks on gcell edges. Hold and DRC are judged only once the clock
tree is built and the design is routed, so they stand as not run here. A WNS
of 0 means that no endpoint fails, and the worst slack follows in
parentheses.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Core (um)
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - `s1 <s1_first_synthesis.rst>`_
     - synthesis
     - none
     - -183.8, then none failing
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `e1 <e1_first_equivalence.rst>`_
     - equivalence check
     - none
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `b1 <b1_grid_and_channels.rst>`_
     - power grid, then placement (both failed)
     - 193 x 129
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `p1 <p1_first_placement.rst>`_
     - placement
     - 193 x 129
     - -147.0
     - -672.3
     - not run
     - not run
     - not run
     - 10,423
     - 54.3%
   * - `p2 <p2_core_210x140.rst>`_
     - placement
     - 210 x 140
     - 0 (+52.5)
     - 0
     - not run
     - not run
     - not run
     - 10,502
     - 44.2%
   * - `p3 <p3_scan_enable_tree.rst>`_
     - placement
     - 210 x 140
     - 0 (+76.1)
     - 0
     - not run
     - not run
     - not run
     - 10,521
     - 44.3%
   * - `p4 <p4_base_placement.rst>`_
     - placement
     - 210 x 140
     - 0 (+71.2)
     - 0
     - not run
     - 2
     - not run
     - 10,521
     - 44.3%

   * - `p5 <p5_power_grid.rst>`_
     - placement
     - 210 x 140
     - 0 (+71.2)
     - 0
     - not run
     - 4
     - not run
     - 10,521
     - 44.3%

   * - `p6 <p6_grid_drc.rst>`_
     - placement
     - 210 x 140
     - 0 (+71.2)
     - 0
     - not run
     - 3
     - grid only, 0 beyond stock
     - 10,521
     - 44.3%

   * - `p7 <p7_floorplan_variations.rst>`_
     - placement, six settings
     - 210 x 140
     - 0 (+60.2 to +94.3)
     - 0
     - not run
     - 2 to 20
     - not run
     - 10,509 to 10,557
     - 44.2 to 44.4%

   * - `p8 <p8_outline_at_freeze.rst>`_
     - placement
     - 211.5 x 141
     - 0 (+68.2)
     - 0
     - not run
     - 1
     - not run
     - 10,576
     - 43.8%

   * - `p9 <p9_grid_near_macros.rst>`_
     - placement
     - 211.5 x 141
     - 0 (+68.2)
     - 0
     - not run
     - 6
     - grid only, 0 beyond stock
     - 10,576
     - 43.8%

   * - `p10 <p10_open_lines_16.rst>`_
     - placement
     - 200.3 x 133.5
     - 0 (+87.2)
     - 0
     - not run
     - 1
     - not run
     - 9,282
     - 44.1%

   * - `p11 <p11_macro_pins_on_tracks.rst>`_
     - placement (detailed route of p10 failed)
     - 200.3 x 133.5
     - 0 (+92.9)
     - 0
     - not run
     - 3
     - 1,079 before, not run after
     - 9,285
     - 44.1%

   * - `c1 <c1_clock_tree.rst>`_
     - clock tree, two trials
     - 211.5 x 141
     - 0 (+12.7)
     - 0
     - +5.5 at FF
     - not run
     - not run
     - 10,051
     - 41.6%

   * - `r1 <r1_macro_pin_access.rst>`_
     - detailed route (1,079 violations), then clean after the macros moved onto the M5 tracks
     - 200.3 x 133.5
     - 0 (+34.7)
     - 0
     - +10.0 at FF
     - 0
     - 1,079, then 0 router violations
     - not kept
     - not kept

   * - `p12 <p12_scan_enable_tree_names_and_slew.rst>`_
     - placement
     - 200.3 x 133.5
     - 0 (+88.9)
     - 0
     - not run
     - 19
     - not run
     - 9,334
     - 44.3%

   * - `f1 <f1_first_signoff.rst>`_
     - final layout, GDS and the whole sign-off
     - 200.3 x 133.5
     - 0 (+80.4)
     - 0
     - +5.3 at FF
     - 0 short of tracks (2 edges into the reserve)
     - 0 router violations, 0 beyond stock in the deck
     - 10,417
     - 49.5%

   * - `f2 <f2_signoff_pass.rst>`_
     - clean rebuild of f1 and the whole sign-off, SIGNOFF PASS
     - 200.3 x 133.5
     - 0 (+80.4)
     - 0
     - +5.3 at FF
     - 0 short of tracks (2 edges into the reserve)
     - 0 router violations, 0 beyond stock in the deck
     - 10,417
     - 49.5%

   * - `v1 <v1_views.rst>`_
     - hand-off views of the base layout of s4 and the final layout of q1, each read back
     - 200.3 x 133.5
     - 0 (+73.4 base, +39.1 final, in the flat read at SS)
     - 0
     - +8.7 base, +7.4 final, at FF in the flat read
     - not run
     - not run
     - 10,209 base, 10,789 final
     - 48.5% base, 51.3% final

   * - `h1 <h1_scan_hold.rst>`_
     - final layout with the scan chains in leaf order and hold repaired to 10 ps in the clock tree stage (trial 2a), beside the base, and the sign-off timing
     - 200.3 x 133.5
     - 0 (+70.9)
     - 0
     - +10.5 at FF, +9.3 in the sign-off timing
     - 0 short of tracks (1 edge into the reserve)
     - 0 router violations, deck not run
     - 10,209
     - 48.5%

   * - `m1 <m1_pin_match.rst>`_
     - final revision's layout of q1, die, core and every pin equal to the base's of s4
     - 200.3 x 133.5
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - `w1 <w1_sustained_workload.rst>`_
     - testbench workload on the RTL of both revisions, steady windows of 20,000 and 200,000 cycles (base fails its rate over 200,000)
     - none
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - `q1 <q1_final_layout.rst>`_
     - final revision routed, first with the old clock tree stage, then with the scan chains in leaf order
     - 200.3 x 133.5
     - 0 (+35.2 in the flow)
     - 0
     - +6.8 at FF in the flow
     - 0 short of tracks (2 edges into the reserve)
     - 0 router violations, deck not run
     - 10,789
     - 51.3%

   * - `s3, s4 <s4_base_signoff_leaf_order.rst>`_
     - whole sign-off of the base, on the f2 layout with the longer workload (s3), then relaid with the scan chains in leaf order (s4)
     - 200.3 x 133.5
     - 0 (+77.4)
     - 0
     - +9.3 at FF
     - 0 short of tracks (1 edge into the reserve)
     - 0 router violations, 0 beyond stock in the deck
     - 10,083
     - 48.5%

   * - `s5 <s5_final_signoff.rst>`_
     - whole sign-off of the final revision, SIGNOFF PASS
     - 200.3 x 133.5
     - 0 (+45.5)
     - 0
     - +4.8 at FF
     - 0 short of tracks (2 edges into the reserve)
     - 0 router violations, 0 beyond stock in the deck
     - 10,789
     - 51.3%

   * - `h2 <h2_hold_eco_trial.rst>`_
     - hold ECO trial on the routed final revision of s5, sign-off timing and routing only, not adopted
     - 200.3 x 133.5
     - 0 (+43.5)
     - 0
     - +12.2 at FF
     - not run
     - 0 router violations, deck not run
     - 10,897
     - 51.8%

   * - `r2 <r2_release.rst>`_
     - release: make signoff from a clean clone of 504789b, both revisions SIGNOFF PASS with the release bars
     - 200.3 x 133.5
     - 0 (+77.4 base, +45.5 final)
     - 0
     - +9.3 and +4.8 at FF
     - 0 short of tracks
     - 0 router violations, 0 beyond stock in the deck
     - 10,083 and 10,789
     - 48.5% and 51.3%

   * - `w2 <w2_wake_turns.rst>`_
     - final revision's wake pick found starving a ready signal put, fixed to take turns, bench case added
     - none
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `h3 <h3_eco_stage_hold_margin.rst>`_
     - ECO stage and 10 ps route repair in both revisions, first with padding (s6, s7), as released (r3)
     - 200.3 x 133.5
     - 0 (+72.8 base, +73.1 final)
     - 0
     - +11.3 and +11.9 at FF
     - 0 short of tracks
     - 0 router violations
     - 10,179 and 10,845
     - 49.0% and 52.1%
   * - `s6 <s6_base_signoff.rst>`_
     - whole sign-off of the base with spare cells and the ECO stage, release bars, SIGNOFF PASS
     - 200.3 x 133.5
     - 0 (+72.9)
     - 0
     - +14.9 at FF
     - 0 short of tracks
     - 0 router violations, 0 beyond stock in the deck
     - 10,268
     - 49.4%
   * - `s7 <s7_final_signoff.rst>`_
     - whole sign-off of the final revision with the wake fix, spare cells and the ECO stage, SIGNOFF PASS, recorded
     - 200.3 x 133.5
     - 0 (+73.1)
     - 0
     - +14.4 at FF
     - 0 short of tracks
     - 0 router violations, 0 beyond stock in the deck
     - 10,938
     - 52.6%
   * - `r3 <r3_release.rst>`_
     - release 1.1: make signoff from a clean clone of 9fc95b6, both revisions SIGNOFF PASS with the release bars
     - 200.3 x 133.5
     - 0 (+72.8 base, +73.1 final)
     - 0
     - +11.3 and +11.9 at FF
     - 0 short of tracks
     - 0 router violations, 0 beyond stock in the deck
     - 10,179 and 10,845
     - 49.0% and 52.1%
   * - `w3 <w3_drain_queue_48.rst>`_
     - drain queue of 48 entries with the tracker held back when full, on the RTL of both revisions; base fails its workload over 20,000 cycles, not adopted
     - none
     - not run
     - not run
     - not run
     - not run
     - not run
     - 6,474 and 7,099 synthesized, against 7,777 and 8,396
     - not run

   * - `a1 <a1_power_area.rst>`_
     - power, area, clock trees and hold cells of release 1.1's routed layouts, read by four scripts; no layout run
     - 200.3 x 133.5
     - as r3
     - as r3
     - 9,516 and 9,394 hold cells
     - as r3
     - as r3
     - 10,179 and 10,845
     - as r3

   * - `g1 <g1_macro_clock_gates.rst>`_
     - each macro port clocked through its own clock gate, enabled by the port's enable; base power at the workload from 157.4 to 146.4 mW (run s8)
     - 200.3 x 133.5
     - as s8
     - as s8
     - as s8
     - as s8
     - as s8
     - as s8
     - as s8
   * - `c2 <c2_clock_tree_latency.rst>`_
     - tries on the clock tree of the base at the clock tree stage, and the tree adopted: wide clock gates copied by place, SLVT tree cells; clk at SS 192 to 222 ps after routing, against 238 to 258
     - 200.3 x 133.5
     - 0 (+65.2 at the clock tree stage)
     - 0
     - 2,424 hold buffers at the clock tree stage
     - not run
     - not run
     - not run
     - not run
   * - `h4 <h4_hold_cells_by_cause.rst>`_
     - hold cells by cause after the chains stitched by leaf net, the balanced macro clock gates and the shorter tree
     - 200.3 x 133.5
     - as s8
     - as s8
     - 4,386 and 4,215 hold cells, 46% and 45% of release 1.1
     - as s8
     - as s8
     - 9,893 and 10,601
     - as s8
   * - `a2 <a2_area_recovery.rst>`_
     - standard-cell area by kind after the changes of release 1.2, and power recovery tried at the clock tree stage (no change)
     - 200.3 x 133.5
     - as s8
     - as s8
     - as h4
     - as s8
     - as s8
     - 9,893 and 10,601, 2.8% and 2.3% below release 1.1
     - as s8
   * - `s8 <s8_base_signoff.rst>`_
     - whole sign-off of the base revision of release 1.2 from a clean clone of 71003b7, SIGNOFF PASS, recorded
     - 200.3 x 133.5
     - 0 (+87.2)
     - 0
     - +12.7 at FF
     - 0 short of tracks
     - 0 router violations, 0 beyond stock in the deck
     - 9,893
     - 47.6%

   * - `s9 <s9_final_signoff.rst>`_
     - whole sign-off of the final revision of release 1.2 from a clean clone of 71003b7, SIGNOFF PASS, recorded; the scan check's failing case mended
     - 200.3 x 133.5
     - 0 (+79.7)
     - 0
     - +11.5 at FF
     - 0 short of tracks
     - 0 router violations, 0 beyond stock in the deck
     - 10,601
     - 51.0%

   * - `r4 <r4_release.rst>`_
     - release 1.2: make signoff from a clean clone of 057af66, both revisions SIGNOFF PASS with the release bars
     - 200.3 x 133.5
     - 0 (+87.2 base, +79.7 final)
     - 0
     - +12.7 and +11.5 at FF
     - 0 short of tracks
     - 0 router violations, 0 beyond stock in the deck
     - 9,893 and 10,601
     - 47.6% and 51.0%
   * - `w4 <w4_long_workloads.rst>`_
     - testbench workloads of 200,000 cycles, seeds 1 to 8, in both simulators on release 1.2's RTL; the base fails its rate (0.997) in all 16 runs, and the final revision passes all 32, on windows 1 to 16 and on 16 windows in different counter words
     - none
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `a3 <a3_flop_sizes.rst>`_
     - scan flops above SDFHx1 by stage and by repair command: setup repair sizes them, hold repair none; flops held at SDFHx1 in the tree and route stages' setup repair tried on both revisions, not adopted
     - 200.3 x 133.5
     - as s8 (trial +74.4 and +68.3)
     - as s8
     - as s8 (trial +12.7 and +13.0 at FF)
     - as s8
     - as s8
     - as s8 (trial 9,833 and 10,621)
     - as s8
   * - `u1 <u1_surviving_mutants.rst>`_
     - the three surviving mutants of release 1.2 against the RTL at the ports: 104 of the final revision proved equivalent, 26 and 30 not proved and not caught
     - none
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `t3 <t3_bench_coverage_mutants.rst>`_
     - four bench cases on release 1.3's coverage holes and surviving mutants, one of them the 16 forced reads of rows R4-7 and M-5: lines and branches 99.76% and 99.64% (base), 99.79% and 99.51% (final), mutants 29 of 30 and 30 of 30, control 104 proved equivalent; the sync-first fault and base mutant 29 stay open
     - none
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `t2 <t2_review_cases.rst>`_
     - bench cases of the release 1.3 review findings with the specification's bounds for each revision (cda2b0d): release 1.3 passes every run of both revisions in both simulators, release 1.2 fails 1 base and 5 final runs, and each case fails on release 1.2 or a small fault, while two faults pass
     - none
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `t1 <t1_release_1_3_rtl.rst>`_
     - RTL of release 1.3 in three attempts: the final revision's wake path in the base (8.3% more logic, 0.9999 over 200,000 cycles), the base's own structure with the new rules (8 of 16 long runs fail), and the look-ahead join (all 48 long runs pass, 170 um2 more logic)
     - none
     - not run
     - not run
     - not run
     - not run
     - not run
     - synthesis only, 7,941 and 8,547 um2 of logic
     - not run
   * - `s10 <s10_base_signoff.rst>`_
     - whole sign-off of the base revision of release 1.3 from a clean clone of d3fb702, SIGNOFF PASS, recorded
     - 200.3 x 133.5
     - 0 (+62.3)
     - 0
     - +10.1 at FF
     - 0 short of tracks
     - 0 router violations, 0 beyond stock in the deck
     - 10,030
     - 48.2%
   * - `s11 <s11_final_signoff.rst>`_
     - whole sign-off of the final revision of release 1.3 from a clean clone of d3fb702, SIGNOFF PASS with the frozen pins and outline, recorded
     - 200.3 x 133.5
     - 0 (+65.3)
     - 0
     - +12.7 at FF
     - 0 short of tracks
     - 0 router violations, 0 beyond stock in the deck
     - 10,769
     - 51.8%
   * - `h5 <h5_route_hold_on_extraction.rst>`_
     - route stage repairs hold on extracted wires only, trial on the clock tree databases of s10 and s11
     - 200.3 x 133.5
     - 0 (+53.1 and +55.6 at the finishing stage)
     - 0
     - +13.0 at FF at the finishing stage, 4,072 and 4,302 hold cells
     - not run
     - 0 router violations
     - not run
     - not run
   * - `s12 <s12_final_signoff.rst>`_
     - whole sign-off of the final revision of release 1.3 laid out with run h5's route stage, from a clean clone of 505af64, SIGNOFF PASS with the frozen pins and outline, recorded
     - 200.3 x 133.5
     - 0 (+63.0)
     - 0
     - +12.8 at FF, 4,302 hold cells
     - 0 short of tracks
     - 0 router violations, 0 beyond stock in the deck
     - 10,717
     - 51.5%
   * - `s13 <s13_base_signoff.rst>`_
     - whole sign-off of the base revision of release 1.3 laid out with run h5's route stage, from a clean clone of 505af64; stopped by a full disk, eleven checks could not run
     - 200.3 x 133.5
     - not read
     - not read
     - 4,072 hold cells
     - not read
     - 0 beyond stock in the deck
     - 9,991
     - 48.1%
   * - `r5 <r5_release.rst>`_
     - release run of release 1.3 from a clean clone of 755bc21, both revisions SIGNOFF PASS with the release bars, own checks and the 48 long workloads pass
     - 200.3 x 133.5
     - 0 (+64.1 base, +63.0 final)
     - 0
     - +9.7 at FF in the base (aim +10 missed), +12.8 in the final; 4,072 and 4,302 hold cells
     - 0 short of tracks
     - 0 router violations, 0 beyond stock in the deck
     - 9,991 and 10,717
     - 48.1% and 51.5%
   * - `h6 <h6_eco_port_budget_reference.rst>`_
     - ECO stage reads the constraints again on its extracted wires, so the port budgets count from sign-off's reference register; both layouts from synthesis at b7ec348, sign-off's slack check only
     - 200.3 x 133.5
     - 0 (+64.1 base, +63.0 final)
     - 0
     - +11.7 at FF in the base, +12.8 in the final; 4,295 and 4,302 hold cells
     - not run
     - 0 router violations
     - 10,004 and 10,717
     - not run
   * - `r6 <r6_release.rst>`_
     - release run of release 1.3 from a clean clone of 1f235e6 with run h6's ECO stage, both revisions SIGNOFF PASS with the release bars and the lock, own checks and the 48 long workloads pass
     - 200.3 x 133.5
     - 0 (+64.1 base, +63.0 final)
     - 0
     - +11.7 at FF in the base, +12.8 in the final; 4,295 and 4,302 hold cells
     - 0 short of tracks
     - 0 router violations, 0 beyond stock in the deck
     - 10,004 and 10,717
     - 48.1% and 51.5%
   * - `u2 <u2_mutant_29.rst>`_
     - base mutant 29 against the RTL again: why no test can see it, a monitor over 44 runs and a directed case, and the equivalence flow at 24 cycles and 2,400 s proofs, which stay undecided
     - 200.3 x 133.5
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `l1 <l1_metal_change.rst>`_
     - metal change on release 1.3's routed layouts of both revisions in spare cells, seven change tables judged by the metal stage's own timing, the field's registers renamed for equivalence and a saturation fault found by sign-off
     - 200.3 x 133.5
     - 0 (+53.1 base, +55.4 final, stage's own timing)
     - 0
     - +13.0 at FF in both, stage's own timing; no cell added
     - not run
     - 0 router violations
     - 10,004 and 10,717
     - 48.1% and 51.5%
   * - `s14 <s14_metal_signoff.rst>`_
     - whole sign-off of both metal layouts in the working tree: base s14 (every check, record rows written from its figures) and final s15 SIGNOFF PASS with --record, own checks pass
     - 200.3 x 133.5
     - 0 (+64.1 base, +62.9 final)
     - 0
     - +12.3 at FF in the base, +12.8 in the final; no cell added
     - not run
     - 0 router violations, 0 beyond stock in the deck
     - 10,004 and 10,717
     - 48.1% and 51.5%
   * - `r7 <r7_release.rst>`_
     - release run of release 1.4 from a clean clone of e8e28e8: release 1.3's layouts rebuilt with run r6's DEF hashes, the metal change applied, both metal layouts SIGNOFF PASS with the release bars and the lock, own checks and views pass, 48 long workloads pass
     - 200.3 x 133.5
     - 0 (+64.1 base, +62.9 final)
     - 0
     - +12.3 at FF in the base, +12.8 in the final; no cell added
     - not run
     - 0 router violations, 0 beyond stock in the deck
     - 10,004 and 10,717
     - 48.1% and 51.5%
   * - `t4 <t4_release_1_5_rtl.rst>`_
     - RTL of release 1.5: bench cases for the three faults fail on release 1.4 and pass on the mends in both revisions; the final revision's hold at the queue head dropped (workload 0.889 to 0.898)
     - none
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `s16 <s16_release_1_5_signoff.rst>`_
     - both revisions laid out again and signed off in the working tree with --record, SIGNOFF PASS (28 and 29 passed), own checks and views pass
     - 200.3 x 133.5
     - 0 (+66.7 base, +72.8 final)
     - 0
     - +12.4 at FF in the base, +11.3 in the final
     - not run
     - 0 router violations, 0 beyond stock in the deck
     - 10,383 and 10,683
     - 49.9% and 51.3%
   * - `r8 <r8_release.rst>`_
     - release run of release 1.5 from a clean clone of 41aff61: both revisions SIGNOFF PASS with the release bars, own checks and views pass; CI from a clean clone beside it in 9.7 minutes
     - 200.3 x 133.5
     - 0 (+66.7 base, +72.8 final)
     - 0
     - +12.4 at FF in the base, +11.3 in the final
     - not run
     - 0 router violations, 0 beyond stock in the deck
     - 10,383 and 10,683
     - 49.9% and 51.3%
   * - `t5 <t5_release_1_6_rtl.rst>`_
     - RTL of release 1.6: ``stream_gets`` fails in eight of nine rounds on release 1.5's final revision and passes on the drain mark; holding every list (0.919) and the review's turn rule (0.934) dropped
     - none
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `s17 <s17_release_1_6_signoff.rst>`_
     - final revision laid out again and signed off in the working tree, first failing ``record`` on release 1.5's rows, then with --record, SIGNOFF PASS (29 passed), own checks and views pass
     - 200.3 x 133.5
     - 0 (+70.9 final)
     - 0
     - +12.7 at FF in the final
     - not run
     - 0 router violations, 0 beyond stock in the deck
     - 10,883 (final)
     - 52.3% (final)
   * - `r9 <r9_release.rst>`_
     - release run of release 1.6 from a clean clone of 1e5d97a: both revisions SIGNOFF PASS with the release bars, own checks and views pass; CI from a clean clone beside it in 14.3 minutes
     - 200.3 x 133.5
     - 0 (+66.7 base, +70.9 final)
     - 0
     - +12.4 at FF in the base, +12.7 in the final
     - not run
     - 0 router violations, 0 beyond stock in the deck
     - 10,383 and 10,883
     - 49.9% and 52.3%
   * - `t6 <t6_release_1_7_rtl.rst>`_
     - RTL of release 1.7: ``signal_gets`` and ``turn_bound`` fail on release 1.6's final revision and pass with separate tag table read addresses and the turn budget; forcing the rest of a spent turn changed after review row RT-1
     - none
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `s18 <s18_release_1_7_signoff.rst>`_
     - final revision laid out again and signed off in the working tree with --record, first failing the design check on a thirteenth bench line, then SIGNOFF PASS (29 passed), own checks and views pass
     - 200.3 x 133.5
     - 0 (+68.3 final)
     - 0
     - +12.1 at FF in the final
     - not run
     - 0 router violations, 0 beyond stock in the deck
     - 10,743 (final)
     - 51.6% (final)
   * - `r10 <r10_release.rst>`_
     - release run of release 1.7 from a clean clone of d73f1da: both revisions SIGNOFF PASS with the release bars, own checks and views pass; CI from a clean clone beside it in 15.8 minutes
     - 200.3 x 133.5
     - 0 (+66.7 base, +68.3 final)
     - 0
     - +12.4 at FF in the base, +12.1 in the final
     - not run
     - 0 router violations, 0 beyond stock in the deck
     - 10,383 and 10,743
     - 49.9% and 51.6%

.. image:: placement.png
   :alt: placement of the base revision in run p11
