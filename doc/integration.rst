Contagem-FMA integration notes
==============================

Contagem-FMA is a hard block that sits between the host bridge and the NIC
fabric. The bridge drives its AXI4 slave port and the fabric takes its
request flits and returns responses, both along the block's south edge.
Software reaches its registers over AXI4-Lite on the north edge. These notes
give what the chip must provide around the block. The port behaviour is in
the interface specification and the floorplan in the plan.

The block comes in two revisions with the same outline, pins, supplies and
clocks. The final revision adds remote completion signaling and is laid out
from the base's floorplan. Release 1.5 mended three faults of release 1.4 in
the RTL of both revisions, and releases 1.6 and 1.7 change the final
revision's packet builder, which was laid out again in the same outline and
with every pin kept (Revisions). The figures below are those of release 1.7,
from the release run r10, which built both layouts from a clean clone, from
synthesis to GDS, and signed them off with the release bars. The base revision's
layout is release 1.5's, rebuilt the same. A figure of an earlier release
names its run and its release.

Outline and pins
----------------

The die is 202.446 by 135.540 um with its origin at the lower left corner,
and the rows of the core run from (1.080, 1.080) to (201.366, 134.460).
There are 2,174 signal pins, 1,990 on the south edge and 184 on the north
edge, and none on the east or west edges. Each pin is a rectangle 0.5 um deep
from the die edge, 0.024 um wide on M5 or 0.032 um wide on M7. Counting the
pins of an edge from 0 at the west, pin k is on M5 when k is even and on M7
when k is odd, and every pin sits on a track of its layer.

The groups follow the neighbours' order from west to east. Each bus runs
from bit 0 upward, and the signals of a channel follow the port tables of the
interface specification. The positions are the centres of the first and last
pin, which are the same in both revisions.

.. list-table:: South edge
   :header-rows: 1

   * - Order
     - Group
     - First pin
     - Last pin
     - Pins
     - x (um)
   * - 1 to 51
     - host read address
     - ``host_arvalid``
     - ``host_arburst[1]``
     - 51
     - 1.020 to 6.060
   * - 52 to 576
     - host read data
     - ``host_rvalid``
     - ``host_rlast``
     - 525
     - 6.160 to 58.960
   * - 577 to 627
     - host write address
     - ``host_awvalid``
     - ``host_awburst[1]``
     - 51
     - 59.052 to 64.092
   * - 628 to 1206
     - host write data
     - ``host_wvalid``
     - ``host_wlast``
     - 579
     - 64.208 to 122.448
   * - 1207 to 1218
     - host write response
     - ``host_bvalid``
     - ``host_bresp[1]``
     - 12
     - 122.556 to 123.664
   * - 1219 to 1860
     - request channel
     - ``req_valid``
     - ``req_credit``
     - 642
     - 123.756 to 188.368
   * - 1861 to 1990
     - response channel
     - ``rsp_valid``
     - ``rsp_credit``
     - 130
     - 188.460 to 201.424

.. list-table:: North edge
   :header-rows: 1

   * - Order
     - Group
     - First pin
     - Last pin
     - Pins
     - x (um)
   * - 1 to 32
     - scan pairs 0 to 15
     - ``scan_in[0]``
     - ``scan_out[15]``
     - 32
     - 1.020 to 34.960
   * - 33 to 146
     - AXI4-Lite configuration
     - ``cfg_axi_awvalid``
     - ``cfg_axi_rresp[1]``
     - 114
     - 36.060 to 159.824
   * - 147 to 152
     - clocks, resets and test controls
     - ``clk``
     - ``scan_en``
     - 6
     - 160.908 to 166.416
   * - 153 to 184
     - scan pairs 16 to 31
     - ``scan_in[16]``
     - ``scan_out[31]``
     - 32
     - 167.484 to 201.424

The scan pins alternate by chain (``scan_in[0]``, ``scan_out[0]``,
``scan_in[1]`` and so on), and the six control pins are ``clk``,
``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``test_mode`` and ``scan_en`` in that
order. The bridge should sit to the south-west of the block and the fabric
port to the south-east.

The exact position of every pin is in the LEF abstract. The final revision
must keep the die, the core and every pin of the base, and
``make pin-match`` compares the two routed layouts pin by pin (name,
direction, layers, shape, position, edge and order along the edge). In run
m1 the final layout of run q1 kept all of them against the base of run s4,
and the own checks of runs s8 and s9 found the same for the layouts of
release 1.2. Since release 1.3 ``make pin-table`` also holds each revision's
routed layout to a table of release 1.2's routed base layout
(``runs/pins_release_1_2.txt``). In the release run r10 both layouts of
release 1.7 passed the pin table, and the final layout passed the pin match
against the base.

