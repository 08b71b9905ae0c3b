a1: where release 1.1's power and area go
=========================================

Release 1.1 (commit 9fc95b6, run r3) draws 157.4 mW at the workload in the
base revision and 158.0 mW in the final one, and holds 10,179.4 and
10,845.4 um2 of standard cells. The next release aims 5% lower on both, so
the base must reach 149.5 mW and 9,670 um2 and the final revision 150.1 mW
and 10,303 um2. This run splits both figures by kind of cell, looks at the
two clock trees and the hold cells, and ranks what each lever can give back.

Every table comes from one of four new scripts, run on the files that run r3
left in its clone's ``build/base`` and ``build/final``. Nothing was laid out
or signed off again. The layout scripts ran in the place-and-route tool with
four threads, one corner's libraries at a time (``flow/libraries.tcl`` with
``lib_corner`` set), since timing with both corners loaded mixes them.

Power by group
--------------

``scripts/power_groups.py`` reads sign-off's per-instance power at TT on the
workload (``signoff/full/power/instances.tsv``) and the fixed macro powers of
``signoff/contagem_fma.limits.toml``. It classifies each instance by master and
name, and stops on any instance that fits no group. Both revisions were
classified in full, and the sum matches sign-off's ``power_mw`` to the
microwatt::

  Sign-off's power_mw 157.351, this table 157.351, difference -0.000 mW

================================  ==========  =======  =======  =======  ===========  =======  =======  =======
Group (mW)                        Base cells  Dynamic  Leakage  Total    Final cells  Dynamic  Leakage  Total
================================  ==========  =======  =======  =======  ===========  =======  =======  =======
Clock tree buffers                1,338       5.720    0.005    5.725    1,310        5.792    0.005    5.797
Clock gates                       183         0.095    0.001    0.096    183          0.103    0.001    0.104
Registers, with their clock pins  15,808      15.118   0.044    15.162   16,361       15.563   0.046    15.608
Combinational logic               30,735      2.403    0.041    2.444    34,974       2.811    0.042    2.853
Hold cells                        9,516       1.619    0.004    1.623    9,394        1.461    0.005    1.466
Repair and port buffers           2,822       1.250    0.006    1.256    3,050        1.320    0.007    1.326
Spare and tie cells               883         0.050    0.000    0.051    861          0.056    0.000    0.056
Macros, Liberty                   15          80.063   1.933    81.996   15           79.870   1.933    81.804
Macros, fixed (limits file)       15                            49.000   15                             49.000
All                               61,300      106.317  2.034    157.351  66,148       106.976  2.039    158.015
================================  ==========  =======  =======  =======  ===========  =======  =======  =======

Taps and fill draw nothing and are left out of the counts. The clock tree row
holds the ``clkbuf_*`` buffers, the seven (base) and eight (final)
``cfg_clk_delay_*`` buffers and the fifteen macro leaf buffers. Together with
the clock gates it gives sign-off's ``clock_power_mw`` (5.820 mW in the
base). The per-instance table gives one internal power for a register, so its
clock-pin part can't be split off there, and the script says so.

We estimated it another way. The 6,890 base scan flops whose output never
switched during the workload draw a median of 1.26 uW each, which is almost
all clock-pin power of a register whose clock runs every cycle (the tenth
percentile, near zero, are registers behind idle clock gates). The 4,914 clk
registers and 382 cfg_clk registers that no clock gate covers would then
spend about 6.4 mW on their clock pins in the base and about 6.9 mW in the
final revision (5,299 clk registers). This is an estimate only.

Cell leakage is 0.1 mW in all. The rest of the 2.03 mW of leakage is the
macros'.

The macros take 131.0 mW, which is sign-off's ``macro_power_mw``. Their
Liberty part is 82.0 mW and the fixed part 49.0 mW (13 two-port macros at
3 mW, 4 mW for the 256x64 and 6 mW for the 256x128). Sign-off adds the fixed
part on top of its timer's power, which is why its internal, switching and
leakage figures add up to 108.35 mW and not to ``power_mw``. Of the Liberty
part, 79.1 mW is clock pins: every one of the 28 macro clock pins takes
1.345 pJ on each edge, 2.826 mW at 1.05 GHz.

