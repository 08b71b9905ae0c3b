v1: the hand-off views read back
================================

``make views`` built the views of the base revision from the signed-off
layout of run f2 (``build/base/final``, unchanged since f2), and
``make read-views`` read each of them back as the chip would. The views took
1.5 minutes in seven sessions of three threads (the abstract, then one session
for each mode and corner), and the reads took 4 minutes, most of it in the two
flat timing runs of the netlist.

Each timing model is written in a session that holds one corner's libraries
alone, so the fast model cannot pick up slow delays. The read shows the
models in the right order (the shift models give the same figures)::

  MODEL func ss clock-to-output of req_valid 358.30 ps (contagem_fma_func_ss)
  MODEL func tt clock-to-output of req_valid 260.66 ps (contagem_fma_func_tt)
  MODEL func ff clock-to-output of req_valid 206.29 ps (contagem_fma_func_ff)

The LEF, GDS and netlist reads gave::

  LEF contagem_fma BLOCK 202.446 x 135.540 um, 2176 pins (2174 signal, supplies VDD VSS)
  LEF pin layers M5 M7 M9, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP
  LEF size and pin count equal those of the routed layout
  GDS top cell contagem_fma, 178 child cells, box (0.000 0.000 202.446 135.540) um, database unit 0.00025 um
  GDS top cell box equals the routed die
  NETLIST 63284 instances and 2174 ports linked, 0 constraints or parasitics unmatched
  NETLIST worst setup slack 70.4 ps and hold slack 14.7 ps at corner ss
  NETLIST 63284 instances and 2174 ports linked, 0 constraints or parasitics unmatched
  NETLIST worst setup slack 318.1 ps and hold slack 7.7 ps at corner ff

The flat read uses the layout's own extraction, so its figures differ from
sign-off's (+80.4 ps of setup at SS and +5.3 ps of hold at FF in f2). Hold at
FF comes out 2.4 ps better here, on another extraction of the same layout.

The models are written from a copy of each mode's constraints without a
driving cell on the clock ports. To see whether the cell entered the model,
we also wrote the func model at SS and FF from the constraints as they stand.
The clock tree path of ``clk`` and every arc that we read came out the same:

========================================  ==============  ==============
Figure (func)                             With the cell   Without it
========================================  ==============  ==============
``clk`` clock tree path at SS (ps)        220.1 to 276.0  220.1 to 276.0
``clk`` clock tree path at FF (ps)        133.7 to 170.5  133.7 to 170.5
``req_valid`` clock-to-output, SS (ps)    358.3           358.3
``host_wvalid`` hold at the pin, SS (ps)  152.0           152.0
``host_wvalid`` hold at the pin, FF (ps)  100.4           100.4
========================================  ==============  ==============

The two files differ only in rounding, in the last digit of some pin
capacitances and table indices. We keep the copy without the cell, so the
model never depends on it.

The first read stopped at the corner order check, because the check took the
library name for the corner. The read script now prints mode and corner as
fields of their own, and the check passed on the second read.

Views of the final revision
---------------------------

The same targets ran on three layouts of the final revision as it was being
built, none of them signed off. Every read passed on each. The last one is
built from the RTL patch of d811630 with the clock tree stage of ad00af6 (the
layout of run m1), and its views took 1.7 minutes::

  LEF contagem_fma BLOCK 202.446 x 135.540 um, 2176 pins (2174 signal, supplies VDD VSS)
  GDS top cell contagem_fma, 180 child cells, box (0.000 0.000 202.446 135.540) um, database unit 0.00025 um
  MODEL func ss clock-to-output of req_valid 360.86 ps (contagem_fma_func_ss)
  MODEL func tt clock-to-output of req_valid 261.00 ps (contagem_fma_func_tt)
  MODEL func ff clock-to-output of req_valid 204.31 ps (contagem_fma_func_ff)
  NETLIST 63476 instances and 2174 ports linked, 0 constraints or parasitics unmatched
  NETLIST worst setup slack 39.1 ps and hold slack 22.6 ps at corner ss
  NETLIST worst setup slack 289.2 ps and hold slack 7.4 ps at corner ff

The port timing moved from layout to layout. In the first layout (RTL patch
after 8ddcfaf) ``req_valid`` left 59 ps later at SS than in the base. Its
flop was clocked later, its output net was longer and the INVx1 that drives
the pin switched more slowly:

=====================================  ===========  ==================
``req_valid`` at SS, flat read (ps)    Base         Final, first layout
=====================================  ===========  ==================
Clock at the flop                      276.2        285.6
Flop clock-to-output                   80.6         104.9
Output inverter                        59.1         87.1
Arrival at the pin                     419.7        483.2
Slack against the 430 ps budget        341.3        302.1
=====================================  ===========  ==================

In the layout at d811630 with the old clock tree stage the model gave 343.6 ps,
and in the last one 360.9 ps. Each output met its budget, but the chip must be
timed with the models of the very layout that it takes.

Not checked: the LEF in a chip-level place and route, DRC and LVS of a chip
that contains the GDS, the models against flat timing of the same paths, the
shift models under flat timing, and the TT parasitics, which hold the same
values as the other two. The final revision's views must be built again from
the layout that is signed off.
