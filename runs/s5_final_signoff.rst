Run s5: the final revision signed off
=====================================

``signoff run signoff/contagem_fma.toml -D variant=final -j 4 --record``
judged the layout of run q1 (layout 2, RTL patch of d811630, testbench patch of
3a8ff34) in 77 minutes and ended:

::

    PASS  frozen       4 of 4 items passed, 429 s
    PASS  slack        42 of 42 items passed, 1062 s
    PASS  bench        16 of 16 items passed, 1274 s
    PASS  mutants      2 of 2 items passed, 4566 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS contagem_fma-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Record is not applicable in a run that writes the record. The figures are in
``runs/signoff.csv`` beside the base's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (s4)
     - Final (s5)
   * - Setup at SS, func
     - +77.4 ps
     - +45.5 ps
   * - Hold at FF, func and shift
     - +9.3 ps
     - +4.8 ps
   * - Hold at SS
     - +29.1 ps
     - +23.0 ps
   * - Setup at SS, shift (100 MHz)
     - +1,576 ps
     - +1,608 ps
   * - Clock skew, port skew at SS
     - 24.0 ps, 12.5 ps
     - 19.7 ps, 9.9 ps
   * - Synthesized cells, registers
     - 47,122, 15,808
     - 51,787, 16,357
   * - Cells after routing (taps not counted), utilization
     - 60,323, 48.5%
     - 63,461, 51.3%
   * - Wire
     - 469,663 um
     - 508,570 um
   * - Power at the workload's activity
     - 157.1 mW
     - 157.7 mW
   * - Static drop, VDD and VSS
     - 1.54%, 1.33%
     - 1.54%, 1.33%
   * - Router violations, DRC beyond stock, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Coverage, lines and branches
     - 99.7%, 99.4%
     - 99.2%, 98.4%
   * - Mutants caught, all and control
     - 30 of 30 (run on its own)
     - 100%, 95%
   * - Writes a cycle, requests a cycle (workload)
     - 1.000, 0.997
     - 1.000, 0.999
   * - Full-line latency
     - 8 cycles
     - 8 cycles

The frozen check held the final revision's ports, pin shapes, pin order and
outline to the base's routed DEF with no change, and the project's own pin
match (run m1) says the same.

Weak points
-----------

Hold at FF is +4.8 ps, against +9.3 ps in the base. The worst path starts at
the input port ``scan_in[21]`` and ends at the scan input of
``u_packet_builder.entry_target[2][13]``, the first flop of chain 21. The
port's input delay is referenced to the clock pin of another flop
(``u_drain_queue.g_slot[91].entry[0]``, on a gated branch), and the capture
flop is clocked 28 ps after that pin. The route stage's final repair stops at
its 5 ps margin. The integration notes state the margin, since timing the
block flat in a chip commonly reads hold inside it a few ps worse. A scripted
hold ECO on a copy of this routed database took hold at FF to +12.2 ps for 2
ps of setup (trial run h2). It is not part of the signed-off layout.

One control mutant survives (``!core_busy`` stuck at 1 in the packet
builder's choice of the queue head). The drain queue is reset with the core
and nothing can enter it during the counter sweep, so the queue head is never
valid while ``core_busy`` is high and no test at the ports can reach the
fault. The control bar is met (95%), and the survivor is listed here rather
than proved equivalent, since the mutant check's proof gave up within its
time limit.

Setup is 32 ps narrower than the base's. The worst paths run in the packet
builder's wake selection, which the final revision extended (plan, Signal
lines in the final revision).