The two trees
-------------

``scripts/tree_report.tcl`` reads the routed database
(``final/contagem_fma.odb``), the func constraints of the release and
sign-off's parasitics (``signoff/full/parasitics/SS.spef`` and ``FF.spef``,
which are the same extraction). It walks each clock from its port, level by
level, and stops on any cell that is neither a tree cell, a register nor a
macro. Arrivals are midway between early and late.

=============================  ================  ================  ================  ================
Figure                         Base clk          Base cfg_clk      Final clk         Final cfg_clk
=============================  ================  ================  ================  ================
Tree cells above a register    6 to 8            11                6 or 7            11
Buffers                        1,303             35                1,273             37
Clock gates                    183               0                 183               0
Sizes                          BUFx12f 329,      BUFx2 7,          BUFx12f 364,      BUFx2 8,
                               BUFx8 455,        BUFx12f 27,       BUFx8 318,        BUFx12f 1,
                               BUFx4 519         BUFx8 1           BUFx4 591         BUFx8 21, BUFx4 7
Registers                      15,464            382               16,021            382
Registers under no gate        4,914             382               5,299             382
Register latency, SS (ps)      241.3-260.0       245.9-250.8       251.4-273.4       266.6-269.5
Register latency, FF (ps)      145.5-160.7       139.8-146.2       152.6-174.0       149.4-155.7
Macro pin latency, FF (ps)     153.4-168.6                         159.4-179.6
Wire M2 / M3 / M4 (um)         5,245 / 8,604 /   153 / 180 / 65    5,116 / 9,152 /   135 / 177 / 67
                               7,413                               7,078
Wire M5 / M6 / M7 (um)         3,316 / 5,180 /   50 / 257 / 242    3,603 / 3,780 /   93 / 131 / 93
                               2,457                               2,321
Wire, all (um)                 32,215            946               31,049            696
=============================  ================  ================  ================  ================

The registers count includes the spare flops. The levels of the base clk tree
at FF read::

  level  cells sizes                                 min     mean      max registers      min     mean      max  macros
  5        164 25 BUFx12f, 1 BUFx8, 138 ICGx1       81.8    106.2    112.8         0        -        -        -       0
  6        411 166 BUFx12f, 176 BUFx4, 31 BUFx8,    99.1    121.7    135.4         0        -        -        -       0
               38 ICGx1
  7        760 116 BUFx12f, 259 BUFx4, 385 BUFx8   113.4    131.8    143.5      3624    146.8    150.7    160.7       7
  8        118 82 BUFx4, 36 BUFx8                  126.1    130.1    136.3     10551    145.5    152.3    157.9      21
  9          0                                         -        -        -      1289    146.2    149.4    153.7       0

The clock gates sit close to their registers. The gate is on average 2.3 um
(base) and 2.0 um (final) from the centroid of its registers, at most
14.0 um, and its farthest register is on average 26.6 um and 21.4 um away.
The 144 drain queue gates each drive 34 registers in a strip about 38 by 4 or
3 by 21 um (width by height). The clock tree is 3.7% of the power and 2.7% of the area, with
the gates, so it holds no large lever of its own. The cfg_clk tree still
carries its chain of seven or eight BUFx2 delay buffers (plan, Clocks and
resets).

Hold cells by cause
-------------------

``scripts/hold_cells.tcl`` reads the same database, constraints and
``FF.spef``. It follows each hold cell (HB cells and buffers named
``hold*``) through buffers and inverters to the pin it ends at. A cell whose
fanout ends at logic or at more than one kind of pin takes the endpoint of
the worst hold path through its output. A scan link counts as on one leaf
when both flops hang on the same clock net.

========================================  ==============  ==============
Cause                                     Base            Final
========================================  ==============  ==============
Scan link, flops on one leaf net          6, 0.3 um2      8, 0.5 um2
Scan link, flops on two leaf nets         3,435, 209.6    3,391, 207.5
Scan link from a ``scan_in`` port         76, 5.7         65, 5.2
Functional D pin, launched by a register  2,000, 127.7    1,908, 119.2
Functional D pin, launched at a port      2,133, 159.6    1,863, 145.2
Macro input                               1,866, 162.7    2,151, 180.7
Other (output ports)                      0               8, 0.6
All                                       9,516, 665.6    9,394, 659.0
========================================  ==============  ==============

