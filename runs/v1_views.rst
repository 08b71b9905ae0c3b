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

The same targets ran on the final revision's first routed layout, the one of
run m1 (RTL patch after commit 8ddcfaf), which is not the layout to be signed
off. The views were built in 2.2 minutes and all reads passed::

  LEF contagem_fma BLOCK 202.446 x 135.540 um, 2176 pins (2174 signal, supplies VDD VSS)
  GDS top cell contagem_fma, 191 child cells, box (0.000 0.000 202.446 135.540) um, database unit 0.00025 um
  MODEL func ss clock-to-output of req_valid 417.25 ps (contagem_fma_func_ss)
  MODEL func tt clock-to-output of req_valid 300.52 ps (contagem_fma_func_tt)
  MODEL func ff clock-to-output of req_valid 235.23 ps (contagem_fma_func_ff)
  NETLIST 67100 instances and 2174 ports linked, 0 constraints or parasitics unmatched
  NETLIST worst setup slack 53.5 ps and hold slack 19.9 ps at corner ss
  NETLIST worst setup slack 286.2 ps and hold slack 7.0 ps at corner ff

The clock-to-output of ``req_valid`` at SS grew by 59 ps over the base. The
flat path shows why. The clock reaches the flop 9 ps later (285.6 against
276.2 ps), its output net carries 10.2 fF against 3.0 fF, and the INVx1
that drives the pin switches with 134 ps of slew against 104 ps. The output
still meets its 430 ps budget with 302 ps to spare in the flat read, but the
chip must time the final revision with its own models, since the two
revisions' port timing differs.

=====================================  ===========  ===========
``req_valid`` at SS, flat read (ps)    Base         Final (m1)
=====================================  ===========  ===========
Clock at the flop                      276.2        285.6
Flop clock-to-output                   80.6         104.9
Output inverter                        59.1         87.1
Arrival at the pin                     419.7        483.2
Slack against the 430 ps budget        341.3        302.1
=====================================  ===========  ===========

Not checked: the LEF in a chip-level place and route, DRC and LVS of a chip
that contains the GDS, the models against flat timing of the same paths, the
shift models under flat timing, and the TT parasitics, which hold the same
values as the other two. The final revision's views must be built again from
the layout that is signed off.
