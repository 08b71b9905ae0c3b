a3: scan flops sized up by repair
=================================

Release 1.2 left 755 scan flops of the base revision above ``SDFHx1`` after
routing, against 342 in release 1.1 (run a2). This run finds the repair that
sized them and asks whether hold repair used a larger flop where a delay cell
would do. All figures are from release 1.2's layouts of both revisions (runs
s8 and s9, rebuilt in run r4). We reran single stages from copies of their
input databases with 4 threads. The global placement, placement and clock
tree stages rerun this way wrote DEFs identical byte for byte to the
release's, so the reruns compare directly with the release databases.

Where the flops grow
--------------------

Flops above ``SDFHx1`` in the DEF of each stage (the stages between
``scan_swap`` and ``place`` that are not listed change no flop):

==================  ==================  ==============  ===================  ===============
Stage               Base, x2 / x3 / x4  Base, above x1  Final, x2 / x3 / x4  Final, above x1
==================  ==================  ==============  ===================  ===============
``scan_swap``       19 / 9 / 0          28              17 / 1 / 0           18
``global_place``    26 / 0 / 27         53              50 / 4 / 36          90
``place``           77 / 2 / 58         137             109 / 4 / 35         148
``cts``             300 / 55 / 58       413             342 / 68 / 154       564
``route``           557 / 128 / 70      755             633 / 78 / 146       857
``eco``, ``final``  557 / 128 / 70      755             633 / 78 / 146       857
==================  ==================  ==============  ===================  ===============

We then reran the base revision's global placement, placement, clock tree and
route stages with each repair command wrapped, so that the flops were
counted by master after each call (a script kept outside the project). Only
two commands changed a flop:

================  =============================================================  ========  ==========
Stage             Command                                                        Flops up  Flops down
================  =============================================================  ========  ==========
``global_place``  timing-driven global placement, with its slew and load repair  52        11
``place``         setup repair, margin 0                                         95        10
``cts``           setup repair, margin 20 ps                                     307       36
``route``         setup repair on global routes, margin 10 ps                    356       9
================  =============================================================  ========  ==========

The separate slew and load repairs of the placement, clock tree and route
stages, the clock tree builder, the hold repairs and the route stage's repair
on extracted parasitics sized no flop. The ECO stage resized no cell at all.
So hold repair is not the cause, and of the 810 times a flop went up a size,
758 were in setup repair.

Cause
-----

Before detailed routing, setup repair resizes cells across the whole design
for slack and area together, and not only on paths that miss its margin. In
the route stage no end was below the 10 ps margin (worst setup 56.8 ps at SS
on global routes), yet the repair resized 1,910 cells, 1,393 of them up, and
took the worst slack to 65.7 ps. In the clock tree stage one end was below
20 ps (at 9.1 ps), and the repair resized 4,712 cells, 1,922 of them up. The
flops are swept up with the rest.

Flop by flop, the larger size is not needed. On the ECO stage's database and
extraction we set each of the 755 flops back to ``SDFHx1`` alone and read the
worst setup and hold slack at its ``QN``, ``D`` and ``SI`` pins (in ps, the
first setup column as a median):

================  =====  =======================  =================  =================  ================
First sized by    Flops  Setup, as sized / as x1  Least setup as x1  Under 55 ps as x1  Least hold as x1
================  =====  =======================  =================  =================  ================
synthesis         27     162.6 / 81.5             -6.7               6                  13.7
global placement  32     185.6 / 154.2            45.0               1                  13.8
placement         67     198.5 / 185.3            80.8               0                  15.4
clock tree stage  294    403.9 / 376.7            41.6               1                  11.9
route stage       335    174.8 / 170.9            66.0               0                  12.0
================  =====  =======================  =================  =================  ================

Of the 696 flops first sized up by a setup repair, 695 would keep more than
the ECO stage's 55 ps of setup as ``SDFHx1``, and all 755 keep more than 10 ps
of hold. The median hold slack moves by 1.5 ps or less between the sizes. In the kit's Liberty an ``SDFHx2`` or ``SDFHx3`` with a light load
is a little slower than an ``SDFHx1`` at FF (33.4 and 37.9 ps against 31.5 ps
at 1.44 fF), so a larger flop could delay a short path, but no hold repair
chose one.

Flops held out of setup repair
------------------------------

We set ``SDFHx2``, ``SDFHx3`` and ``SDFHx4`` as dont_use for the setup repairs
of the clock tree and route stages alone, and freed them after each. A flop
could still go down to ``SDFHx1`` there and up in any other repair. The clock
tree, route, ECO and final stages ran from release 1.2's placement of each
revision, and sign-off's slack and electrical checks ran on the result. Both
passed, with no pin over its slew or capacitance limit.

==================================  =========  ==========  ==========  ===========
Figure                              Base, 1.2  Base, held  Final, 1.2  Final, held
==================================  =========  ==========  ==========  ===========
Flops above x1, clock tree stage    413        92          564         122
Hold cells, clock tree stage        2,538      2,534       2,594       2,579
Cell area, clock tree stage (um2)   9,709.8    9,703.1     10,457.0    10,431.5
Setup at SS, clock tree stage (ps)  +65.2      +52.7       +50.8       +48.0
Hold at FF, clock tree stage (ps)   +10.0      +10.0       +10.0       +10.0
Setup at SS, global routes (ps)     +65.7      +50.6       +64.9       +42.6
Flops above x1, after the ECO       755        92          857         121
Hold cells, after the ECO           4,386      4,330       4,215       4,692
Registers, after the ECO (um2)      5,780.0    5,765.7     5,987.8     5,967.7
Cell area, after the ECO (um2)      9,892.9    9,833.1     10,600.5    10,621.2
Setup at SS, sign-off (ps)          +87.2      +74.4       +79.7       +68.3
Hold at FF, sign-off (ps)           +12.7      +12.7       +11.5       +13.0
==================================  =========  ==========  ==========  ===========

Setup and hold at the stages are those of the ``clk`` group in each stage's
own timing report (``timing.rpt``, ``timing_global.rpt`` and the ECO stage's
``eco.rpt``). Hold cells and areas are from ``scripts/area_kinds.py``.

In the base revision the route stage's setup repair then found nothing to
gain and resized no cell, which is where most of the 59.8 um2 saved comes
from. In the final revision the same repair still resized 1,053 cells, and
the hold repair after it added 1,474 hold cells on global routes against 895
in the release. That revision ended 20.7 um2 larger. Setup at sign-off fell
by 12.8 ps in the base revision and by 11.4 ps in the final one.

Holding the flops in the placement stage's setup repair too was tried on the
base revision first. The placement and the tree changed with it (958 tree
buffers against 1,042), and the route stage ended with 5,015 hold cells,
9,921.4 um2 and +36.2 ps of setup on global routes, so that variant was
dropped.

Result
------

The flops are sized by setup repair along with every other cell, not by hold
repair, and none stands in for a delay cell. Keeping them at ``SDFHx1`` takes
14 to 20 um2 off the registers, but the hold cells that follow the route
stage's repairs move by more than that in either direction, and setup at
sign-off drops by 11 to 13 ps in both revisions. The flow is left as it is.

What was not checked
--------------------

Each revision was run once with the flops held, on one placement. How far the
hold cell count spreads between runs of the same flow was not measured, so the
two revisions are the only guide to it. Power was not read. The reading of
one flop at a time was not repeated with all of them set back together.
A setup repair limited to the paths that miss its margin, which would change
all kinds of cell and not only the flops, was not tried. Release 1.1's 342
flops were not traced by stage. The full sign-off was not run on the trial
layouts.