Signals use M1 to M7 inside the block, and M8 and M9 carry its power mesh.
The chip cannot route over the block.

Host bridge
-----------

The aperture is 256 MiB. The bridge must send the engine only addresses of
the engine's aperture, with bits 27:0 as the offset.

The AXI4 signals that a slave may leave out are not ports. The bridge must
treat them as follows.

===========  =====================================================================
Signal       What the bridge must do
===========  =====================================================================
AxLOCK       normal accesses only. The engine has no exclusive monitor and
             answers OKAY, which an exclusive access would take as a failure.
AWCACHE      0b0001 (device, bufferable). The engine answers B once the beat is
             looked up, before the request leaves, and the bridge must pass that
             B on and not answer earlier itself, because a sync is certain to
             cover a beat only if the B handshake of its burst at the engine
             came at an earlier ``clk`` edge than the sync's AR handshake.
ARCACHE      0b0000 (device, non-bufferable). A sync must reach the engine and
             must not be answered by the interconnect.
AxPROT       not checked. The bridge must keep unprivileged or non-secure
             requesters out of the aperture if the system needs that.
AxQOS        ignored.
AxREGION     ignored. The aperture is one region.
AxUSER       not carried.
===========  =====================================================================

Every read is a sync and must have ARLEN 0. The engine returns exactly one
beat whatever ARLEN says, so a longer read would leave the bridge waiting for
beats that never come. ARSIZE and ARBURST are ignored. ``host_rdata`` carries
the result in bits 15:0 and zeros above.

Writes may be FIXED or INCR bursts of up to 256 beats, and each beat is one
store. WRAP bursts are answered with SLVERR and dropped.

Clocks
------

========  =========  ================================================================
Clock     Period     Source
========  =========  ================================================================
clk       0.952 ns   NIC clock controller
cfg_clk   1.904 ns   ``clk`` divided by two outside the block, rising edges aligned
========  =========  ================================================================

The two clocks are related and are timed together, with no clock groups and
no asynchronous crossing in the block. The constraints create both at their
pins with no offset between them, so the chip must deliver them with aligned
rising edges at those pins. Any offset there comes out of the margin of the
paths between the domains. The AXI4-Lite master must run on ``cfg_clk``
itself or on a clock in phase with it at the block's pins.

Inside the block the clock reaches the registers about a fifth of a
nanosecond after the pin. The final stage reports these register latencies
on its own extraction (run r10):

========  ==========  ==================  ==================
Clock     Corner      Base (ps)           Final (ps)
========  ==========  ==================  ==================
clk       SS          204.6 to 228.4      201.3 to 223.7
clk       FF          134.3 to 149.0      127.4 to 147.3
cfg_clk   SS          223.3 to 229.6      219.6 to 225.1
cfg_clk   FF          130.4 to 134.8      129.7 to 133.1
========  ==========  ==================  ==================

These lie up to 9 ps later than the latencies of releases 1.3 and 1.4,
which share one clock tree (198.5 to 225.5 ps for ``clk`` at SS in the base,
run r6), and about 30 ps shorter than release 1.1's (238 to 258 ps).

Sign-off measured a clock skew of 23.4 ps and a spread of 9.6 ps at the port
registers in the base, and 22.9 ps and 10.3 ps in the final revision (run
r10).

The port budgets of the constraints count from the mean clock arrival at the
block's registers, not from the clock pin. The neighbours' registers must
therefore see the clock at the same time as ours, which means that the chip's
clock tree feeds the block's clock pins early by the block's insertion delay.
The timing models carry that delay as the clock tree path of each clock pin
(run r10, at the smallest input slew, rise and fall together):

========  ======  ===============  ===============
Clock     Corner  Base (ps)        Final (ps)
========  ======  ===============  ===============
clk       SS      181 to 228       174 to 223
clk       TT      142 to 179       136 to 176
clk       FF      122 to 153       115 to 151
cfg_clk   SS      212 to 243       208 to 239
cfg_clk   TT      156 to 175       155 to 172
cfg_clk   FF      125 to 137       124 to 136
========  ======  ===============  ===============

