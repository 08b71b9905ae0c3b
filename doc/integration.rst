Contagem-FMA integration notes
==============================

Contagem-FMA is a hard block that sits between the host bridge and the NIC
fabric. The bridge drives its AXI4 slave port and the fabric takes its
request flits and returns responses, both along the block's south edge.
Software reaches its registers over AXI4-Lite on the north edge. These notes
give what the chip must provide around the block. The port behaviour is in
``doc/interface.rst`` and the floorplan in ``doc/plan.rst``.

Clocks
------

========  =========  ================================================================
Clock     Period     Source
========  =========  ================================================================
clk       0.952 ns   NIC clock controller
cfg_clk   1.904 ns   ``clk`` divided by two outside the block, rising edges aligned
========  =========  ================================================================

The two clocks are related and are timed together. The constraints create both
at their pins with no offset between them, so the chip must deliver them with
aligned rising edges at those pins. Any offset there comes out of the margin
of the paths between the domains. There is no asynchronous crossing in the
block.

In scan shift both clocks are driven by the tester at 100 MHz, with
``test_mode`` and ``scan_en`` high. In function ``test_mode`` and
``scan_en`` are held low.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Both are active low, are asserted asynchronously and are released
inside the block through two-flop synchronizers. Logic behind them resets on
clock edges, so the clocks must run while a reset is held. Hold each reset
for at least four cycles of its own clock.

At power-up, assert both resets together with the clocks running, and keep
them overlapping for at least four ``cfg_clk`` cycles. That clears the reset
epoch. They may be released in either order. Host traffic can start as soon
as the host ready signals rise after the counter sweep, and software can
write descriptors as soon as the AXI4-Lite port is out of reset, even while
the core is still sweeping.

``rst_n`` is shared with the host bridge and with the fabric ports, so both
ends of each credit channel reset together. Both credit channels start with
zero credits, and the receiving end hands out its credits after reset. The
engine hands out its response credits once its sweep is over. The fabric's
request port must follow the interface specification (Request credits) on
how many credits it may give and how soon after ``rst_n``.

``rst_n`` alone is allowed in mid-traffic. Responses still in the fabric
from before it come back with the old epoch and are dropped. The epoch is
one bit, so the fabric must deliver or drop all such responses before the
next core reset ends. Reset both domains together only when the fabric holds
no response for the engine, as at power-up.

``cfg_rst_n`` alone leaves host and fabric traffic running. A descriptor
write in progress at that time must be repeated afterwards.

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
             B on and not answer earlier itself, because a sync covers only
             beats whose B the engine has sent.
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

Pins
----

All 1,990 host, request and response pins are on the south edge, in the
neighbours' order from west to east: the bridge's read channel, write address,
write data and write response, then the fabric's request channel and response
channel. The bridge should therefore sit to the south-west and the fabric port
to the south-east. Pins are spread evenly along the edge and alternate between
M5 and M7. The configuration, clock, reset and scan pins, 184 in all, are on
the north edge in the same way. The exact order down to the bit is in the
plan's Pins section, and the final revision keeps all pins where the base put
them.

Signals use M1 to M7 inside the block, and M8 and M9 carry its power mesh.
The chip cannot route over the block.

Power
-----

The block has one supply, VDD and VSS, and no power domains. Its supply pins
are M9 stripes that run north to south over the whole block. The chip feeds
them from its own grid at both ends of each stripe, north and south, and may
also connect to them from above.

Static drop must stay within 2% of the supply on each rail from the chip's
supply to any cell. The block is designed for 1% from its M9 pins inward,
which leaves 1% to the chip's grid down to those pins. The plan's Power
grid section gives the macro powers used in the analysis.

Hand-off views
--------------

The Makefile builds the hand-off views from the signed-off database of each
revision. The base revision is delivered first and the final revision in the
same outline and pins.

=========  =====================================================================
View       Contents
=========  =====================================================================
GDS        layout, with the macro layouts merged
LEF        outline, pins on M5, M7 and M9, and obstructions on M1 to M9
Liberty    timing model at the slow corner (SS, 0.63 V, 100 C) and
           the fast corner (FF), in modes ``func`` and ``shift``
Netlist    the routed Verilog netlist with scan chains, without fill
SPEF       parasitics of the routed block at each corner
SDC        constraints for ``func`` and ``shift``
=========  =====================================================================

The macros have only a typical timing view in the kit, so the timing around
them is an estimate.

The figures of the delivered views are filled in from the sign-off runs. None
has been measured yet.

=================================  ============  ============
Figure                             Base          Final
=================================  ============  ============
Die size (um)                      not measured  not measured
Placed instances                   not measured  not measured
Worst setup slack, slow corner     not measured  not measured
Worst hold slack, fast corner      not measured  not measured
Static drop, worst rail            not measured  not measured
Power at the sustained workload    not measured  not measured
=================================  ============  ============
