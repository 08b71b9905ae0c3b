v1: the hand-off views read back
================================

``make views`` builds the views of a revision from its routed layout, and
``make read-views`` reads each of them back as the chip would. Both revisions
were read on the layouts of their latest sign-off runs: the base of run s4,
rebuilt with the scan chains in leaf order (DEF SHA-256 ccd694bfa503ad3a),
and the final revision's layout 2 of run q1 (f4d98a5de64dd80c), which run s5
signed off.

The base's views took 1.5 minutes in seven sessions of three threads (the
abstract, then one session for each mode and corner), and the reads took 3.5
minutes, most of it in the two flat timing runs of the netlist. The final
revision's views had already been written from the same layout right after it
was routed, so ``make VARIANT=final views`` found nothing to do, and its reads
took 4 minutes. In both revisions the netlist and GDS of the views are byte
for byte those of the layout.

Each timing model is written in a session that holds one corner's libraries
alone, so the fast model cannot pick up slow delays. The reads of the base
gave::

  LEF contagem_fma BLOCK 202.446 x 135.540 um, 2176 pins (2174 signal, supplies VDD VSS)
  LEF pin layers M5 M7 M9, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP
  LEF size and pin count equal those of the routed layout
  GDS top cell contagem_fma, 187 child cells, box (0.000 0.000 202.446 135.540) um, database unit 0.00025 um
  GDS top cell box equals the routed die
  MODEL func ss clock-to-output of req_valid 359.09 ps (contagem_fma_func_ss)
  MODEL func tt clock-to-output of req_valid 261.22 ps (contagem_fma_func_tt)
  MODEL func ff clock-to-output of req_valid 206.43 ps (contagem_fma_func_ff)
  NETLIST 60338 instances and 2174 ports linked, 0 constraints or parasitics unmatched
  NETLIST worst setup slack 73.4 ps and hold slack 28.3 ps at corner ss
  NETLIST 60338 instances and 2174 ports linked, 0 constraints or parasitics unmatched
  NETLIST worst setup slack 316.8 ps and hold slack 8.7 ps at corner ff

The final revision passed the same reads. Its LEF lines are the same, and the
rest differs as follows (the shift models give the same clock-to-output as the
func models in both revisions):

=========================================  ==============  ==============
Figure                                     Base (s4)       Final (q1)
=========================================  ==============  ==============
GDS child cells                            187             180
Instances linked (cells and macros)        60,338          63,476
``req_valid`` clock-to-output, SS (ps)     359.1           360.9
``req_valid`` clock-to-output, TT (ps)     261.2           261.0
``req_valid`` clock-to-output, FF (ps)     206.4           204.3
``clk`` clock tree path, SS (ps)           220.1 to 275.7  225.4 to 275.7
``clk`` clock tree path, FF (ps)           133.8 to 169.4  137.2 to 177.9
``cfg_clk`` clock tree path, SS (ps)       238.5 to 272.1  238.2 to 269.4
``host_wvalid`` hold at the pin, SS (ps)   149.3           168.5
``host_wvalid`` hold at the pin, FF (ps)   99.7            111.6
Flat read, setup and hold at SS (ps)       +73.4, +28.3    +39.1, +22.6
Flat read, setup and hold at FF (ps)       +316.8, +8.7    +289.2, +7.4
=========================================  ==============  ==============

The clock tree paths are read from the models at the smallest input slew,
rise and fall together. The flat read uses the layout's own extraction, so its
figures differ from sign-off's. For the base, sign-off found +77.4 ps of
setup at SS and +9.3 ps of hold at FF in run s4, so the flat read comes out
0.6 ps lower at FF. For the final revision sign-off found +45.5 ps and +4.8 ps
in run s5, and the flat read comes out 2.6 ps higher at FF, as it did on the
f2 base (2.4 ps).