Release 1.4 kept release 1.3's clock tree, and its models gave the paths at
SS that run v1 had read (179 to 226 ps for ``clk`` in the base) to within
0.1 ps (run r7). Release 1.5 has a new clock tree, whose paths at SS lie up to 5 ps
later for ``clk`` and up to 11 ps later for ``cfg_clk``, and releases 1.6
and 1.7 gave the final revision a new one each, release 1.7's up to 11 ps
earlier for ``clk`` than release 1.6's, so a chip
balanced against the models of an earlier release must be balanced again
with these.

A chip that times the models with ideal clocks and no balancing will see
large hold times at the inputs. For example, ``host_wvalid`` needs 111 ps of
hold after the clock edge at the pin at SS and 91 ps at FF in the base, and
109 ps and 87 ps in the final revision (run r10), because the capturing
register is clocked later than the pin.

The timing models were written from the routed layout with propagated
clocks, its own extracted parasitics and the constraints of each mode, with
one change. The clock pins have no driving cell, so the model starts at the
clock pin and the chip's own clock buffer is timed only by the chip. A model
written with the driving cell gave the same clock tree paths and arcs where
we compared them on an earlier layout of the base (run v1). Data inputs keep the ``BUFx2_ASAP7_75t_L`` driving
cell and outputs the 5 fF load of the constraints. The SRAM macros have only
a typical timing view in the kit, which serves every corner under twice the
derate of the cells, so every figure that involves a macro is an estimate.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Both are active low, are asserted asynchronously and are released
inside the block through two-flop synchronizers. Logic behind them resets on
clock edges, so the clocks must run while a reset is held. Hold each reset
for at least four cycles of its own clock. No port accepts a transfer while
the logic behind it is in reset. The AXI4-Lite master must be reset with
``cfg_rst_n``, as the host bridge is with ``rst_n``, and keep AWVALID, WVALID
and ARVALID low while it is asserted.

At power-up, assert both resets together with the clocks running, and keep
them overlapping for at least four ``cfg_clk`` cycles. That clears the reset
epoch. They may be released in either order. After ``rst_n`` rises, the
core clears its counters in a 64-cycle sweep, and the host ready signals rise
at most 80 ``clk`` cycles after ``rst_n``. Software can write descriptors as
soon as the AXI4-Lite port is out of reset, at most four ``cfg_clk`` cycles
after ``cfg_rst_n`` rises, even while the core is still sweeping.

``rst_n`` is shared with the host bridge and with the fabric ports, so both
ends of each credit channel reset together. Both credit channels start with
zero credits, and the receiving end hands out its credits after reset. The
engine hands out its 8 response credits once its sweep is over. The fabric
must not raise ``req_credit`` before the fourth ``clk`` edge after ``rst_n``
rises, because the engine counts credits only from the end of its
synchronized reset.

Each reset may be asserted alone, in the middle of traffic:

* ``rst_n`` alone drops the core's open lines, queued and parked requests,
  syncs, tags and credits, disables every window until its descriptor is
  written again, and changes the reset epoch. The configuration port keeps
  working.
* ``cfg_rst_n`` alone leaves host and fabric traffic running. A descriptor
  write in progress at that time must be repeated afterwards.

Responses still in the fabric when ``rst_n`` comes are not reset with it.
They come back with the old epoch and are dropped and counted. The epoch is
one bit, so a response from before a core reset must be delivered or lost
before the next core reset begins, since no response is taken during that
reset and the epoch changes back as it ends. In practice the fabric must deliver such responses after the first reset's
counter sweep and before the next ``rst_n``, or discard them in its own reset.
Reset both domains together only when the fabric holds no response for the
engine, as at power-up, because that clears the epoch instead of changing it.
Resets whose low times at the pins overlap by at least 2 ``clk`` cycles count
as a reset of both. To reset one domain alone, keep the other reset high from
3 ``clk`` cycles before it falls until 3 ``clk`` cycles after it rises.
Between these the block treats the pair as either, consistently.

Power
-----

The block has one supply, VDD and VSS, and no power domains. Its supply pins
are M9 stripes 0.6 um wide that run the full height of the die: 18 for VDD
(the first at x = 9.18 um) and 19 for VSS (the first at x = 3.78 um), each
net every 10.8 um, so VDD and VSS stripes alternate 5.4 um apart. The chip
feeds them from its own grid at both ends of each stripe, north and south,
and may also connect to them from above.

