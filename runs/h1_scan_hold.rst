h1: hold repair on the scan links
=================================

Hold repair added 11,924 cells to the signed-off base layout, 7,166 in the
clock tree stage and 4,758 in the route stage. This run looks at why the scan
links need so many, and tries chains that are ordered along the leaf buffers
of the clock tree. Every run started from the placed database of f2 and used
four threads. The base flow at four threads gave the final DEF of f1 and f2
byte for byte (SHA-256 802225904c2d322f), so the base figures below are those
of the signed-off layout.

Where the hold cells go
-----------------------

Each hold cell was followed forward to the pin that it delays. On the final
layout of the base, 7,066 of the cells sit on scan links, 2,634 on functional
D inputs, 1,891 on macro inputs (write data pins above all) and 333 on
other pins. The scan links take 59% of the repair, which is less than the f1
record suggests.

Hold on the scan links before repair
------------------------------------

The clock tree stage was run without its hold repair, and hold at every scan
input was read at FF with placement parasitics. The shift constraints
(``scan_en`` high) and the func constraints with ``scan_en`` freed, as the
flow times them, give the same slack on every SI pin, since the hold check of
a link does not depend on the period.

There are 15,772 links between flops and 32 from the ``scan_in`` ports. The
slack of a flop link is::

  slack = clk-to-QN + wire - library hold - uncertainty - clock difference

where the clock difference is the late arrival at the capture flop less the
early arrival at the launch flop, less the pessimism removed on the clock path
that both share. On one leaf buffer the shared path runs down to the leaf, so
the clock difference is nearly zero. On two leaves it holds the real skew
between the branches and 5% of derate on each unshared branch.

Five links show the range (ps, FF). The unshared branches are the launch
and capture clock paths below the last buffer that both share.

======================================  ======  ========  ===========  =========  =====  ======
Link                                    clk-QN  Lib hold  Clock diff.  Unshared   Slack  Leaves
======================================  ======  ========  ===========  =========  =====  ======
``p1_data[276]`` to ``[271]``           33.0    6.3       0.0          0.3 / 0.3  +18.8  one
``slot_state[0][0]`` to ``[0][1]``      28.2    7.2       0.1          0.4 / 0.5  +13.0  one
``mask[3]`` to ``mask[50]``             35.6    6.0       14.1         48 / 62    +7.7   two
``p1_data[84]`` to ``i2_data[499]``     30.9    7.1       23.4         69 / 92    -7.5   two
``req_flit[463]`` to ``i2_strobe[33]``  30.1    7.2       24.8         103 / 128  -9.9   two
======================================  ======  ========  ===========  =========  =====  ======

Each row also pays the 8 ps uncertainty, and the wire adds under 0.3 ps. The
first two share their leaf buffer. The second is the worst such link in the
design, because its SDFHx4 switches fast. The last row splits at the first
level below the root (``clkbuf_1_0__f_clk``). Its capture flop is clocked
13.3 ps later, and the derate on 103 ps and 128 ps of unshared tree adds
another 11.5 ps.

=================================  =======  =========  =========  =========
Links                              Count    Under 0    Under 5    Median
=================================  =======  =========  =========  =========
On one leaf buffer                 6,266    0          0          +18.8
On two leaf buffers                9,506    612        2,466      +7.6
From a ``scan_in`` port            32       27         30         -18.1
=================================  =======  =========  =========  =========

Every flop link that misses joins two leaf buffers, and in every one of them
the capture flop is clocked later. The misses under 0 average 9.6 ps of skew
and 10.2 ps of derate, and 382 of them split at the first level below the
root buffer. The chains run down and up narrow half columns sorted by y,
while a leaf buffer drives about 13 flops in a patch of 6 by 5 um, so 60% of
the links cross from one leaf to another. The ``scan_in`` links miss because their
minimum input delay of 0 counts from the mean clock arrival.

At the 5 ps margin of the clock tree stage, 4,818 endpoints fall short: 2,496
scan inputs, 1,370 D inputs and 952 macro inputs. That is the 4,822 of the
repair's own count, and it took 7,099 cells.

Why routing adds 4,758 more
---------------------------

