f1: the routed base revision and its first whole sign-off
==========================================================

This is the base revision at the RTL of 19:00 taken through every layout
stage (``make final gds``): placement of p12, the clock tree, routing with the
route stage hook, fill, and the GDS merge. The layout picture is
`routed.png <routed.png>`_.

Layout
------

The clock tree matched ``cfg_clk`` to ``clk`` with seven BUFx2 cells at the
``cfg_clk`` root, and the fifteen macros sit on leaf buffers of their own
(c1). Global routing used 24.7% of the resources and left two gcell edges one
track into the quarter that the layer adjustment keeps for detailed routing,
with no edge short of real tracks. Detailed routing ended with no violation
after the macros had moved onto the M5 tracks (r1). The stage hook then found
the routed design at +64.5 ps of setup and +7.7 ps of hold on extracted
parasitics, above both of its 5 ps margins, so it changed nothing.

===========================================  ===================
Figure (the flow's own extraction)           Value
===========================================  ===================
Setup, worst slack at SS                     +64.5 ps
Hold, worst slack (FF and SS)                +7.7 ps
``clk`` register latency at SS / FF          241-268 / 144-164 ps
``cfg_clk`` register latency at SS / FF      250-254 / 144-148 ps
``cfg_clk`` less ``clk`` at the transfers    +8.1 ps at SS, -2.2 ps at FF
Router violations after fill                 0
Cells and taps                               63,269 and 4,311
Cell and tap area, utilization               10,417 um2, 49.5%
===========================================  ===================

The latencies come from ``scripts/clock_report.tcl`` (``clocks.rpt`` of each
stage). Hold repair is the largest cost of the tree. The clock tree stage
added 7,099 hold cells and the route stage another 4,750, nearly all on the
scan paths between neighbouring flops of a chain, which took utilization from
44.0% at placement to 49.5%.

Sign-off
--------

``signoff run signoff/contagem_fma.toml --record -j 4`` on this layout:

Every check that reached a verdict passed on the design's side. Each one
printed FAIL only for its own pending row, which nothing failed under any
more, and those rows are now gone::

  PASS  size         2 of 2 items passed, 55 s
  FAIL  structure    7 of 8 items passed, 59 s
          fail pending/*: nothing fails under the pending row contagem_fma:structure: remove the row
  FAIL  equiv        6 of 7 items passed, 197 s
  FAIL  lvs          7 of 8 items passed, 408 s
  FAIL  rtl          6 of 7 items passed, 707 s
  FAIL  electrical   13 of 14 items passed, 1106 s
  FAIL  slack        42 of 43 items passed, 1108 s
  FAIL  routing      5 of 6 items passed, 1139 s
  FAIL  ir           2 of 3 items passed, 2130 s
  FAIL  gatesim      24 of 25 items passed, 2542 s
  FAIL  drc          3 of 4 items passed, 2840 s
          note: the deck ran on 59 of the die's 294 windows; --seed draws others
          note: 44581 markers lie in 16 rules that stock blocks break too, and are not judged

The same holds for placement, macros, grid, antenna (the kit has no antenna
rules), crossings, power, corners and parasitics. Worst slack as sign-off
timed it on its own extraction, from each mode's reports:

=====  ======  ===========  ==========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ==========
func   SS      +80.4        +17.0
func   TT      +252.0       +10.2
func   FF      +320.2       +5.3
shift  SS      +1,640       +17.0
shift  TT      +1,890       +10.2
shift  FF      +2,029       +5.3
=====  ======  ===========  ==========

Hold at FF is the narrowest figure, 5.3 ps on sign-off's extraction against
7.7 ps on the flow's.

Clocks, sdc, constrained, exceptions, mutants and goals passed as well, after
55 minutes. The verdict line read SIGNOFF FAIL only because of the pending
rows, which are all removed now. The run wrote its figures to
``runs/signoff.csv``, which later runs are held to::

  figures: bench_writes_per_cycle=1 bench_full_line_latency_cycles=8
  synth_cells=47122 die_area_um2=27440 core_area_um2=26714 cell_area_um2=10291
  wire_length_um=4.6896e+05 power_mw=153.43 period_ns=0.952
  setup_slack_ns=0.080406 hold_slack_ns=0.005312

Its ``report.json`` was not kept, because the next run into the same folder
empties it, so the lines above come from the run's own output. The DRC deck
ran on 59 of the die's 294 windows, as it does for a die of this size, so the
other windows are unchecked.

The static drop at the workload's power, fed over the M9 supply pins of the
block, is 10.8 mV on VDD (1.54%) and 9.3 mV on VSS (1.33%), within the 2%
limit. The macro powers are the specification's figures, so these are
estimates.

Earlier runs
------------

Two whole runs on earlier layouts of this revision were stopped once they had
shown what to fix. In the first, Yosys refused the final netlist, because the
``scan_en`` tree named each buffer and its output net alike (``Cannot add cell
`\scan_enable_l1_1' because a signal with the same name was already
created``), so rtl, structure, crossings and equiv could not run. The final
stage now renames such nets, and the scan stitching names them apart since
c125308. In the second, the electrical check found the upper nets of the
``scan_en`` tree at up to 670 ps of slew at SS against a limit of 320 ps, on 21
pins. The tree is dont_touch, so no repair reached it. The route stage now
frees it for the slew repair after global routing, and the tree's upper levels
are stronger since c125308.

Not checked here: scan shift through the chains and the reset check, which are
the project's own scripts outside this command.