The limit is a static drop of 2% of the supply on each rail, from the chip's
supply to any cell. In a hierarchy that limit is shared out between the
levels, because the drop in the chip's grid down to our M9 pins adds to the
drop inside the block. The block's own drop, fed on its M9 pins at the power
of the sustained workload (144.4 mW), is 1.51% on VDD (10.55 mV) and 1.26% on
VSS (8.79 mV) in the base (run r10). The final revision gives 1.50% and 1.11%
at 145.9 mW (run r10). The macro powers in that analysis are the
specification's figures, so these are estimates. The analysis takes the
supply as 0.70 V, and the same 10.55 mV would be 1.67% of the 0.63 V of the
slow corner. The plan designed the grid for 1%, which the placement estimate
met but the sign-off figure does not. With the block at 1.51%, the chip's
grid would have only 0.49% on VDD down to our pins. The block's own share must be agreed with the chip team
before the chip's grid is designed. A smaller share for the block would need
a denser grid inside it.

Scan
----

The block has full scan with 32 chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 29 are clocked by ``clk`` and chains 30 and 31
by ``cfg_clk``. Every flop except the four of the reset synchronizers is on a
chain, and registers behind clock gates shift because the gates' test enable
is ``scan_en``. Chains are stitched after placement and stitched again by
leaf net once the clock tree is built, so their contents and order differ
between the revisions and from one layout to the next. The clock tree stage
writes the order of each layout into its chain table.

===========================  ====================================  ====================================
Chains                       Base revision (run r10)               Final revision (run r10)
===========================  ====================================  ====================================
0 to 29 (``clk``)            528 flops, except chains 9, 19 and    537 flops, except chain 0 with 536
                             29 with 529
30 and 31 (``cfg_clk``)      192 flops each                        192 flops each
All chains                   16,227 flops, 41 of them spare        16,493 flops, 43 of them spare
===========================  ====================================  ====================================

The protocol is as follows.

* In function, ``test_mode`` and ``scan_en`` are held low.
* In shift, ``test_mode`` and ``scan_en`` are high and ``rst_n`` and
  ``cfg_rst_n`` are held high. The tester drives both clocks at 100 MHz with
  aligned rising edges. A full load takes as many cycles as the longest chain
  (529 in the base revision, 5.29 us, and 537 in the final revision,
  5.37 us).
* In capture, ``scan_en`` is low and ``test_mode`` stays high. The reset
  synchronizers are then bypassed, so ``rst_n`` and ``cfg_rst_n`` reach the
  logic directly and are controlled by the pattern.

The shift mode is constrained by its own SDC. ``make scan-shift`` shifts a
walking pattern through every chain of the routed netlist and checks every
position at every shift against the chain table. It passed on both layouts,
with 1,074 shifts in the base and 1,090 in the final revision (run r10).

Spare cells
-----------

Both revisions carry spare cells for a metal-only change after tapeout: 41
groups in the base revision and 43 in the final one, each of two NAND2, two
NOR2, two inverters, a buffer, AOI21, OAI21, AOI22, OAI22, an AO22 that makes
a 2:1 mux with one of the inverters, and a scan flop, all tied low by the
group's own tie cell. That is 533 spare cells and 41 tie cells in the base
and 559 and 43 in the final revision, about one cell in a hundred, counted in
the layouts of run r10. Every one of them is unused, with all inputs of a
group on its tie net and no combinational spare driving a net. The groups
follow the density of the logic, so the south band holds about two in five of
them, and every part of the core that holds logic has some. Their instance
names begin with ``spare_``, and the tie nets are named ``spare_N_low``. The
line tracker's ``spare_line`` and ``spare_valid`` registers are part of its
logic and are not spare cells.

The combinational spares and the tie cells are ``dont_touch``. The spare flops
are clocked by ``clk`` and sit in the scan chains like every other flop, with
their D input tied low, so they shift but never capture anything useful.
Repair may resize them, and six of the base revision's are ``SDFHx2`` or
``SDFHx3``. A chip-level tool must not remove them as unloaded logic. The
plan describes how a metal-only change uses them (Spare cells).

Release 1.4 was such a change. It used 32 spare cells of release 1.3's base
layout and 81 of its final layout, two spare flops of each becoming the
registers of REMOTE_ERRORS[17:16] (plan, Metal revision 1). Release 1.5
carries that logic in its RTL and was laid out anew, so those registers are
ordinary flops and every spare cell is free again.

Timing margins
--------------

