l1: the metal change on release 1.3's layouts
==============================================

Case
----

Release 1.4 adds REMOTE_ERRORS[17:16] and the metal revision in ID[7:4] to
both revisions in metal alone (plan, Metal revision 1). The metal stage
(``flow/metal.tcl``) starts from release 1.3's routed databases, which make
rebuilt from committed files and whose DEF hashes matched run r6's
(base 21652ac776489df3, final ef366613622b7ee6). Each attempt below changed
only the change table of ``eco/metal/`` and was judged by the stage's own
timing on its extraction, which reads setup at SS about 11 ps (base) and
7 ps (final) below sign-off on the start layouts. Every attempt routed with
no router violation and no wiring fault, and moved, added or resized no
cell.

Attempts
--------

The first table wired the field straight to the nets it needed: the count's
increment enable for the update, a NOR2 on it and the count's clear for the
hold term, and the head's status selected again from the eight entries by
OAI22 pairs on the inverted one-hot decode of the read pointer, which the
head mux has. Setup at SS fell from +53.1 to +21.3 ps. The worst path ran
from the read pointer through the head mux and the response checks to the
increment enable, then through the new NOR2 and AO22 into the field's flop::

    _057545_/Y (AND2x2)            19  13.3 fF   58.9  1033.9
    spare_17_nor2x1_0/Y (NOR2x1)    2   2.8 fF   40.8  1074.7
    spare_18_ao22x1_0/Y (AO22x1)    1   0.6 fF   40.7  1115.4
    spare_18_flop/D                                     21.3 slack

Taking the update from the two inputs of the enable's AND gate instead
(a spare NAND2 and inverter) gave +26.1 ps, and taking the enable once into
an AO22 mux with an inverter gave +31.8 ps. In both the worst path was the
count's own path, which had +86.3 ps on the start layout. Its arrival at the
head mux's output had grown by 46 ps (852.9 to 898.7 ps at
``rebuffer5063``), before any new gate: the one-hot decode nets that the
status pairs tapped are on that path, and each had gained one or two spare
inputs 10 to 50 um away.

The fourth table leaves the decode alone. Each read pointer bit goes through
one spare buffer beside its register, and each status bit is selected from
the entries' QN by a tree of seven inverting muxes on the buffered pointer
bits. The update drives the field's AO22 directly. The base revision then
kept +53.1 ps at SS, as on its start layout, and +13.0 ps of hold at FF.

The final revision's count adds the head's and the second's errors in one
cycle and has no enable net of its own. Its net for a counted error without
a clear comes at 1,116 ps at SS, after the time that the field's flop
needs, so the update is built from earlier nets of the count: the head's
acceptance, the head's nonzero status and the second's counted error, in an
AOI21. With the one-hot pairs and a NAND2 of the counted error with a copy of
the core reset, the stage read -200.5 ps, because the reset copy's driver
drew the update gates 60 um away from the count. With pointer trees for the
head and the second, fed from one inverter for each pointer bit, it read
-433.4 ps: one INVx1 drove 16 muxes over 65.6 fF (430 ps). Giving each status
bit its own pointer copies beside its two trees read +42.4 ps, with one
INVx1 still driving 8 muxes over 38.1 fF (254 ps). Giving each tree its own
copy of pointer bit 0 read +55.4 ps, against +55.6 ps on the start layout,
with +13.0 ps of hold at FF.

That table still broke the slew limit. The nearest AOI22 and OAI22 spares to
the eight buffer entries lie up to 100 um away, so each entry's status QN,
driven by an SDFHx1, grew from 4.3 to 29.3 fF and reached 430 ps of slew
against the limit of 320 ps. Moving the trees beside the entries left 372 ps,
since the spares near them run out after two groups. The last table takes
each entry's status through an inverting spare beside the buffer first, an
inverter or a NAND2 or NOR2 with its inputs joined, and the trees read those.
It keeps +55.4 ps at SS and +13.0 ps of hold at FF with no slew, load or
fanout above its limit, for 81 spare cells in all.

===============================  ==================  =================  ===================  ==================
Table                            Base setup SS (ps)  Base hold FF (ps)  Final setup SS (ps)  Final hold FF (ps)
===============================  ==================  =================  ===================  ==================
start layout (release 1.3)       +53.1               +13.0              +55.6                +13.0
one-hot pairs, update into NOR2  +21.3               +13.0
update from the AND's inputs     +26.1               +13.0
update into an AO22              +31.8               +13.0              -200.5               +13.0
pointer trees, shared copies     +53.1               +13.0              -433.4               +13.0
copies for each status bit                                              +42.4                +13.0
copies for each tree                                                    +55.4                +13.0
entries through inverters                                               +55.4                +13.0
===============================  ==================  =================  ===================  ==================

The spares chosen are listed in ``spares_used.txt`` of each metal stage,
with the distance of each from the pins it joins. The base revision uses 32
spare cells and the final revision 81 (the integration notes give them by
kind).

Equivalence
-----------

Sign-off's ``equiv`` and ``rtl`` checks pair registers by name. On the first
whole sign-off of the base layout both failed at the field: the two spare
flops kept their names ``spare_17_flop`` and ``spare_18_flop``, had no
partner, and ``rdata_reg[17:16]`` could not be proved::

    FAIL  equiv   fail registers: 2 of 15969 registers' next states differ from the
                  synthesised netlist: u_cfg.rdata_reg[16], u_cfg.rdata_reg[17]
                  note: 2 registers of the final netlist have no partner: spare_17_flop, spare_18_flop

The metal stage now renames the two flops to the names that synthesis gives
the RTL's registers (``u_response.stat_remote_status[0]$_SDFFE_PP0P_`` and
``[1]``). They keep master, place, pins and chain, and the chain table
follows. The frozen check's placement item counts a renamed cell as removed,
so the two spare names stand under ``except`` with the reason, and
``base_layers`` still holds every cell, those two included, to its master and
place.

Once paired, ``rtl`` found a real fault in the first base table::

    FAIL  rtl     fail registers: 2 of 15971 registers' next states differ from the RTL:
                  u_response.stat_remote_status[0], u_response.stat_remote_status[1]
    FAIL  gatesim fail final/test=latency,then=fence_tracking,remote_saturation:
                  REMOTE_ERRORS after error 2 from saturation, of status 2 reads
                  0x0001ffff, expected 0x0002ffff

The base table used the count's increment enable as the field's update. That
enable also stops at saturation, and the simulation that had matched each
net to its function had never set the count to 0xFFFF. Simulated again with
the count saturated in half the samples, the enable equals
``head_accept & status != 0 & !clear & !saturated``. ``head_accept`` has
no net of its own; it is the NOR of ``_025438_`` and ``_021319_``, and the
update is now built from those two, the head's zero status and the count's
clear in three gates. The final revision's nets were checked the same way
and hold at saturation. Setup at SS stayed at +53.1 ps.

The equivalence tool was tried on the metal netlist as an own check and
gave no answer in 900 s, with 5,674 registers without a partner. It gave the
same on release 1.3's own routed base netlist against release 1.3's RTL, so
it cannot serve the routed netlists, and the metal layouts rest on
sign-off's two checks (``tools/README.rst`` keeps the tool's verdict).

What failed or went unchecked
-----------------------------

The stage's timing is not sign-off's, and the sign-off runs of the metal
layouts are recorded in runs s14 and s15. The hold repair by a spare buffer
in series, which the plan allows, was never needed, so it is not scripted.
