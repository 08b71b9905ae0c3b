s8: whole sign-off of the base revision, release 1.2
====================================================

The base revision with the macro clock gates (run g1), the new clock tree
(run c2) and the scan chains stitched by leaf net (run h4) was built from a
clean clone of commit 71003b7 (``make signoff SIGNOFF_FLAGS=--record``, whose
first half is this run) and signed off whole with ``--record``. Its figures
are in ``runs/signoff.csv``. The routed DEF has SHA-256 2bddb9cdd98f140c.

::

    PASS  bench        16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 26 (all): rtl/fma_packet_builder.sv:98: 'kind == QK_GET' stuck at 0 in
            'kind == QK_PUT || kind == QK_GET', in the logic of u_packet_builder.wcb_read_enable
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS contagem_fma-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks after it passed too: scan shift through all 32
chains (190 to 516 flops) and its failing case, the four-state reset check and
its failing case, and the floorplan and scan check.

==================================  ==================  ==================
Figure                              Release 1.1 (r3)    Release 1.2 (s8)
==================================  ==================  ==================
Setup, func at SS (ps)              +72.8               +87.2
Hold at FF, func and shift (ps)     +11.3               +12.7
Hold at SS (ps)                     +29.9               +23.1
Power at the workload (mW)          157.4               146.4
Standard-cell area (um2)            10,179.4            9,892.9
Cells after routing                 61,285              56,094
Clock latency, mean at SS (ps)      251.1               207.1
Clock skew (ps)                     18.8                29.4
Port register spread, SS (ps)       9.9                 13.5
Clock slew at TT (ps)               36.3                34.4
Static drop, VDD and VSS            1.54%, 1.33%        1.50%, 1.25%
Mutants caught, all and control     100%, 100%          96.7%, 100%
==================================  ==================  ==================

The power goal of 149.5 mW holds. The port register spread is over release
1.1's (``signoff/pending``, row port_skew), and so are the clock latency and
the area aims of the release (rows clock_latency and cell_area, runs c2 and
a2), which sign-off does not judge.

Mutant 26 survives. It takes the get out of the buffer read that the packet
builder repeats while P1 holds a request in D2 (the ``p1_hold`` branch of
``wcb_read_enable``). A get reaches D2 only from a cycle in which it was read
at D1, and with the port's clock gated the macro now keeps that line until the
next read, so the repeated read changes nothing at the ports and no test can
catch the mutant. In release 1.1 the macro model's read data went unknown
after a cycle without a read, and ``test=getatomic`` caught it. The same fault
in the D1 branch is still caught by ``test=getatomic``, and the new directed
test ``make get-payload`` checks a get's payload and return address with and
without a hold at P1, and fails on the D1 fault (``make get-payload-bad``).
The RTL keeps its repeated read, because a surviving mutant is not a reason
to change the design.
