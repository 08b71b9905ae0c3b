p1: first placement in the provisional core
===========================================

The first placement of the full netlist used the provisional core of 193 by
129 um, which had been sized from the plan's estimate of 8,400 um2 of logic.
Synthesis gave 52,944 cells and 8,675 um2, and placement with scan flops, taps
and repair buffers gave 55,997 cells, 4,119 taps and end caps, and 10,423 um2.
That is 54.3% of the core less the macros, against the target of 44%. Global
placement already needed a density of 0.71 (``Minimum Feasible Density
0.7076``).

The only failing paths ran from the configuration reset port to the
AXI4-Lite ready and valid outputs, which were combinational from
``cfg_rst_n`` through the synchronizer's test bypass:

.. code-block:: text

   Startpoint: cfg_rst_n (input port)
   Endpoint: cfg_axi_awready (output port clocked by cfg_clk)
   Path Group: path delay
        1    2.5   16.7    6.5    6.5 v cfg_rst_n (in)
        ...
                                149.0   data arrival time
                          952.0  952.0   max_delay
                         -950.0    2.0   output external delay
                               -147.0   slack (VIOLATED)

The core clock itself met, with 60.3 ps on its worst path in the line
tracker. The reset path was an RTL fault (every output must come from a
register) and was fixed in the RTL before run p2.

The core was resized to hold 44%: 10,423 / 0.44 = 23,690 um2 for the cells,
plus 5,665 um2 of macros, is 29,350 um2, which at 3:2 is about 210 by 140 um.

==============================  ===========  ===========
Figure                          p1           p2
==============================  ===========  ===========
Core                            193 x 129    210 x 140
Utilization                     54.3%        44.2%
Func WNS (ps)                   -147.0       0 (+52.5)
Func TNS (ps)                   -672.3       0
SLVT share of cells             8.0%         5.1%
==============================  ===========  ===========
