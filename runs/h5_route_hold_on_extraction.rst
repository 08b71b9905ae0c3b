h5: route stage hold repair on extracted wires only
==================================================

Release 1.3's final revision came out of runs s10 and s11 with 4,763 hold
cells, above its aim of 4,697, and the host write data inputs held 1,478 of
them against 864 in the base revision (run s11). This run looks at where the
route stage adds those cells, and moves its hold repair to the extracted
wires.

Cause
-----

The route stage repaired hold twice: first on global routes, right after its
setup repair, and again on extracted parasitics once the wires were routed.
In the final revision the first repair found 243 ends below the 10 ps margin
and added 1,320 cells, and the second found the worst end at -9.7 ps and
added 668 more. The host write data path shows what happened. Each of its
512 bits feeds the data registers of both write entries, and the clock tree
stage had already put shared hold cells on every bit. After global routing
the route stage gave most of the two registers of a bit a ``BUFx2`` each:

============================  ============  ==========  ==============
Host write data bits, final   Clock tree    Route       Cells a bit
============================  ============  ==========  ==============
Hold cells                    901           1,478       1.8 to 2.9
``BUFx2`` and ``BUFx4``       19            527
============================  ============  ==========  ==============

We timed the 1,024 entry data registers of the final revision at FF with
the func constraints three ways, from the clock tree stage's database with
placement estimates and with a fresh global route, and from run s11's routed
layout with its extracted parasitics:

=========================================  ==========  ============  ==========
Entry data registers, FF                   Placement   Global route  Extracted
=========================================  ==========  ============  ==========
Mean clock arrival (ps)                    133.7       143.2         119.8
Mean hold slack at D (ps)                  16.2        13.8          25.5
Ends below the 10 ps margin                0           118           0
=========================================  ==========  ============  ==========

On global routes the clock nets are priced by the layers they will take, and
they put these registers 10 to 23 ps later than extraction does, while the
reference register of the port budgets moves less. So the repair on global
routes buffered ends whose delay proved ample once the wires were in, and
those buffers stay, since no later step takes a hold cell out.

Change
------

The route stage keeps its setup repair on global routes, which still adds
the few hold buffers that its own changes need (32 and 120 here), and leaves hold to
the repair on extracted parasitics after detailed routing, which iterates
until the 10 ps margin holds (``flow/route.tcl``, and the stage hook named
in ``tools/README.rst``). The ECO stage still repairs hold at FF to 13 ps on
the final extraction. The plan's section "Hold margin" says so.

Result
------

The trial ran the changed route stage, the ECO stage and the finishing stage
by hand on the clock tree databases of runs s10 and s11 (commit d3fb702),
with 6 threads for the final revision and 4 for the base:

======================================  ==========  ==========  ==========  ==========
Figure                                  Base, s10   Base, h5    Final, s11  Final, h5
======================================  ==========  ==========  ==========  ==========
Hold cells after the clock tree stage   2,677       2,677       2,646       2,646
Inserted on global routes (log)         1,077       32          1,440       120
Inserted on extracted wires (log)       655         1,342       668         1,527
Hold cells after the route stage        4,420       4,061       4,756       4,294
Added by the ECO stage                  13          11          7           8
Hold cells in the routed layout         4,433       4,072       4,763       4,302
Worst hold at FF, finishing stage (ps)  +13.2       +13.0       +13.0       +13.0
Worst setup at SS, finishing stage      +51.6       +53.1       +58.0       +55.6
Router violations after routing         0           0           0           0
======================================  ==========  ==========  ==========  ==========

The cause script of run h4 splits the final revision's 4,302 cells as 1,823
on inputs from ports (1,987 before), 1,016 at macro inputs (1,121), 832 on
ends launched by a register, 593 on scan links and 38 at output ports. The
host write data bits keep 1,382 cells, since the repair on extracted wires
still gives many registers an ``HB1xp67`` of their own, so most of the saving
lies elsewhere in the block.

What was not checked here
-------------------------

These figures come from the stages' own timing, not from sign-off. The
layouts of release 1.3 are built with the change by the release run, whose
sign-off figures are given in its own record. The trial did not split the
saving by class for the base revision.
