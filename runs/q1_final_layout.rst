Run q1: first layouts of the final revision
===========================================

The final revision is laid out from the base's floorplan database with the
base's scripts: ``make VARIANT=final final gds`` applies ``eco/*.patch`` to a
copy of ``rtl/`` and ``tb/``, synthesizes the copy, and the floorplan stage
copies the die, core, rows, tracks, macros, pins and pin channel blockages by
query from ``build/base/floorplan/contagem_fma.odb``. Every later stage is the
base's. Two layouts decided something, both from the RTL patch of d811630.

Layout 1, clock tree stage before run h1
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Final
     - Base (same scripts)
   * - Synthesized cells
     - 51,787
     - 47,122
   * - Placed cells with taps, utilization
     - 55,189, 47.8%
     - 54,587, 44.3%
   * - Worst setup at placement (ideal clocks)
     - +82.9 ps (``u_packet_builder.wake_select_count``)
     - +88.9 ps
   * - Routed cells with taps, utilization
     - 67,995, 52.8%
     - 67,580, 49.5%
   * - Flow's setup at SS and hold at FF after routing
     - +50.9 ps, +5.4 ps
     - +64.5 ps, +7.7 ps
   * - Router violations
     - 0
     - 0

The final revision adds 9.9% cells at synthesis and 3.5 points of utilization
at placement, which is the plan's budget. The die, rows, tracks, pins, macro
places and the power grid's wiring came out equal to the base's, the placed
netlist is equivalent to the patched RTL, and sign-off's lock and frozen
checks passed against the base's routed DEF (ports, pins, pin order and
outline). The thin hold at FF is the reason the clock tree stage was changed
for both revisions in run h1.

Layout 2, scan chains in leaf order
-----------------------------------

With the clock tree stage of run h1 the final revision first stopped there:

::

    Error: cts.tcl, 245 chain 5 does not run from QN to SI all the way to its scan_out buffer

Placement repair had put 22 hold buffers on the final revision's links (none
on the base's), among them one between ``scan_in[5]`` and the first flop of
chain 5, and a slew buffer shared by a functional net and a scan link on
chain 21. The stage now follows a link through buffers, removes those that
serve scan links alone and keeps shared ones, and then stitches the chain
anew. The base's layout is unchanged by that fix, because its links carry no
buffer at that point.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 1
     - Layout 2
   * - Scan links between clock nets
     - 9,691
     - 3,369
   * - Hold buffers at the clock tree and route stages
     - not counted
     - 7,408
   * - Routed cells with taps, utilization
     - 67,995, 52.8%
     - 67,772, 51.3%
   * - Flow's setup at SS and hold at FF after routing
     - +50.9 ps, +5.4 ps
     - +35.2 ps, +6.8 ps
   * - Global route
     - 0 edges short of tracks
     - 0 edges short of tracks, 2 edges into the reserve
   * - Router violations after fill
     - 0
     - 0

Own checks on layout 2: the scan shift passes through all 32 chains (190 to
533 flops, 1,082 shifts, with the clock tree stage's chain table), the
four-state reset check passes, both fail on their damaged inputs, the
floorplan and scan check passes at 47.8%, and the pin and outline match passes
against the rebuilt base (run m1). The whole sign-off of this layout is run
s5. Setup after routing is 15 ps narrower than in layout 1, and the worst
paths are in the packet builder's wake selection.
