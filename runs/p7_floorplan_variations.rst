p7: macro rows and density
==========================

We moved the two macro rows and changed the placement density on the base
netlist of p4, one setting at a time, to see whether the floorplan limits
timing or routing. Each run is the whole flow through placement.

=========================================  ==========  ========  ==========  ============  ===========
Change from p6                             Worst       Overflow  Placed      Global route  Tightest
                                           slack (ps)  (tracks)  HPWL (um)   length (um)   spot
=========================================  ==========  ========  ==========  ============  ===========
none                                       71.2        3         429,241     630,349       92%
buffer row from 30 um                      71.7        2         439,781     637,220       93%
buffer row from 47 um                      73.6        2         421,630     620,739       95%
tag and counter row from 100 um            94.3        20        429,962     629,215       94%
placement density 0.55                     90.6        3         442,282     645,032       92%
placement density 0.65                     60.2        3         421,036     615,655       93%
=========================================  ==========  ========  ==========  ============  ===========

The buffer row cannot start beyond about 48 um, where it would reach the pin
channel of ``u_desc_addr`` (the floorplan stage stops with ``the buffer row
reaches the channel of u_desc_addr``), nor the tag and counter row beyond about
120 um.

No change moved the worst slack by more than the 20 to 30 ps that another
placement of the same netlist can give, and the worst paths stayed in the
same units, in their logic rather than in wires. The tag and counter row
further west gained slack but more than tripled the overflow around the
counter macros. We kept the settings of p6.