For the D pins launched by a register the script times each end's worst hold
path at FF twice, with the derates and without them. The clock term (capture
late arrival less launch early arrival, less the common-path credit) without
derate is the real clock difference, and what the derates add to it is the
OCV share::

  Functional ends launched by a register: 1676 ends, worst hold path at FF (ps)
                                              min     mean   median      max
  clock difference without derate            -2.3      6.4      5.6     24.9
  OCV share of the hold requirement          -0.0      9.8     10.6     15.1
  hold slack                                 16.0     23.4     23.6     67.4
  OCV share of the clock term, summed over the ends: 60.4%

In the final revision the 1,467 such ends have a mean clock difference of
7.6 ps and a mean OCV share of 9.0 ps (54.2%). So the 5% derate asks for more
hold delay on these ends than the real skew does. Where the launch and
capture registers sit on different clocks (cfg_clk to clk), no part of the
clock path is common and the whole derate counts. Every one of these ends now
has at least 16 ps of hold slack, well above the 13 ps margin of the ECO
stage (plan, Hold margin).

Area by kind
------------

``scripts/area_kinds.py`` reads the routed DEF (``final/contagem_fma.def``)
and the cell sizes of the platform's LEF files, with the same classification
as the power table. Sign-off's ``cell_area_um2`` is every standard cell
including ties, with taps and fill left out, and the kinds add up to it
exactly::

  Sign-off's cell_area_um2 10179.4, standard cells here 10179.4, difference -0.00 um2

=============================  =================  =================
Kind (um2)                     Base               Final
=============================  =================  =================
Combinational logic            3,126.5 (30.7%)    3,578.3 (33.0%)
Registers                      5,769.8 (56.7%)    5,973.8 (55.1%)
Clock tree buffers             226.7 (2.2%)       216.7 (2.0%)
Clock gates                    48.0 (0.5%)        48.0 (0.4%)
Hold cells                     665.6 (6.5%)       659.0 (6.1%)
Repair and port buffers        267.5 (2.6%)       291.5 (2.7%)
Spare cells                    59.8 (0.6%)        66.1 (0.6%)
Tie cells                      15.4 (0.2%)        11.9 (0.1%)
Standard cells                 10,179.4           10,845.4
Taps, apart                    125.7              125.7
Fill, apart                    8,231.9            7,566.0
Macros, apart                  5,664.7            5,664.7
=============================  =================  =================

What the levers can recover
---------------------------

Power must fall by 7.9 mW in the base (157.4 to 149.5) and 7.9 mW in the
final revision (158.0 to 150.1). Standard-cell area must fall by 509 um2 in
the base (10,179 to 9,670) and 542 um2 in the final revision (10,845 to
10,303).

==============================================  ===============  ===============  ==============
Lever                                           Base (mW, um2)   Final (mW, um2)  Status
==============================================  ===============  ===============  ==============
Macro clock pins gated by their port enables    11.3 mW          12.7 mW          estimate
Registers under no clock gate                   up to 6.4 mW     up to 6.9 mW     upper bound
Clock tree buffers                              5.7 mW, 227 um2  5.8 mW, 217 um2  whole row
Hold cells, every cause                         1.6 mW, 666 um2  1.5 mW, 659 um2  whole row
Repair and port buffers                         1.3 mW, 268 um2  1.3 mW, 292 um2  whole row
Cell leakage (threshold voltage)                0.1 mW           0.1 mW           whole row
==============================================  ===============  ===============  ==============

Only the first lever reaches the power target on its own. Everything in the
standard cells together, clock tree and registers included, is 26.4 mW, and
no plausible change there recovers 7.9 mW. The macro estimate follows below.

