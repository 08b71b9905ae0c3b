c2: a shorter clock tree
========================

Run a1 found the ``clk`` tree of release 1.1 reaching the registers 241 to
260 ps after the pin at SS in the base revision and 251 to 273 ps in the
final one (the rows "The two trees" and "Clock tree buffers" of a1). The aim
for release 1.2 is 190 ps at every register, with the spread at the port
registers no worse than before. This run tried the tree builder's own
settings first, then took the wide clock gates apart, and ends short of the
aim.

What sets the latency
---------------------

The levels of release 1.1's base tree at SS show where the time goes. The pin
is in the middle of the north edge and most registers are 60 to 130 um south
of it, so the first three levels are a chain of ``BUFx12f`` that carries the
clock south (about 35 ps a level). Below that, the seven clock gates of the
wide pipeline registers (``u_flit_gate`` with 640 flops, ``u_capture_gate``
with 614, and five more of 576) each drove flops spread over about 130 by
25 um, and the builder gave each a tree of three levels under the gate. It
then balanced every other register against those, which is why the tree
reported "clk reaches a clock gate or divider 143.5 ps before its last
register" (CTS-0927).

Tries
-----

Each try ran the clock tree stage alone on the base revision's placement of
the macro-gated RTL, with 4 threads. Latency is the stage's own clock report
at SS on placement estimates, and hold buffers are those that the stage's
hold repair added. Each row changes the row above it unless it says
otherwise.

==================================================  ====================  ===========  =========
Tree                                                clk at SS, min /      Hold         Setup at
                                                    mean / max (ps)       buffers      the stage
==================================================  ====================  ===========  =========
Release 1.1 settings (LVT, clusters of 24 in 40 um) 247.9 / 258.1 / 276.5  7,553        +18.9
SLVT tree buffers                                   237.3 / 249.3 / 280.3  not read     not read
Clusters of 32 in 50 um                             224.0 / 235.7 / 255.2  7,483        +13.3
The builder's own gate copies (-clone_clock_gates)  no change: it copied no gate
100 um between tree cells                           234.5 / 249.7 / 282.1  5,264        +77.8
Clusters of 48 in 60 um                             220.3 / 237.2 / 278.5  5,074        +67.0
60 um and a wide-wire rule on every level           264.1 / 278.1 / 308.1  5,070        +42.6
Wide gates (over 64 flops) copied by place, 100 um  211.5 / 226.6 / 247.7  4,742        +84.5
Gates over 32 flops copied, 200 um                  196.7 / 219.1 / 254.9  3,593        +75.3
Also BUFx16f and BUFx24                             203.3 / 225.6 / 258.3  3,786        +41.9
Only BUFx8 and BUFx12f                              208.7 / 220.7 / 236.6  2,902        +23.8
Copies as ICGx5 in place of ICGx3                   193.0 / 205.0 / 220.8  2,822        +43.0
Copies as ICGx5, gates over 40 flops, macro gates   200.1 / 215.4 / 228.9  2,424        +65.2
balanced by the builder (adopted)
==================================================  ====================  ===========  =========

SLVT buffers alone gave back only 9 ps of mean latency, and the builder's
cluster and spacing settings moved the mean by at most 15 ps while the
maximum stayed near 255 ps. The wide-wire rule on every level made the tree
deeper. What moved the tree was taking the wide gates apart. Each gate of
more than 40 flops is now replaced by copies, one for each group of up to 32
of its flops, placed in the middle of the group (plan, Clock tree). As
``ICGx3`` the copies still got a buffer below them from the builder (507 of
544), which cost a level and 130 um2. As ``ICGx5`` only 42 did. The hold
buffer column falls for two other reasons as well, the scan chains stitched by
leaf net and the macro clock gates (run h4).

