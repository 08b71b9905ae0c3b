p2: core of 210 by 140 um
=========================

With the core at 210.0 by 140.1 um (die 212.2 by 142.3 um), the netlist of
53,992 cells placed at 57,141 cells, 4,465 taps and end caps, and 10,502 um2,
which is 44.2% of the core less the macros. The macros keep their places
relative to the edges, the buffer row now starts 40 um from the west edge, so
that it sits between the ``host_wdata`` pins and the ``req_flit`` pins, which
moved east with the wider edge, and the tag and counter row starts 119 um from
the west edge, nearer the response path.

Setup met at the slow corner. The worst path is in the packet builder, from
the state of a sync slot to the window of a wake-up read:

.. code-block:: text

   Startpoint: u_packet_builder.slot_state[1][0]$_DFFE_PP_
   Endpoint: u_packet_builder.wake_read_window[3]$_DFFE_PP_
                                840.7   data arrival time
                                893.3   data required time
                                 52.5   slack (MET)

The floorplan and scan check passed with no failure, and SLVT took 5.1% of
the cells. The placed count of about 57,000 cells is well above the plan's
46,000, so the count and not the floorplan now bounds ``OPEN_LINES``.
