h3: the ECO stage and 10 ps of hold at FF
=========================================

Release 1.0 signed off with +9.3 ps of hold at FF in the base revision
(run s4) and +4.8 ps in the final one (run s5). The block is to keep 10 ps at
FF in each mode for flat timing in the chip (plan, Hold margin). This run
brought the margin in at two places. Upstream, the route stage's repair on
extracted parasitics now aims at 10 ps of hold, like the clock tree stage and
the repair on global routes, instead of 5 ps. After routing, the new ECO
stage (``flow/eco.tcl``) repairs hold at FF to 13 ps on the final
extraction and then setup at SS. Both revisions were built with it at commit
d801909 (the final revision again at 2502e69, with the wake fix of run w2),
and sign-off timed the base in its whole run s6 and the final revision in a
``--only slack,electrical`` run on the same layout that the release run
rebuilds.

Cause
-----

The worst path of s5 started at the port ``scan_in[21]``, whose minimum input
delay of 0 counts from the clock pin of a flop at the mean arrival, and ended
at a first flop of chain 21 clocked 28 ps later. The flow repaired such paths
to its margins, but each margin was judged on estimates that the next stage
took back. In the base revision of this run the route stage read hold at FF as
+10.0 ps on global routes and as -4.0 ps once the wires were detailed and
extracted, so nearly all of the repair that counts happens after detailed
routing::

    [INFO RCX-0910] Routed: setup slack 67.257, total 0.000, hold slack -4.018, pins at or over limits 0.
    [INFO RSZ-0032] Inserted 1659 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 67.539, total 0.000, hold slack 11.910, pins at or over limits 0.

With the route stage stopping at 5 ps, the final revision of s5 came out at
+6.8 ps by the flow's extraction and +4.8 ps at sign-off.

The ECO stage
-------------

The stage reads the func constraints against the built tree with ``scan_en``
free, extracts, and repairs hold with the HB delay cells allowed and 10 ps of
setup kept, then setup to 10 ps. Every older cell is locked while the new
ones are legalized. Its ``changes.txt`` of the two revisions:

==============================  ===================  ===================
Change                          Base                 Final
==============================  ===================  ===================
Cells added                     1,560 HB1xp67        1,628 HB1xp67
Cells resized                   16                   21
Older cells moved               0                    0
Nets routed again               3,055                3,221
Router violations after         0                    0
Run time                        about 1 minute       about 1 minute
==============================  ===================  ===================

Its report, flow extraction at SS and FF, worst slack of ``clk``:

==============================  ==========  ==========  ==========  ==========
Figure                          Base        Base        Final       Final
                                before      after       before      after
==============================  ==========  ==========  ==========  ==========
Setup at SS (ps)                +67.6       +67.6       +58.1       +58.1
Hold at FF (ps)                 +11.9       +15.1       +11.8       +15.1
Hold at SS (ps)                 +30.0       +36.4       +31.0       +31.0
==============================  ==========  ==========  ==========  ==========

The stage and sign-off on the same layouts:

==============================  ==========  ==========
Hold at FF (ps)                 Base        Final
==============================  ==========  ==========
ECO stage after the repair      +15.1       +15.1
Sign-off, func and shift        +14.9       +14.4
Difference                      0.2         0.7
==============================  ==========  ==========

So the stage reads at most 0.7 ps above sign-off here, against 1.8 ps on the
trial of run h2. The margin of 13 ps stays (plan, ECO stage). It could come
down to about 11 ps, which would save some of the hold cells, but that was
not tried.

Worst hold paths at FF after
----------------------------

Neither worst path is a repaired one any longer. Both are scan links between
two flops on one leaf buffer, which no stage repairs because they meet hold
with no help. The base revision's (sign-off, ns)::

    0.1418 ^ u_drain_queue.g_slot[111].entry[1]$_DFF_P_/CLK   leaf clkbuf_leaf_1__016947_
    0.1705 v u_drain_queue.g_slot[111].entry[3]$_DFF_P_/SI    clock-to-output 28.6 ps, wire 0.1 ps
    0.1664 ^ capture clock at entry[3]/CLK
    0.0080   clock uncertainty
   -0.0245   clock reconvergence pessimism
    0.0057   library hold time
    0.0149   slack (MET)

The final revision's runs from a spare flop into its neighbour in chain order
on ``clkbuf_leaf_113_clk``: launch at 149.9 ps, QN at 179.5 ps, capture at
172.9 ps, 8.0 ps of uncertainty, 23.0 ps of pessimism taken back and 7.2 ps of
hold time, +14.4 ps. Such a link carries only the flop's own clock-to-output
against the hold time and the uncertainty, about 13 to 15 ps at FF, so more
margin than that would take delay cells on links that pass today.

Figures against release 1.0
---------------------------

==================================  ===============  ===============  ===============  ===============
Figure                              Base, s4         Base, s6         Final, s5        Final, h3
==================================  ===============  ===============  ===============  ===============
Hold at FF, func and shift (ps)     +9.3             +14.9            +4.8             +14.4
Hold at SS (ps)                     +29.1            +37.3            +23.0            +30.2
Setup at SS, func (ps)              +77.4            +72.9            +45.5            +73.1
Cells after routing, taps apart     60,323           62,805           63,461           67,714
Utilization after routing           48.5%            49.4%            51.3%            52.6%
==================================  ===============  ===============  ===============  ===============

The base revision gained 2,482 cells, of which 532 are spare and tie cells,
1,560 are the ECO stage's and the rest came from the route stage's higher
margin and a different placement. Its setup at SS fell by 4.5 ps, within the
5 ps allowed, and its worst setup path is now a different one. The final
revision gained 4,253 cells over s5, of which 588 are spare and tie cells and
1,628 are the ECO stage's, and its RTL gained the wake register of run w2. Its
setup at SS rose by 27.6 ps with a new placement, which shows how far setup
at SS moves from one layout of this design to the next.

Not checked here: the cost of the margin in leakage, which sign-off's power
check counts only within the total, and a hold margin below 13 ps in the ECO
stage.