The base revision of release 1.7 meets setup at SS with +66.7 ps and hold
with +12.4 ps at FF and +36.3 ps at SS, as sign-off timed it on its own
extraction in the release run r10. The final revision meets setup at SS with
+68.3 ps and hold with +12.1 ps at FF and +21.0 ps at SS (run r10). Release
1.6's final layout had +70.9 ps and +12.7 ps (run r9), release 1.5's
+72.8 ps and +11.3 ps (run r8), and release
1.4's layouts had +64.1 and +62.9 ps of setup and +12.3 and +12.8 ps of hold
at FF (run r7). Both hold figures hold in the func and the shift mode, with
the specification's 8 ps of hold uncertainty already taken.
The block keeps at least 48 ps of setup (5% of the period) for the chip's
flat timing.

An integrator who times the block flat, inside the chip's netlist and with
the chip's extraction and clock tree, can expect hold inside the block to
come out 4 to 6 ps worse than the block alone. The block keeps at least
10 ps of hold at FF for that (plan, Hold margin). In the base its worst
hold end at FF is the write data of the ``u_desc_ctrl`` macro behind the
configuration registers, which rests on the macro's typical timing view and
is therefore an estimate. The worst end without a macro has +12.6 ps. In the
final revision the worst end is the host write data input ``host_wdata[35]``
into the ingress (run r10). Our own flat read of the hand-off netlist and
SPEF, which uses the layout's own extraction, gave +13.1 ps at FF in the base
and +11.6 ps in the final revision (run r10), 0.7 ps above sign-off in the
base and 0.5 ps below it in the final revision, so the final revision keeps
only 1.6 ps over the block's 10 ps in that read.

Hand-off views
--------------

``make views`` builds the views of a revision into ``build/<revision>/views``
from its signed-off layout (``VARIANT=base`` or ``VARIANT=final``). It never
rebuilds the layout. ``make read-views`` then reads each view once as the
chip would, and fails if a view does not match the layout.

=============================  ============================================================
View                           Contents
=============================  ============================================================
``contagem_fma.gds``           the routed layout with the cell and macro layouts merged
``contagem_fma.lef``           outline, pins on M5, M7 and M9 (VDD and VSS as supply pins),
                               and every used layer obstructed over the die apart from the
                               pins
``contagem_fma.v``             the routed netlist with scan chains, without fill and tap
                               cells
``contagem_fma.MODE.C.lib``    timing model for mode ``func`` or ``shift`` at corner ``ss``
                               (SS, 0.63 V, 100 C), ``tt`` or ``ff``, each written in a
                               session with that corner alone
``contagem_fma.C.spef``        parasitics at each corner. The kit has one set of extraction
                               rules, so the three files hold the same values.
``contagem_fma.MODE.sdc``      the block's constraints for ``func`` and ``shift``
=============================  ============================================================

The SDC files source the sign-off command's helper for the port budgets
(``at_mean_arrival``), which counts them from the mean clock arrival at the
registers. A chip that reads them without that helper must replace those
lines with its own budgets.

The release run r10 built and read the views of both layouts in the same way
as run v1 had read release 1.3's, as follows. Nothing else was checked.

* The LEF was read with the kit's technology LEF into a fresh database. The
  macro ``contagem_fma`` is a BLOCK of 202.446 by 135.540 um with 2,176
  pins (2,174 signal pins, VDD and VSS), equal to the routed layout, in
  both revisions.
* The GDS was opened in KLayout. Its one top cell is ``contagem_fma``, and its
  box equals the die.
* Each timing model was loaded under a small parent netlist with a few of the
  block's ports, and its arcs were reported. The clock-to-output of
  ``req_valid`` (smallest slew and load) came out in the right order, as in
  the table below.
* The netlist was linked with the kit's libraries and read with its SPEF and
  the func constraints, with nothing unmatched.

=========================================  =================  =================  =================  =================
Read                                       Base, r10 (1.7)    Final, r10 (1.7)   Final, r9 (1.6)    Final, r8 (1.5)
=========================================  =================  =================  =================  =================
``req_valid`` clock-to-output, SS (ps)     318.0              302.6              336.8              362.4
``req_valid`` clock-to-output, TT (ps)     238.4              226.1              251.5              267.6
``req_valid`` clock-to-output, FF (ps)     194.7              184.2              204.7              215.1
Instances linked (cells and macros)        60,687             62,916             64,550             61,906
Flat read, setup at SS (ps)                +57.8              +61.8              +59.5              +63.4
Flat read, hold at FF (ps)                 +13.1              +11.6              +13.1              +13.1
=========================================  =================  =================  =================  =================

Not checked: a chip-level place and route with the LEF, a DRC or LVS of a
chip that contains the GDS, and timing of the models against flat timing of
the same paths.

Revisions
---------

