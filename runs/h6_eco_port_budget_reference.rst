h6: the ECO stage's port budgets on the extracted tree
======================================================

Case
----

In the release run r5 the base revision's hold at FF was +9.7 ps in both
modes, 0.3 ps under the block's 10 ps (plan, Hold margin). Every end under
10.5 ps was a host write data register behind its ``host_wdata`` input. The
ECO stage had timed the worst of them, ``host_wdata[136]``, at +16.4 ps
after its repair, and 4.4 ps of the 6.7 ps between the two came from the
register that the port budgets count from: sign-off's was clocked 4.4 ps
earlier at FF than the ECO stage's (run r5, What missed).

Cause
-----

The constraints take the port budgets' reference register from the clock
arrivals at the moment they are read: the register nearest the mean arrival
of the tree. The ECO stage read its constraints once, before its first
extraction, so it picked that register on wire estimates; the parasitics
read afterwards changed the arrivals but not the pick. Sign-off reads its
constraints on its own extraction. Once the ECO stage reads them again
after the extraction, it times the same routed base layout (the route
stage's database is byte for byte that of run r5) at +10.0 ps at FF, with
``host_wdata[136]`` into write entry 1 the worst end, against sign-off's
+9.7 ps in run r5. Before, its worst end at FF had read +12.2 ps, and
``host_wdata[136]`` +16.4 ps.

The first trial did not find this. It repaired hold against a copy of the
constraints whose minimum input delays were moved 4, 5, 6 or 7 ps before the
clock edge, as run r5 proposed. That copy was read after the extraction, so
it carried both the new reference register and the extra margin, and the
ECO stage inserted 531, 559, 593 and 645 hold cells. With 7 ps, sign-off's
slack check read +12.9 ps of hold and +64.1 ps of setup (base only); the
other three were judged at the ECO stage alone. Reading the trial's log,
``host_wdata[136]`` started at +6.0 ps with the 4 ps copy, 10 ps below its
earlier figure and not 4, which led to the cause above.

Change
------

``flow/eco.tcl`` reads the constraints again after each extraction, before
the timing report and the repair, and again after the repair's extraction,
in one procedure with the propagated clocks and the free scan enable. No
margin changed: the ECO stage still repairs hold at FF to 13 ps and setup
at SS to 55 ps (``flow/settings.tcl``).

A second change came out of the same work. When the finishing stage ran
again, it emptied its folder and with it the GDS, and make did not write
the GDS again in the same call, since the DEF had no rule of its own. The
DEF and netlist now have an empty one, so make looks at them again after
the stage (``flow/late_stages.mk``); a small makefile showed the old rule
leaving the file out and the new one writing it.

Result
------

Both revisions were laid out from synthesis at commit b7ec348 and judged by
``signoff run --only slack`` (its own output folder, 4 threads):

=======================================  ===========  ===========  ===========  ===========
Figure                                   Base, r5     Base, h6     Final, r5    Final, h6
=======================================  ===========  ===========  ===========  ===========
ECO stage, worst hold at FF before (ps)  +12.2        +10.0        not read     +12.1
Hold cells added by the ECO stage        11           234          8            8
Hold cells in the routed layout          4,072        4,295        4,302        4,302
Standard cells by kind (um2)             9,991.4      10,004.3     10,716.5     10,716.5
Sign-off hold at FF, func and shift      +9.69        +11.69       +12.75       +12.75
Sign-off hold at SS                      +17.2        +16.9        +29.2        +29.2
Sign-off setup at SS, func               +64.1        +64.1        +63.0        +63.0
Routed DEF, SHA-256 (first 16)           c2684fd5...  21652ac7...  ef366613...  ef366613...
=======================================  ===========  ===========  ===========  ===========

The base's worst hold end at FF is now ``host_wdata[489]`` into write
entry 1 at +11.7 ps; the ECO stage had left it at 13.0 ps. The final
revision's routed DEF is byte for byte that of run r5: its ECO stage
repaired the same eight ends either way. The base's area figure is that of
``scripts/area_kinds.py`` (standard cells, taps and fill apart), which for
r5 is the sign-off figure of that run; hold cells are counted by the same
script. Sign-off's figures are those of its ``report.json``.

Not checked here: the whole sign-off and the own checks of the new base
layout, which the release run r6 makes.
