b1: power grid and pin channels
===============================

These were the first runs of the power grid and of placement, made while the
RTL was still being written. Both failures come from the floorplan and the
grid alone, so they hold for any netlist.

Power grid
----------

The first grid joined the M6 straps to the M8 mesh with one connect from M6
to M8, as the plan's layer list suggests. M6 and M8 both run horizontally, so
the two layers never cross and no via can be made. The grid generator stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (194.0760, 129.8790) on M6 for nets: VDD, VSS
   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with ... 15 block pins.
   [ERROR PDN-0179] Unable to repair all channels.

The fix joins M6 to the vertical M9 stripes with a via stack through M7 and
M8, and M8 to M9 directly, each with a cut pitch wider than the default
(0.078 um from M6, 0.114 um between M8 and M9), which the closing notes of
the sign-off command give for the V6 and V8 spacing rules. After that both
nets passed the connectivity check (``All shapes on net VDD are connected``).
The via spacing itself is only judged by DRC on the GDS, which has not been
run yet.

Pin channels
------------

The channels between facing macro pins were first given partial placement
blockages (at most 40% of cells). The end caps that the tap step places at the
ends of the short rows in these channels are fixed cells, and the placement
check refuses fixed cells under a blockage:

.. code-block:: text

   [WARNING DPL-9532] 2078 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_372_4_Right_8.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The channels now carry soft blockages instead. Global placement keeps logic
out of them, and repair and hold buffers may still be placed there, which the
macro inputs need. The later runs passed the placement check with them.
