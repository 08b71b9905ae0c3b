g1: macro clocks gated by their port enables
============================================

Run a1 found that the macros take 131.0 of the base revision's 157.4 mW at
the workload (the row "Macros, Liberty" and the fixed part of the limits
file). Of the Liberty part, 79.1 mW is the 28 macro clock pins, because the
kit's views charge 1.345 pJ on every clock edge, whether the port is enabled
or not, which is 2.826 mW a pin at 1.05 GHz. The workload has no gets or
atomics, so the tag tables sit idle, yet their four pins took 11.3 mW.

Change
------

Each memory wrapper now clocks each port of its macro through a clock gate of
its own (``fma_clock_gate``, an ``ICGx1`` with ``scan_en`` as test enable),
enabled by the port's read or write enable: ``rclk`` by ``ren_in`` and
``wclk`` by ``wen_in`` in ``fma_sram_tp``, ``clk`` by ``ce_in`` in
``fma_sram_sp``. The enables stay on the macro pins too. A gated port keeps
its last read data instead of going unknown, and no unit uses read data in
a cycle after no read, which every testbench run of both revisions confirms
in Verilator and in the four-state simulator (signoff bench, 16 of 16 runs in
the base). The final revision's patch was rebased onto the new wrappers and
applies without fuzz. The placed base netlist proved equal to the new RTL.

The clock tree stage sizes the 28 gates up to ``ICGx5`` and the tree builder
balances them like any other gate (run c2). The change needed three more
``scan_en`` inputs (``fma_wcb``, ``fma_response``, ``fma_counters``).

Result
------

Sign-off's per-instance power at TT on the workload, split by
``scripts/power_groups.py``, for the base revision (release 1.1 from run r3,
release 1.2 from run s8):

==============================  ===========  ===========
Group (mW)                      Release 1.1  Release 1.2
==============================  ===========  ===========
Macros, Liberty                 82.00        70.73
Macros, fixed (limits file)     49.00        49.00
Registers                       15.16        15.28
Clock tree buffers              5.73         4.62
Clock gates                     0.10         1.68
Combinational logic             2.44         2.55
Hold cells                      1.62         1.10
Repair and port buffers         1.26         1.35
Spare and tie cells             0.05         0.05
All (sign-off's power_mw)       157.35       146.37
==============================  ===========  ===========

By macro, the second tag table fell from 5.78 to 0.13 mW and the first from
5.78 to 2.85 mW (its write port stays busy with the buffer lines' attributes, which it keeps in spare bits). The
buffer, counter and descriptor macros each saved 0.1 to 0.2 mW, in the
cycles at the start and the end of the run when they are idle. That is the
11.3 mW that run a1 estimated from the enable rates.

The clock gates now draw 1.68 mW, because 256 of them are copies of the wide
registers' gates, each an ``ICGx5`` clocked every cycle, and the 28 macro
gates are ``ICGx5`` too. The tree buffers draw 1.1 mW less. Tree and gates
together went from 5.82 to 6.31 mW.

The base revision's power is 146.4 mW, 7.0% below release 1.1 and under its
goal of 149.5 mW in the sign-off configuration. The final revision's is in
run s9.

What was not checked
--------------------

The saving rests on the macros' Liberty views, which charge every clock edge
and nothing else, and on the specification's fixed macro powers. A real SRAM
may also draw power on an enabled edge that this view does not describe, so
the figures are estimates, as every macro power in this project is.