For area no single row comes close. The hold cells are the largest row that
layout alone can shrink, and taking out 509 um2 of their 666 um2 would mean
removing three in four of them. Chains whose leaf groups are ordered so that
the later-clocked leaf launches (run h1, not tried) aim at the 210 um2 of
two-leaf scan links. The ends launched by a register carry at least 16 ps of
hold slack where 13 ps is the stage's margin, so some of their 128 um2 is
padding beyond need, but we did not measure how much. The port inputs
(160 um2) follow from the zero minimum input delay against the mean register
latency, and the macro inputs (163 um2) from the macros' 50 ps typical hold
time under the doubled derate. The only lever of the required size that we
know of is the 48-entry drain queue (plan, Area and size), measured at about
5,700 cells less. Its area was not measured, and it changes the architecture,
so it needs the same review as any such change.

Macro clock pins
----------------

Every two-port macro has ``rclk`` and ``wclk``, and the single-port macros
have ``clk``. Liberty charges 1.345 pJ per clock edge whether or not the port
is enabled, so each clock pin costs 2.826 mW at 1.05 GHz, 79.1 mW for the 28
pins. A clock gate in front of each pin, enabled by the port's own enable,
would charge only the enabled cycles.

The enable rates come from sign-off's activity file
(``signoff/full/activity/activity.tcl``), which its zero-delay simulation of
the routed netlist wrote for the workload (test=workload, full-line puts to
16 windows, no gets or atomics). In a zero-delay simulation the fraction of
time that an enable pin is high (the file's duty) equals the fraction of
clock edges at which the port is enabled. The saving of one pin is
2.826 mW times one less that fraction.

=================================  ========  ========  =========  =========
Macro port (enable pin)            Duty,     Duty,     Saving,    Saving,
                                   base      final     base (mW)  final (mW)
=================================  ========  ========  =========  =========
``u_tag_table_1`` read and write   0, 0      0, 0      5.652      5.652
``u_tag_table_0`` read             0.0025    0.345     2.819      1.850
``u_tag_table_0`` write            0.959     0.956     0.117      0.124
``u_issue_count`` read             0.962     0.627     0.106      1.055
``u_issue_count`` write            0.962     0.541     0.109      1.297
``u_complete_count`` read, write   0.962     0.957,    0.217      0.280
                                             0.944
``u_wcb_data_0`` .. ``_7`` read    0.961     0.956     0.883      0.994
``u_wcb_data_0`` .. ``_7`` write   0.959     0.956     0.935      0.994
``u_wcb_valid`` read and write     0.961,    0.956     0.227      0.248
                                   0.959
``u_desc_ctrl``, ``u_desc_addr``   0.959,    0.957     0.223      0.244
                                   0.962
All 28 pins                                            11.29      12.74
=================================  ========  ========  =========  =========

The tag tables carry most of it, since the workload has no gets or atomics
and the second table is never used. The buffer and counter ports are enabled
in 96% of the cycles, which is the workload's own rate (21,500 stores in
22,428 cycles), so their saving comes from the start and the end of the run
and would shrink in a longer one. The final revision's issue counter is read
and written in only 63% and 54% of the cycles, because a woken request reads
no issue count.

With gating, the base would draw about 146.1 mW and the final revision about
145.3 mW, below both targets. The tag tables alone give 8.6 mW in the base,
just enough, and 7.6 mW in the final revision, which is not. The 28 clock
gates themselves cost little (a clock gate draws about 0.45 uW in this
layout, 0.01 mW for 28), and their area is 28 ICGx1.

What was not checked
--------------------

The macro saving is an estimate. No gated layout was built, and the figures
assume that the gated edges cost the macro nothing, as its Liberty model
implies. A clock gate in front of a macro also delays its clock, which would
add hold cells on the macro inputs (already 163 um2 in the base). The enable
rates come from sign-off's gate-level activity, not from a run of our own,
and the RTL testbench was not run for this record. The registers' clock-pin
share is an estimate from registers whose outputs never switched. The
drain queue's area and the padding beyond need on the D-pin ends were not
measured.

The tree report first took the wire per layer from the router's wire length
report, which stopped printing after 1,000 nets. It now reads the routed
segments from the database. Its per-net lengths run up to about 1% below the
router's, which counts the segment ends that reach into the vias. The SS and
FF parasitics of sign-off are one extraction, so the two corners differ only
in their libraries.