The same links were read again in the route stage, on global routing
parasitics, before its repair. Their slack moved by -0.02 ps on average,
and the clock difference by +0.17 ps, so the wires, detours and new clock
arrivals change little. No scan link was below 0 and 30 were below 5 ps.

The route stage repairs hold to a 10 ps margin, where the clock tree stage
stops at 5 ps. The links that the clock tree stage lifted just past 5 ps are
lifted again, and the route stage may not use the HB delay cells, so it does
so with BUFx2 and BUFx4. Before that repair 3,190 endpoints were under 10 ps
(2,424 scan inputs, 720 D inputs, 46 macro inputs) and only 35 under 5 ps. It
added 4,506 buffers, and the hold passes of the setup repair just before it
added 252. The router's hook then found +7.7 ps of hold and added nothing.

Trial: chains in leaf order
---------------------------

In the clock tree stage, after the ``cfg_clk`` root buffers and before any
repair, each chain keeps its flops and is ordered anew. The
two halves of a chain stay apart, and within a half the flops on one clock
net follow each other, in the order of their mean position, nearest first
within the group. The ``scan_in`` and ``scan_out`` ends stay where they were,
and the new order is written to the clock tree stage's chain table. Changes of
clock net along the chains fell from 9,518 to 3,525, and the flop to flop
distance grew from 28,333 um to 29,793 um.

A first version grouped each clock net over the whole chain. It cut the
changes to 2,321, but stretched the flop to flop distance to 82,394 um,
because a leaf's flops lie in both halves. Routed wire grew by 10%, one scan
link came out of detailed routing at -3.6 ps, and the hook then added 1,154
cells, for 7,577 in all. That version was dropped.

At the clock tree stage, 810 scan inputs were under 5 ps, against 2,496.

===========================================  ==================  ==================
Figure                                       Base                Leaf order
===========================================  ==================  ==================
Hold cells, clock tree stage                 7,166               4,661
Hold cells, route stage                      4,758               3,003
Hold cells, route hook                       0                   0
Hold cells on scan / D / macro / other       7,066 / 2,634 /     2,726 / 2,858 /
                                             1,891 / 333         1,825 / 255
Hold cells and their area                    11,924, 855 um2     7,664, 578 um2
Cells, cell and tap area                     63,269, 10,417 um2  59,014, 10,152 um2
Utilization                                  49.5%               48.2%
Setup / hold at the clock tree stage         +34.5 / +5.6        +38.5 / +6.0
func, setup / hold at SS                     +64.5 / +18.5       +74.1 / +15.4
func, setup / hold at FF                     +315.9 / +7.7       +321.2 / +6.3
shift, setup / hold at SS                    +1,617.4 / +18.5    +1,539.4 / +15.4
shift, setup / hold at FF                    +2,020.3 / +7.7     +1,971.4 / +6.3
Global route, edges into the reserve         2                   1
Global route, edges short of tracks          0                   0
Router violations, after fill                0, 0                0, 0
Routed wire                                  468,963 um          469,700 um
``clk`` register latency at FF               143.9-163.7 ps      143.9-162.9 ps
===========================================  ==================  ==================

Slacks are in ps, from the final stage's extraction, and TNS is 0 for both
setup and hold everywhere. The trial takes 4,260 hold cells and 277 um2 off the
layout, which is 1.3 points of utilization, and SI hold cells fall by 61%.
Worst hold at FF is 1.4 ps narrower, at three endpoints under 8 ps (two scan
inputs and one D input). In f1 the sign-off extraction found hold 2.4 ps below
the flow's, so the trial may land near +3.9 ps there. That is an estimate only.

The scan shift check passed on the routed netlist of the trial with the new
chain table (32 chains, 1,046 shifts, 17,700 ``scan_out`` bits). With the old
table it fails, as it must, so the check of a routed netlist needs the clock
tree stage's table.

The committed flow is unchanged by this run. Adopting the order means laying
out and signing off the base again.

What was not checked
--------------------

The whole sign-off did not run on the trial, nor the equivalence check of its
netlist. Chain order does not matter with ``scan_en`` low, but that was not
proved. The damaged-netlist scan check, power, static drop and the DRC deck
were not run either. Only the base revision was tried. The make rules that
pick the chain table were tried with ``make -n`` in a copy of the repository,
not in a clean build.