The models are written from a copy of each mode's constraints without a
driving cell on the clock ports, so that the chip's clock buffer is never
counted into them. On the f2 layout we also wrote the func model at SS and FF
from the constraints as they stand. The clock tree path of ``clk``, the
clock-to-output of ``req_valid`` and the hold of ``host_wvalid`` came out the
same, and the two files differed only in the last digit of some pin
capacitances and table indices. That comparison was not repeated on the
present layouts.

The first read of the f2 views stopped at the corner order check, because the
check took the library name for the corner. The read script has printed mode
and corner as fields of their own since then.

Port timing between layouts
---------------------------

The port timing moves from layout to layout. The clock-to-output of
``req_valid`` at SS was 358.3 ps in the f2 base and is 359.1 ps in the s4
base. The final revision read 417.3 ps in its first layout (RTL patch after
8ddcfaf), 343.6 ps in layout 1 of run q1 and 360.9 ps in layout 2. In the first
layout the flop was clocked later, its output net was longer and the INVx1
that drives the pin switched more slowly:

=====================================  ===========  ==================
``req_valid`` at SS, flat read (ps)    Base (f2)    Final, first layout
=====================================  ===========  ==================
Clock at the flop                      276.2        285.6
Flop clock-to-output                   80.6         104.9
Output inverter                        59.1         87.1
Arrival at the pin                     419.7        483.2
Slack against the 430 ps budget        341.3        302.1
=====================================  ===========  ==================

The hold that the chip sees at the inputs moves as well. In layout 2 of q1
``host_wvalid`` needs 19 ps more hold at the pin at SS than in the s4 base.
Every output met
its budget in every layout, but the chip must be timed with the models of the
very layout that it takes.

Release 1.1 layouts
-------------------

``make views`` and ``make read-views`` were run again on the layouts of
release 1.1, which the release run r3 rebuilt byte for byte: the base (DEF
SHA-256 10ddd05cb0678578) and the final revision with the wake fix of run w2
(e882bec947e11090). Both passed every read, and the netlist and GDS of the
views are again byte for byte those of the layouts.

=========================================  ==============  ==============
Figure                                     Base (r3)       Final (r3)
=========================================  ==============  ==============
GDS child cells                            194             191
Instances linked (cells and macros)        61,300          66,148
``req_valid`` clock-to-output, SS (ps)     345.7           339.4
``req_valid`` clock-to-output, TT (ps)     254.1           252.8
``req_valid`` clock-to-output, FF (ps)     202.7           204.1
``clk`` clock tree path, SS (ps)           217 to 273      224 to 273
``clk`` clock tree path, FF (ps)           132 to 167      138 to 176
``cfg_clk`` clock tree path, SS (ps)       232 to 267      255 to 290
``host_wvalid`` hold at the pin, SS (ps)   154.0           151.2
``host_wvalid`` hold at the pin, FF (ps)   101.8           111.6
Flat read, setup and hold at SS (ps)       +67.7, +33.6    +63.7, +28.4
Flat read, setup and hold at FF (ps)       +324.4, +13.0   +293.3, +13.1
=========================================  ==============  ==============

Sign-off found +11.3 ps of hold at FF in the base and +11.9 ps in the final
revision (run r3), so the flat read comes out 1.7 and 1.2 ps higher. The spare cells are in the
netlist and the LEF's obstructions like any other cell. The views of the
layouts of runs s6 and s7, which had about 1,500 more hold cells each (run
h3), read +15.1 and +14.8 ps of hold at FF flat.

Release 1.2 layouts
-------------------

``make views`` and ``make read-views`` ran again on the layouts of release
1.2, built from a clean clone of commit 71003b7 for the sign-off runs s8 and s9:
the base (DEF SHA-256 2bddb9cdd98f140c) and the final revision
(bb05a84dcf25b73d). Both passed every read, and the netlist and GDS of the
views are byte for byte those of the layouts. The LEF lines are the same as
before.

