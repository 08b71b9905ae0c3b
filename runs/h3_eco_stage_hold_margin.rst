h3: the ECO stage and 10 ps of hold at FF
=========================================

Release 1.0 signed off with +9.3 ps of hold at FF in the base revision
(run s4) and +4.8 ps in the final one (run s5). The block is to keep 10 ps at
FF in each mode for flat timing in the chip (plan, Hold margin). This run
brought the margin in at two places. Upstream, the route stage's repair on
extracted parasitics now aims at 10 ps of hold, like the clock tree stage and
the repair on global routes, instead of 5 ps. After routing, the new ECO
stage (``flow/eco.tcl``) repairs hold at FF to 13 ps on the final
extraction and then setup at SS. The stage was tried in two forms, first
with the repair's default padding (whole sign-off runs s6 and s7) and then,
as released, on the ends that miss the margin alone (release run r3).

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
+6.8 ps by the flow's extraction and +4.8 ps at sign-off. With 10 ps it comes
out at +11.9 ps (base) and +11.8 ps (final) before the ECO stage.

The ECO stage, first form
-------------------------

The stage reads the func constraints against the built tree with ``scan_en``
free, extracts, and repairs hold with the HB delay cells allowed and 10 ps of
setup kept, then setup to 10 ps. Every older cell is locked while the new
ones are legalized. In its first form the hold repair ran with its defaults,
which also pad ends that meet the margin narrowly::

    [INFO RSZ-9495] 475 endpoints meet hold too narrowly for coupling and variation. They are padded for up to 0.6 % of the area

==============================  ===================  ===================
First form, ``changes.txt``     Base                 Final
==============================  ===================  ===================
Cells added                     1,560 HB1xp67        1,628 HB1xp67
Cells resized                   16                   21
Nets routed again               3,055                3,221
Hold at FF, stage, before       +11.9 ps             +11.8 ps
Hold at FF, stage, after        +15.1 ps             +15.1 ps
Hold at FF, sign-off            +14.9 ps (s6)        +14.4 ps (s7)
==============================  ===================  ===================

Run again on the filled base layout of s6, the stage found no end below
13 ps but padded another 475 and added 461 cells, so it would never have said
that it had nothing to do. Almost all of its 1,560 cells were padding.

The ECO stage, as released
--------------------------

The hold repair now takes ``-hold_missed_only`` and repairs only the ends
below the margin. Run on the same routed databases:

==============================  ===================  ===================
Released form, ``changes.txt``  Base                 Final
==============================  ===================  ===================
Cells added                     40 HB1xp67           47 HB1xp67
Cells resized, older cells      0, 0                 0, 0
moved
Nets routed again               80                   94
Router violations after         0                    0
Hold at FF, stage, before       +11.9 ps             +11.8 ps
Hold at FF, stage, after        +13.1 ps             +13.1 ps
Hold at SS, stage, after        +33.6 ps             +28.3 ps
Setup at SS, stage, after       +67.6 ps             +58.1 ps
Run time                        under a minute       under a minute
==============================  ===================  ===================

Run again on its own result, the stage says so and changes nothing::

    [INFO RSZ-0033] No hold violations found.
    nothing to repair: no cell added, resized or removed, and no wire changed

Stage against sign-off
----------------------

==============================  ==========  ==========  ==========  ==========
Hold at FF (ps)                 Base, s6    Final, s7   Base, r3    Final, r3
==============================  ==========  ==========  ==========  ==========
ECO stage after the repair      +15.1       +15.1       +13.1       +13.1
Sign-off, func and shift        +14.9       +14.4       +11.3       +11.9
Difference                      0.2         0.7         1.8         1.2
==============================  ==========  ==========  ==========  ==========

So the stage reads at most 1.8 ps above sign-off here, as on the
trial of run h2, and the margin of 13 ps keeps sign-off above 10 ps (plan,
ECO stage).

Worst hold paths at FF
----------------------

In s6 and s7, with the padding, neither worst path was a repaired one. Both
were scan links between two flops on one leaf buffer, which no stage repairs
because they meet hold with no help. The base revision's (sign-off, ns)::

    0.1418 ^ u_drain_queue.g_slot[111].entry[1]$_DFF_P_/CLK   leaf clkbuf_leaf_1__016947_
    0.1705 v u_drain_queue.g_slot[111].entry[3]$_DFF_P_/SI    clock-to-output 28.6 ps, wire 0.1 ps
    0.1664 ^ capture clock at entry[3]/CLK
    0.0080   clock uncertainty
   -0.0245   clock reconvergence pessimism
    0.0057   library hold time
    0.0149   slack (MET)

Such a link carries only the flop's own clock-to-output against the hold time
and the uncertainty, about 13 to 15 ps at FF. As released, the worst paths
are those that the stage repaired to just over its margin:

* Base, +11.3 ps: ``u_packet_builder.d2_kind[2]`` into the read port of
  the buffer macro of lane 1, whose typical view asks for 50 ps of hold, so
  the figure is an estimate. Launch at 138.4 ps, arrival 242.3 ps, capture
  at 173.7 ps with 8.0 ps of uncertainty, 6.2 ps of pessimism taken back and
  50.0 ps of hold time.
* Final, +11.9 ps: a scan link of the request flit register,
  ``u_packet_builder.req_flit[166]`` to ``req_flit[162]``, arrival 187.6 ps
  against 175.7 ps required.

The ECO stage read both at 13.1 ps or more, so sign-off reads them 1.2 to
1.8 ps lower, and the margin holds them above 10 ps.

Figures against release 1.0
---------------------------

==================================  ===============  ===============  ===============  ===============
Figure                              Base, s4         Base, r3         Final, s5        Final, r3
==================================  ===============  ===============  ===============  ===============
Hold at FF, func and shift (ps)     +9.3             +11.3            +4.8             +11.9
Hold at SS (ps)                     +29.1            +29.9            +23.0            +29.6
Setup at SS, func (ps)              +77.4            +72.8            +45.5            +73.1
Cells after routing, taps apart     60,323           61,285           63,461           66,133
Utilization after routing           48.5%            49.0%            51.3%            52.1%
==================================  ===============  ===============  ===============  ===============

The base revision gained 962 cells, of which 532 are spare and tie
cells, 40 are the ECO stage's and the rest came from the route stage's higher
margin and a different placement. Its setup at SS fell by 4.6 ps,
within the 5 ps allowed. The final revision gained 2,672 cells over s5,
of which 588 are spare and tie cells and 47 are the ECO stage's, and its RTL
gained the wake pick of run w2. Its setup at SS rose by 27.6 ps with a new
placement, which shows how far setup at SS moves from one layout of this
design to the next.

Not checked here: the cost of the margin in leakage, which sign-off's power
check counts only within the total, and a hold margin below 13 ps in the ECO
stage.
