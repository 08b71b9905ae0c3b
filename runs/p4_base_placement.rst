p4: base revision placed
========================

This is the placement of the base netlist that synthesis gave at the time
(53,991 cells, 8,800 um2, 17,685 registers) with the settings of p3, run as
``make place`` in ``build/base``. It placed at 57,364 cells, 4,465 taps and
end caps and 10,521 um2, 44.3% of the core less the macros. Scan swapped
17,681 flops (the four synchronizer flops keep their asynchronous reset) into
30 chains of 578 or 579 on ``clk`` and 2 of 190 on ``cfg_clk``.

Setup met at the slow corner with 71.2 ps on the worst path. The worst path
into each unit:

=====================  ==========  ==================================================
Unit                   Slack (ps)  Endpoint and startpoint
=====================  ==========  ==================================================
``u_line_tracker``     71.2        ``spare_line[3]`` from ``returned_line[2]``
``u_response``         73.6        ``tag_free_valid`` from ``tag_busy[235]``
``u_packet_builder``   82.6        ``wake_select_half`` from ``slot_state[4][0]``
``u_drain_queue``      89.7        ``head[28]`` from ``read_pointer[5]``
``u_window_lookup``    91.2        ``i1_enabled`` from ``u_host_ingress.aw_addr[1][20]``
``u_host_ingress``     106.8       ``desc_copy`` from ``u_window_lookup.i2_index[6]``
``u_wcb`` (macros)     173.4       ``ren_in`` of lane 0 from ``u_packet_builder.p1_kind[0]``
``u_counters``         196.0       ``complete_history_word`` from ``complete_c2_window[6]``
=====================  ==========  ==================================================

The one-cycle match and allocate (I2) keeps 90.5 ps. Its worst path runs from
the line index in the window lookup's I2 register through the comparison with
the open lines to the tracker's queue entry, 20 cells in 802 ps:

.. code-block:: text

   Startpoint: u_window_lookup.i2_index[8]$_DFFE_PP_
   Endpoint: u_line_tracker.queue_push_index[10]$_DFF_P_
     94.2   94.2 v u_window_lookup.i2_index[8]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
     47.5  203.0 ^ _058997_/Y (XNOR2x2_ASAP7_75t_L)
     ...
           801.8   data arrival time
            90.5   slack (MET)

The global routing estimate at the end of the stage, with the clock still
unbuffered, leaves 2 tracks of overflow on 2 gcell edges:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M4              637358        215727           33.85%
   M6              474410        160457           33.82%
   M7              548602         91220           16.63%
   [INFO GRT-9011] Tightest area (167.6, 112.9) (169.9, 115.1) um: 92% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest spot is at the pins of ``u_complete_count`` in the north row,
not in the south band, where the wide buses meet. The floorplan and scan
check passed, and SLVT took 3.2% of the cells. The early sign-off run on the
placed DEF passed all that it runs, in about ten minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 22 s
   PASS  exceptions   3 of 3 items passed, 561 s
   PASS  constrained  19 of 19 items passed, 562 s
   PASS  sdc          21 of 21 items passed, 564 s
   SIGNOFF PARTIAL contagem_fma-base (not signed off): 5 passed; ...

What was not run: hold (no clock tree), shift-mode timing, routing and DRC,
and the power grid's drop analysis. The via spacing of the grid is judged
only by DRC.
