s1: first synthesis of the whole RTL
====================================

The first synthesis of every unit together (``make synth`` on the work tree
of about 16:05, LVT only, slow corner, func constraints) gave 75,531 cells
with 20,876 flops. Its estimate missed ``cfg_clk`` by 176 ps, and OpenSTA on
the netlist found the same five paths, all from the raw ``cfg_rst_n`` pin to
AXI4-Lite outputs:

.. code-block:: text

   Startpoint: cfg_rst_n (input port)
   Endpoint: cfg_axi_bvalid (output port clocked by cfg_clk)
     4    2.5   16.5    6.7    6.7 v cfg_rst_n (in)
    15    6.9   39.7   56.6   63.3 v _086880_/Y (OA222x2_ASAP7_75t_L)
    14    9.3  112.6   65.6  128.9 ^ _086881_/Y (INVx1_ASAP7_75t_L)
     2    5.5   70.7   56.9  185.8 v _086882_/Y (NOR2x1_ASAP7_75t_L)
                            -183.8   slack (VIOLATED)

Two faults met here. The ready and valid outputs of the configuration slave
were ANDed with the synchronized reset, so they did not come straight from a
flop, and the reset bound of 952 ps left them 2 ps after the port's 950 ps.
The path also started at the raw pin, although ``test_mode`` is held at 0 in
func mode. The reset synchronizer's bypass, written as ``test_mode ?
reset_n_in : second_n``, was mapped with a consensus term, an OA222 of
``(!test_mode | raw) & (test_mode | s) & (raw | s)``. The timer cannot see
that the raw input drops out of that cell when ``test_mode`` is 0, so the raw
reset reached the logic in func mode, which sign-off's crossing check would
also refuse. Writing the mux as AND-OR did not change the mapping.

The configuration slave now drives its outputs from flops (ffe24bb), and the
synchronizer builds its bypass from an INVx1 and an AO22x1 of the kit (911f363),
which synthesis keeps as placed. With ``test_mode`` at 0 the timer disables the
AO22's raw-reset arc, as ``report_disabled_edges`` showed on a small netlist.

===============================  ==========  ==========
Figure                           Before      After
===============================  ==========  ==========
Worst slack, synthesis estimate  -176 ps     +29 ps
Worst path from a reset pin      -183.8 ps   none
Early sign-off run               not run     PASS
===============================  ==========  ==========

The cell count fell to 54,006 in the same hour, through RTL changes in the
units that had nothing to do with this fix. Sign-off's crossing check needs
the routed layout and has not run yet.