=========================================  ==============  ==============
Figure                                     Base (s8)       Final (s9)
=========================================  ==============  ==============
GDS child cells                            201             188
Instances linked (cells and macros)        56,109          61,111
``req_valid`` clock-to-output, SS (ps)     319.0           308.5
``req_valid`` clock-to-output, TT (ps)     232.3           228.0
``req_valid`` clock-to-output, FF (ps)     184.4           183.9
``clk`` clock tree path, SS (ps)           170 to 218      180 to 227
``clk`` clock tree path, TT (ps)           130 to 172      140 to 178
``clk`` clock tree path, FF (ps)           109 to 150      119 to 152
``cfg_clk`` clock tree path, SS (ps)       188 to 216      209 to 240
``cfg_clk`` clock tree path, TT (ps)       141 to 158      156 to 173
``cfg_clk`` clock tree path, FF (ps)       114 to 127      125 to 136
``host_wvalid`` hold at the pin, SS (ps)   122.1           132.4
``host_wvalid`` hold at the pin, FF (ps)   95.9            96.7
Flat read, setup and hold at SS (ps)       +81.5, +29.2    +71.5, +27.9
Flat read, setup and hold at FF (ps)       +310.1, +13.0   +315.8, +13.1
=========================================  ==============  ==============

The clock tree paths at SS are 44 to 55 ps shorter than in release 1.1, which the
chip's tree must allow for. Sign-off found +12.7 ps of hold at FF in the base
(run s8), so the flat read comes out 0.3 ps higher there.

Release 1.3 layouts
-------------------

``make views`` and ``make read-views`` ran again on the layouts of release
1.3, built from a clean clone of commit d3fb702 for the sign-off runs s10 and
s11: the base (DEF SHA-256 6b163356a3ea7229) and the final revision
(3afa15be589878d1). Both passed every read, in about 4 minutes for each
revision with the two side by side, and the LEF lines are the same as before.

=========================================  ==============  ==============
Figure                                     Base (s10)      Final (s11)
=========================================  ==============  ==============
GDS child cells                            197             193
Instances linked (cells and macros)        58,069          63,418
``req_valid`` clock-to-output, SS (ps)     329.2           308.1
``req_valid`` clock-to-output, TT (ps)     245.7           230.0
``req_valid`` clock-to-output, FF (ps)     199.3           188.1
``clk`` clock tree path, SS (ps)           179 to 228      175 to 227
``clk`` clock tree path, TT (ps)           139 to 179      135 to 178
``clk`` clock tree path, FF (ps)           118 to 155      114 to 153
``cfg_clk`` clock tree path, SS (ps)       204 to 231      199 to 229
``cfg_clk`` clock tree path, TT (ps)       150 to 167      149 to 169
``cfg_clk`` clock tree path, FF (ps)       120 to 132      121 to 136
``host_wvalid`` hold at the pin, SS (ps)   130.5           106.4
``host_wvalid`` hold at the pin, FF (ps)   93.9            91.3
Flat read, setup and hold at SS (ps)       +53.0, +20.5    +58.2, +33.1
Flat read, setup and hold at FF (ps)       +302.4, +13.2   +317.3, +13.0
=========================================  ==============  ==============

Sign-off found +10.1 ps of hold at FF in the base and +12.7 ps in the final
revision (runs s10 and s11), so the flat read comes out 3.1 ps higher and
0.3 ps higher. The flat read's setup at SS is 9.3 and 7.1 ps below
sign-off's, since it uses the layout's own extraction. Whether the netlist
and GDS of these views are byte for byte those of the layouts was not
compared this time.

Release 1.3 layouts with run h5's route stage
---------------------------------------------

The layouts were built again with the route stage of run h5 in a clean clone
of commit 505af64, the one of runs s12 and s13: the base (DEF SHA-256
c2684fd5ed6e756d) and the final revision (ef366613622b7ee6). ``make views``
and ``make read-views`` passed on both there, and the LEF lines are the same
as before.