The settings rows are the tries that were ruled out. Run together, the
builder's results also move by 20 to 30 ps at the maximum from one change of
the netlist to the next (the gate copies of 32 flops as ``ICGx5`` with
balanced macro gates gave 230.2 / 248.0 / 255.1 ps), so the table ranks the
changes but does not measure each to a few picoseconds.

Result
------

After routing, from the final stage's extraction (``clocks.rpt``) of the
layouts built from a clean clone for release 1.2:

=========================  ========================  ========================
``clk`` at the registers   Release 1.1 (run r3)      Release 1.2
=========================  ========================  ========================
Base, SS (ps)              238.2 / 249.1 / 258.0     192.1 / 206.9 / 221.8
Base, FF (ps)              142.7 / 149.4 / 157.9     125.5 / 133.5 / 144.4
Final, SS (ps)             245.2 / 257.0 / 268.6     203.8 / 217.5 / 228.9
Final, FF (ps)             148.3 / 157.5 / 169.0     128.1 / 139.5 / 147.8
Base tree buffers          1,338 (227 um2)           1,042 (159 um2)
Base clock gates           183 (48 um2)              444 (133 um2)
=========================  ========================  ========================

The base tree at SS now reads::

  level  cells sizes                                      min     mean      max registers      min     mean      max  macros
  1          1 1 BUFx12f                                 10.4     10.4     10.4         0        -        -        -       0
  2          1 1 BUFx12f                                 37.1     37.1     37.1         0        -        -        -       0
  3          5 4 BUFx12f, 1 BUFx8                        67.6     71.2     74.5         0        -        -        -       0
  4         38 24 BUFx12f, 14 BUFx8                      99.1    108.6    120.5         0        -        -        -       0
  5        337 27 BUFx12f, 12 BUFx4, 10 BUFx8,          126.2    143.5    165.1         0        -        -        -       0
               160 ICGx1, 128 ICGx5
  6        590 227 BUFx12f, 201 BUFx4, 6 BUFx8,         153.4    166.4    193.9      1352    192.1    202.1    209.2       0
               156 ICGx5
  7        486 10 BUFx12f, 453 BUFx4, 23 BUFx8          173.2    181.5    197.4      8745    197.6    205.0    217.1      28
  8          0                                              -        -        -      5367    203.9    211.3    221.8       0

The mean fell by 42 ps in the base and 40 ps in the final revision, but the
latest register is still 32 and 39 ps over 190 ps. The first three levels
alone take 71 ps to reach the middle of the core, and the fan-out to some
15,000 registers takes four more. The aim stays open in ``signoff/pending``
with these figures.

Spread at the port registers
----------------------------

Sign-off reads the spread at the port registers as the largest distance of
one register's clock arrival from their mean. It was 9.9 ps (base) and
11.9 ps (final) in release 1.1, and is 13.5 and 10.0 ps now (runs s8 and s9).
The base's worst is an early ``req_flit`` register under a copy of the flit
gate. Two tries at the clock tree stage, measured there on placement
estimates as the spread from the earliest to the latest port register at SS
(25.5 ps for the tree adopted), did not help:

======================================  ===============  ===============
Try                                     Port spread      clk mean at SS
======================================  ===============  ===============
Tree adopted                            25.5 ps          215.4 ps
Skew bound of 20 ps in place of 30      18.8 ps          261.7 ps
Flit and ingress data gates left whole  28.6 ps          217.2 ps
======================================  ===============  ===============

A tighter skew bound buys back the spread only with a tree 45 ps longer, so
the base's 13.5 ps stays open in ``signoff/pending`` (row port_skew). It is
well within sign-off's own bar of 47.6 ps.

What was not tried or checked
-----------------------------

A trunk of our own, with buffers placed by script from the pin to the
centres of the register groups and the builder run only below them
(``-clk_nets``), was not tried. Its known cost is that the builder then
balances gated branches no more, which widened skew to 84 ps on another
block. The 190 ps aim was judged at the stage's clock report; sign-off's own
latency figure (``clock_latency_ns``) is the mean and is given in run s8.
