h2: hold ECO trial on the final revision
========================================

The final revision signed off in run s5 with only +4.8 ps of hold at FF. A
chip that times the block flat commonly reads hold inside it a few ps worse,
so we tried a scripted hold ECO on the routed database of s5 that aims at
about 10 ps. This is a trial. The layout was not adopted, and ``make`` still
builds the s5 database.

Cause
-----

Sign-off's worst hold path at FF in s5 starts at the port ``scan_in[21]``,
whose input delay counts from the clock pin of
``u_drain_queue.g_slot[91].entry[0]``, and ends at the scan input of
``u_packet_builder.entry_target[2][13]``. The two flops hang on different
clock gate branches, and the capture clock arrives 28 ps later::

    0.1614 v scan_in[21] (in)
    0.1941 v hold6724/Y (HB3xp67_ASAP7_75t_L)
    0.1894   library hold time
    0.0048   slack (MET)

The next paths go into the address pins of the buffer macros. The route
stage repairs hold only to its own 5 ps margin, and nothing added more.

The ECO
-------

The trial ran the steps that the ECO stage ``flow/eco.tcl`` now takes (run
e1), on a copy of the final revision's routed and filled database of s5. It
read the func constraints against the built tree with ``scan_en`` free, as
the route stage does, so that shift paths were repaired too. Then it removed
the fillers, extracted, and repaired hold with the HB delay cells allowed.
Every cell that existed before and kept its master was set ``LOCKED``
around ``detailed_placement`` and ``PLACED`` again after it, so only new and
resized cells could move. The wires of every net on such a cell were
destroyed before the incremental global route closed, and
``detailed_route`` wired them again. The fill went back, and the router's
check ran once more.

The margin was 12 ps, not 10. On the s5 layout the flow's extraction reads
hold at FF as +6.8 ps and sign-off reads +4.8 ps, so 2 ps were kept for that
difference. Setup repair was not asked for, and hold repair was given a
10 ps setup margin that it must keep.

The trial's own script was not committed. The committed stage differs from
it in three ways: it runs between routing and the finishing stage, so it
meets no fill; it repairs setup after hold; and it keeps the port buffers
as plain buffers (see Not checked below). Its margins are set in
``flow/settings.tcl`` and derived in the plan (Timing).

The repair added 1,859 hold cells (1,856 HB1xp67 and 3 HB2xp67) and resized
43 cells, most of them earlier hold buffers turned into HB cells. The new
cells landed in the gaps left by the fillers, so legalization moved nothing,
and a comparison of both DEFs shows every older cell at its old place and
status. The wires of 3,769 nets were removed and routed again.

::

    [INFO RSZ-0046] Found 170 endpoints with hold violations.
    [INFO RSZ-0132] Resized 43 instances.
    [INFO RSZ-0032] Inserted 1859 hold buffers.
    router violations: 0
    router violations after fill: 0
    wiring faults: 0

Result
------

Sign-off measured the result with a scratch copy of its configuration whose
``def`` and ``gds`` name the ECO's DEF and a GDS merged from it by
``flow/gds.py``. The ``synth`` entry still names the final revision's
synthesized netlist, since the ECO changes no logic. The run was
``--only timing,routing`` with two jobs. The slack, electrical, parasitics,
corners and routing checks passed::

    PASS  electrical   13 of 13 items passed, 1399 s
    PASS  parasitics   3 of 3 items passed, 1401 s
    PASS  corners      11 of 11 items passed, 1405 s
    PASS  slack        42 of 42 items passed, 1406 s
    PASS  routing      5 of 5 items passed, 1907 s

The clocks, sdc, constrained and exceptions checks of the same group audit
each mode in one long timer session. They had not ended after 60 minutes,
when this record was written, so they stand as not passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - s5
     - After the ECO
   * - Hold at FF, func and shift (sign-off)
     - +4.8 ps
     - +12.2 ps
   * - Hold at SS (sign-off)
     - +23.0 ps
     - +35.0 ps
   * - Setup at SS, func (sign-off)
     - +45.5 ps
     - +43.5 ps
   * - Setup at SS, shift (sign-off)
     - +1,608 ps
     - +1,610 ps
   * - Hold at FF, setup at SS (flow's extraction)
     - +6.8 ps, +35.2 ps
     - +14.0 ps, +35.2 ps
   * - Cells added, resized
     - none
     - 1,859, 43
   * - Cell area (taps included), utilization
     - 10,789 um2, 51.3%
     - 10,897 um2, 51.8%
   * - Wire, vias
     - 508,570 um, 693,798
     - 509,523 um, 701,014
   * - Router violations, sign-off routing check
     - 0, pass
     - 0, pass
   * - Time
     - 77 min for the whole sign-off
     - 53 s for the ECO, 27 s for the GDS, 32 min for the sign-off checks above

The worst hold paths at FF are now input ports into their first flops
(``scan_in[29]`` at +12.2 ps, ``rsp_flit[4]`` at +13.0 ps) and scan links
such as ``req_flit[427]`` to ``req_flit[424]`` at +13.4 ps. Setup lost 2 ps
at SS because the new worst path, ``u_drain_queue.head[28]`` to the read
address of ``u_wcb.g_lane[0].u_wcb_data``, now runs through a new hold cell
and one resized to HB2xp67. That path ends at a macro with a typical view
only, so its figure is an estimate. The flow's own timer does not see this
loss, because its worst setup path lies elsewhere.

Not checked
-----------

Only the timing and routing groups of sign-off ran, and four of their checks
had not ended (see above). The equivalence check, the gate-level simulations,
the DRC and LVS decks, antennas, placement, power and static drop, the frozen
pins and outline, and the flat timing of the integration notes were not run on
the ECO's layout, so none of them is known to pass. The 1,859 cells add
leakage that was not measured. The integration views were not written again.
The base revision, at +9.3 ps, was not tried.

Five input port buffers became HB1xp67 delay cells. The electrical check
passed with them, but a port driven through a delay cell is a choice that
the integration notes do not describe.