The final revision adds remote completion signaling. A put to a window's
signal line leaves with opcode 9 and carries a remote counter index in header
bits 59:52 and an increment in bits 63:60, which the base revision keeps
reserved at 0. The descriptor gains the fields that set this up (control word
bit 7 and bits 21:8, address word bits 45:38 and 49:46), which the base
revision ignores. The interface specification gives the whole behaviour
(Signal lines).

Release 1.4 added the status of the last error response as
REMOTE_ERRORS[17:16] and set ID[7:4] to 1. It changed only wires and vias of
release 1.3's layouts, with spare cells carrying the new logic. Release 1.5
keeps that register set, now written in the RTL, mends three faults of
release 1.4 in the reset logic, the configuration registers, the ingress, the
packet builder and the response unit, and lays out both revisions again. Its
ID is that of release 1.4, so the ID register tells software which revision
and register set it runs on, but not whether the layout is release 1.4's,
1.5's, 1.6's or 1.7's. Releases 1.6 and 1.7 change only how the final
revision handles parked lists (interface specification, Parking) and lay
out the final revision again.

============  ===============  ===============
Release       Base revision    Final revision
============  ===============  ===============
1.0 to 1.3    0x464D4101       0x464D4102
1.4 to 1.7    0x464D4111       0x464D4112
============  ===============  ===============

ID[3:0] is the revision and ID[7:4] counts the changes to the register set
(interface specification, Configuration registers). REMOTE_ERRORS[17:16]
reads 0 in releases before 1.4. Software that reads it must therefore check
ID[7:4] first, or take 0 as "no status known". The field is cleared with the
count, by a write to REMOTE_ERRORS and by ``rst_n``, and ``cfg_rst_n`` alone
keeps it. It is sampled one ``clk`` edge before the read data is loaded and
the count two ``clk`` cycles earlier, so the two halves of one read can be
out of step for a moment (interface specification, Configuration
registers).

The revised header awaits the lead customer's approval. The fabric and the
targets must accept opcode 9 and act on the counter fields before the final
revision can be used.

Both revisions have the same die, pins, supply pins, clocks, resets and
constraints, so the chip's floorplan, clock tree and power grid serve either.
Their port timing differs, however, and it moves from one layout to the
next. The clock-to-output of ``req_valid`` at SS is 318.0 ps in the base of
release 1.7 and 302.6 ps in its final revision (run r10). The base gave
325.4 ps in releases 1.3 and 1.4 (329.2 ps in release 1.3's layout before
run h5), 319.0 ps in release 1.2, 345.7 ps in release 1.1 and 359.1 ps in
release 1.0. The final revision gave 417.3, 343.6, 360.9, 339.4, 308.5,
308.1 and 306.4 ps in the seven layouts read up to release 1.3 (run v1) and
307.3 ps in release 1.4 (run r7), 362.4 ps in release 1.5 (run r8) and
336.8 ps in release 1.6 (run r9), so release 1.7's is 34 ps earlier than
release 1.6's. The chip must therefore be timed with the models of the very
layout that it takes.
To choose a revision, take every view from the same revision's
``build/<revision>/views`` and never mix them, because the netlist, SPEF,
timing models and GDS belong to one layout. Take the final revision once the
header is approved. Until then, take the base revision.

Figures
-------

The figures come from release 1.7, whose release run r10 built both layouts
from a clean clone of commit d73f1da and signed them off with the release
bars.

=================================  ==========================  ==============================
Figure                             Base                        Final
=================================  ==========================  ==============================
Die (um)                           202.446 x 135.540 (r10)     202.446 x 135.540 (r10)
Pin match against the base         reference                   PIN MATCH PASS (r10)
Pin table of release 1.2           PIN TABLE PASS (r10)        PIN TABLE PASS (r10)
Cells without taps and fill        60,672 (r10)                62,901 (r10)
Spare cells, all unused            533 (r10)                   559 (r10)
Utilization, cells and taps        49.9% (r10)                 51.6% (r10)
Longest scan chain                 529 flops (r10)             537 flops (r10)
``req_valid`` clock-to-output, SS  318.0 ps (r10)              302.6 ps (r10)
Worst setup slack, func at SS      +66.7 ps (r10)              +68.3 ps (r10)
Worst hold slack, FF               +12.4 ps (r10)              +12.1 ps (r10)
Static drop, VDD and VSS           1.51% and 1.26% (r10)       1.50% and 1.11% (r10)
Power at the sustained workload    144.4 mW (r10)              145.9 mW (r10)
=================================  ==========================  ==============================
