p8: outline at RTL freeze
=========================

The RTL was complete at about 17:45 (line tracker without a reset on its age
matrix). Its netlist has 54,228 cells, 8,862 um2 and 17,685 registers. In the
core of 210 by 140 um it placed at 44.8%, so the outline was set once more
from this count: 10,644 / 0.44 = 24,190 um2 for the cells, with 5,665 um2 of
macros 29,855 um2, which at 3:2 is 211.6 by 141.1 um. The settings ask for
211.5 by 141.0 um, and the rows and sites make that 211.518 by 140.94 um
(die 213.678 by 143.1 um).

==============================  =============  =============
Figure                          210 x 140      211.5 x 141
==============================  =============  =============
Placed cells, taps              58,151, 4,465  57,401, 4,506
Cell area (um2)                 10,644         10,576
Utilization                     44.8%          43.8%
Worst slack (ps)                +100.4         +68.2
SLVT share of cells             3.6%           4.1%
Drop estimate, VDD and VSS      1.03%, 1.12%   0.75%, 1.54%
Routing overflow (tracks)       1              1
==============================  =============  =============

The two placements differ by more than the change of outline: repair added
about 750 fewer cells in the larger core, and the worst slack moved by 32 ps,
which is within what another placement gives (run p7). Utilization is 44%
within the spread of placement. The one-cycle match keeps 106.3 ps, from
``u_window_lookup.i2_window[7]`` through 19 cells to
``u_line_tracker.queue_push_index[4]``.

The worst VSS drop of the estimate, 9.7 mV, lies in the row just below the
halo of ``u_desc_ctrl`` at the west edge, where a group of large buffers sits
and the straps stop at the macro's halo. It is within the limit of 2% but
above the aim of 1%, and it moves with the placement.

The early sign-off run on the placed DEF of the new outline passed lock,
taps, exceptions, constraints and SDC again, in 9 minutes at three cores.

The outline now holds for the final revision, whose 8% more logic should add
about 3.5 points of utilization. The pins moved with the wider edge, which is
allowed until the base revision signs off.