Some hold repair remains. The D and macro inputs now take 61% of the hold
cells, and this change does not touch them. The 5 ps and 10 ps margins of the
two stages still pad the same endpoints twice (972 scan inputs were under
10 ps before the route stage's repair). Ordering the leaf groups so that the
later-clocked leaf launches was not tried, and 780 links between leaves still
missed 5 ps at the clock tree stage.

Trial 2: one hold margin in both stages
---------------------------------------

Trial 1 left +6.3 ps of hold at FF in the flow. The chip will time the block
flat, where hold inside a block commonly reads 4 to 6 ps worse, so that is too
thin. In trial 2 the clock tree stage repairs hold to 10 ps, the margin of the
route stage, and still with the HB delay cells. The chains are ordered by leaf
as in trial 1, and the chain table came out the same. Variant b also lets the
route stage's repair on global routing use the HB cells, as the route hook
does. Both started from the placed database of f2 with four threads, and the
route stage sourced its hook as the flow does.

At the clock tree stage 4,891 endpoints were under 10 ps, and the repair added
5,684 cells where trial 1 added 4,661. Before the route stage's hold repair,
401 endpoints were under 10 ps at FF (306 D inputs, 82 scan inputs and 13
macro inputs), against 1,544 in trial 1, and only 17 were under 5 ps. The
route stage added 1,956 cells in variant a, 286 of them in the hold passes of
the setup repair. Variant b added 2,310, so the HB cells saved no cells there.
Its hold cells take 19 um2 less area in all than those of variant a.

In both variants the hook's extraction after detailed routing found one link
below zero, from ``scan_in[30]`` to ``u_cfg.write_word[3]`` (-1.2 ps in a and
-13.0 ps in b). On global routing parasitics the same link had been over
10 ps. The hook's repair then added 1,350 and 1,141 cells and brought worst
hold back to +10.5 and +9.1 ps, although it is set to a 5 ps margin, so once it
starts it pads far more than the one link. In trial 1 the hook found +6.3 ps
and added nothing. We did not trace why that port link lost so much in
detailed routing.

=========================================  ==============  ==============  ==============  ==============
Figure                                     Base (f2)       Trial 1         Trial 2a        Trial 2b
=========================================  ==============  ==============  ==============  ==============
Hold margin, clock tree / route stage      5 / 10          5 / 10          10 / 10         10 / 10
HB cells in the route stage's repair       no              no              no              yes
Hold cells, clock tree stage               7,166           4,661           5,684           5,684
Hold cells, route stage                    4,758           3,003           1,956           2,310
Hold cells, route hook                     0               0               1,350           1,141
Hold cells, all                            11,924          7,664           8,990           9,135
Buffers among them, not HB cells           4,827           3,085           2,009           330
Hold cells on scan / D / macro / other     7,066 / 2,634   2,726 / 2,858   3,189 / 3,541   3,250 / 3,669
                                           / 1,891 / 333   / 1,825 / 255   / 1,956 / 304   / 1,920 / 296
Hold cell area                             855 um2         578 um2         644 um2         625 um2
Cells                                      63,269          59,014          60,323          60,468
Cell and tap area                          10,417 um2      10,152 um2      10,209 um2      10,190 um2
Utilization                                49.5%           48.2%           48.5%           48.4%
func, setup at SS                          +64.5           +74.1           +70.9           +70.8
func, hold at FF / SS                      +7.7 / +18.5    +6.3 / +15.4    +10.5 / +28.2   +9.1 / +30.2
shift, setup at SS                         +1,617.4        +1,539.4        +1,553.8        +1,554.3
Global route, edges into the reserve       2               1               1               1
Router violations                          0               0               0               0
Routed wire                                468,963 um      469,700 um      469,663 um      469,419 um
``clk`` register latency at FF             143.9-163.7 ps  143.9-162.9 ps  144.1-162.8 ps  144.2-163.3 ps
=========================================  ==============  ==============  ==============  ==============

Slacks are in ps, from the final stage's extraction, and TNS is 0 for setup
and hold everywhere. Shift hold equals func hold in all four. The shift setup
rows of the trial 1 table first gave the worst path of the reset group. They
now give the worst of all groups, a path into ``u_window_lookup.i1_enabled``.

Hold as sign-off reads it
-------------------------

The sign-off timing ran on each layout with a scratch copy of the sign-off
configuration whose files name the trial's final DEF and GDS, from the
repository root with ``--only timing``. It extracts the layout again and times
it flat at SS, TT and FF. The base figures are those of the whole sign-off of
f2.

=========================================  ==============  ==============  ==============  ==============
Figure                                     Base (f2)       Trial 1         Trial 2a        Trial 2b
=========================================  ==============  ==============  ==============  ==============
Hold at FF, flow                           +7.7            +6.3            +10.5           +9.1
Hold at FF, sign-off                       +5.3            +3.3            +9.3            +8.8
Sign-off less flow                         -2.4            -3.0            -1.2            -0.3
Hold at TT, sign-off                       +10.2           +4.0            +17.8           +17.7
Hold at SS, sign-off                       +17.0           +9.8            +29.1           +28.3
func, setup at SS, sign-off                +80.4           +82.9           +77.4           +77.5
shift, setup at SS, sign-off               +1,640.4        +1,554.2        +1,575.8        +1,567.2
=========================================  ==============  ==============  ==============  ==============

The sign-off timing read trial 1 3.0 ps below the flow at FF, close to the
2.4 ps of f2, and left it +3.3 ps. Trial 2a lost only 1.2 ps and kept +9.3 ps,
and trial 2b kept +8.8 ps. The gap is not a fixed offset, so the flow's figure
alone can't stand for the sign-off's.

The worst hold endpoints at FF in the sign-off timing are input ports in every
layout. They are ``scan_in[13]`` into ``u_packet_builder.entry_ready[5]`` at
+3.3 ps and ``host_wstrb[0]`` at +5.2 ps in trial 1, and ``host_wdata[427]``
and ``host_wdata[423]`` at +9.3 and +9.6 ps in trial 2a. Between registers the
worst is +5.3 ps in trial 1 (``u_cfg.desc_ctrl[13]`` into the write data of
``u_desc_ctrl``) and +10.7 ps in trial 2a (a scan link in ``u_cfg``). The
slack check passed all 42 items on trial 1 and trial 2a. The runs were stopped
once their slack figures were written, so the clock and constraint checks of
the group did not finish on any trial, and trial 2b has no verdict of its
slack check. Its figures come from the timing reports of the run::

  PASS  slack        42 of 42 items passed, 714 s

Which margin to take
--------------------

The flow should take variant a for both revisions. That is the chain order of
trial 1 with the clock tree stage's hold repair at 10 ps. Against trial 1 it
costs 1,326 hold cells, 57 um2 of cell area and 0.3 points of utilization, and
it is still 2,946 cells and 1.0 point under the base. It moves hold at FF in
the sign-off timing from +3.3 ps to +9.3 ps, which leaves 3 to 5 ps after the
4 to 6 ps that a flat read in the chip may take. Variant b gave less hold,
more cells and a change to a second script, so it is not proposed. Its one
gain is 19 um2 of hold cell area.

The change to the committed flow is that of trial 1 with one more line, the
hold margin of the clock tree stage's repair. The committed flow is still
unchanged by this run, and adopting it means laying out and signing off both
revisions again.

What trial 2 did not check
--------------------------

Much of the margin of trial 2 came from the route hook's repair, which started
only because one port link missed hold after detailed routing. Had the hook
found 5 ps or more, as in trial 1, it would have added nothing, and that
layout was not built. A hook margin of 10 ps would start that repair on every
layout with a link under 10 ps after routing, but it was not tried. Setup at
SS fell from +74.1 ps to +70.9 ps in the flow, and from +82.9 ps to +77.4 ps
in the sign-off timing.

Only the timing group of the sign-off ran on the trials, and only on the base
revision, so the final revision needs its own reading. The equivalence check,
DRC, power and static drop were not run on trial 2. The scan shift check
passed on the routed netlist of trial 2a with the clock tree stage's chain
table (32 chains, 1,046 shifts, 17,700 ``scan_out`` bits) and failed with the
table of the stitching, as it must.