=========================================  ==============  ==============
Figure                                     Base            Final (s12)
=========================================  ==============  ==============
GDS child cells                            197             192
Instances linked (cells and macros)        57,709          62,958
``req_valid`` clock-to-output, SS (ps)     325.4           306.4
``req_valid`` clock-to-output, TT (ps)     243.0           228.9
``req_valid`` clock-to-output, FF (ps)     197.4           187.2
``clk`` clock tree path, SS (ps)           179 to 226      175 to 227
``clk`` clock tree path, TT (ps)           139 to 179      136 to 178
``clk`` clock tree path, FF (ps)           118 to 155      115 to 153
``cfg_clk`` clock tree path, SS (ps)       204 to 232      200 to 230
``cfg_clk`` clock tree path, TT (ps)       151 to 167      149 to 170
``cfg_clk`` clock tree path, FF (ps)       120 to 133      121 to 137
``host_wvalid`` hold at the pin, SS (ps)   130.2           107.7
``host_wvalid`` hold at the pin, FF (ps)   93.8            90.5
Flat read, setup and hold at SS (ps)       +54.4, +21.1    +55.9, +33.9
Flat read, setup and hold at FF (ps)       +303.8, +13.0   +317.1, +13.0
=========================================  ==============  ==============

Sign-off found +12.8 ps of hold at FF in the final revision (run s12), so the
flat read comes out 0.2 ps higher. The tree paths and the input hold at the
pins move by 2 ps at most against the layouts of runs s10 and s11.

Release 1.3 layouts with run h6's ECO stage
-------------------------------------------

Run h6 changed the base revision's layout (DEF SHA-256 21652ac776489df3,
commit b7ec348) and left the final revision's byte for byte as it was
(ef366613622b7ee6). ``make views`` and ``make read-views`` ran on both in
the working tree, each revision's views in about a minute and its reads in
about a minute more. Both passed every read, the LEF lines are the same as
before, and the netlist and GDS of each revision's views are byte for byte
those of its layout. The final revision's figures are those of the table
above, each of them read again. The base's:

=========================================  ==============  ==============
Figure                                     Base (h5)       Base (h6)
=========================================  ==============  ==============
GDS child cells                            197             197
Instances linked (cells and macros)        57,709          57,932
``req_valid`` clock-to-output, SS (ps)     325.4           325.4
``req_valid`` clock-to-output, TT (ps)     243.0           243.0
``req_valid`` clock-to-output, FF (ps)     197.4           197.4
``clk`` clock tree path, SS (ps)           179 to 226      179 to 226
``clk`` clock tree path, TT (ps)           139 to 179      139 to 179
``clk`` clock tree path, FF (ps)           118 to 155      118 to 155
``cfg_clk`` clock tree path, SS (ps)       204 to 232      204 to 232
``cfg_clk`` clock tree path, TT (ps)       151 to 167      151 to 167
``cfg_clk`` clock tree path, FF (ps)       120 to 133      120 to 133
``host_wvalid`` hold at the pin, SS (ps)   130.2           129.5
``host_wvalid`` hold at the pin, TT (ps)   not read        105.9
``host_wvalid`` hold at the pin, FF (ps)   93.8            93.5
Flat read, setup and hold at SS (ps)       +54.4, +21.1    +54.4, +21.6
Flat read, setup and hold at FF (ps)       +303.8, +13.0   +303.8, +13.0
=========================================  ==============  ==============

The clock tree is untouched by the ECO stage, so the tree paths are those of
run h5's base. The 223 more hold cells sit on input paths, and the hold that
``host_wvalid`` needs at the pin falls by 0.7 ps at SS. Sign-off found
+11.7 ps of hold at FF (run h6), so the flat read, which already read the
constraints on the layout's own extraction, comes out 1.3 ps higher.

Not checked: the LEF in a chip-level place and route, DRC and LVS of a chip
that contains the GDS, the models against flat timing of the same paths, the
shift models under flat timing, and the TT parasitics, which hold the same
values as the other two.
