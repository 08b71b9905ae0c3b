c1: clock tree with the macros on the register tree
=====================================================

The first trees were built in a scratch area on the placement with
``OPEN_LINES`` = 16 in the 211.5 x 141 um outline, just before p10 set the
outline again, to settle how the macros join the tree and how much hold repair
the scan paths need. Both trials ran ``flow/cts.tcl`` with the same tree
settings (BUFx4, BUFx8 and BUFx12f, clusters of 24 within 40 um, 30 ps skew
bound, 50 ps slew) and clock wires estimated on M5.

In t3 each macro clock pin was hung straight on the nearest ungated leaf net
of its clock. A macro clock pin takes 25 fF, about forty flops' worth, and a
two-port macro has two of them, so the leaf buffers that took a macro slowed
down badly::

  134.0  388.7 ^ clkbuf_leaf_135_clk/Y (BUFx4_ASAP7_75t_L)
   89.6  478.3 ^ u_wcb.g_lane[0].u_wcb_data.g_128x64.u_macro/rclk (fakeregfile_128x64)

Those leaves also clock flops, so the register latency of ``clk`` spread over
175 ps. In t4 each macro got a BUFx8 of its own next to its clock pins, fed
from the branch net of the nearest ungated leaf buffer. The flops of ``clk``
then lie within 22 ps of each other at the slow corner.

Hold repair in t3 ran with a 12 ps margin and plain buffers only. It found
9,990 endpoints under the margin, nearly all of them scan inputs fed by the
neighbouring flop of the chain, and stopped at its buffer limit after 10,933
buffers with -31.4 ps left. t4 repairs hold with a 5 ps margin and lets the
HB delay cells back in for that step alone, which took 7,137 cells and met
hold at both corners.

==========================================  ==========  ==========
Figure (estimated parasitics)                t3          t4
==========================================  ==========  ==========
Setup, worst slack at SS (ps)                +4.2        +12.7
Hold, worst slack at FF (ps)                 -31.4       +5.5
Hold, worst slack at SS (ps)                 -29.8       +15.4
``clk`` register latency at SS (ps)          272-447     271-294
Hold cells added                             10,933      7,137
Cells and taps (um2)                         10,514      10,051
==========================================  ==========  ==========

The t3 latency range includes the macro clock pins, which the later report
leaves out. ``cfg_clk`` has 382 sinks and its own tree came out about 130 ps
earlier than the ``clk`` tree at the transfer registers. Eight BUFx2 cells
at the ``cfg_clk`` root brought it within 1 ps at SS and 6 ps at FF in t4,
inside the 30 ps that the plan allows.

``report_clock_skew`` gives about 190 ps for ``clk`` in t4. That figure is set
by the clock-gating checks at the ICG cells, which sit near the root, and not
by the spread between registers.

What was not checked here: timing on routed parasitics and at sign-off, which
follow in the later runs.
