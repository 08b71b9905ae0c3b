p9: power straps next to the macros
====================================

In p8 the worst drop of the estimate was on VSS, 9.7 mV (1.54%), in the row
just below the halo of ``u_desc_ctrl``. The macro grid's halo was the same
2.16 um as the placement halo, and pdngen removes the core straps within it,
so the rows next to a macro's halo lost their nearest M5 and M6 straps. The
macro grid's halo is now 0.5 um. The placement halo, where no rows are, stays
2.16 um.

===============================  ===========  ===========
Figure                           p8           p9
===============================  ===========  ===========
Drop estimate, VDD               0.75%        0.75%
Drop estimate, VSS               1.54%        0.74%
Routing overflow (tracks)        1            6
Worst slack (ps)                 +68.2        +68.2
===============================  ===========  ===========

The straps now reach into the pin channels next to the macros' pins, which
costs 5 tracks of routing overflow in the estimate. The deck's rules from V3
upward, run on the grid again, found only the via-width classes that stock
blocks break too (V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2). The
placement itself did not change.
