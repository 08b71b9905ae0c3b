Run w1: sustained workload of both revisions
============================================

The testbench's ``test=workload`` measures the rate that the specification
asks for: one host write accepted and one request sent each cycle. Both
revisions were run with the bench's own Verilator build (``make
build/tb/base/verilator/bench`` and the same with ``VARIANT=final``), then
``bench +test=workload +period_ns=0.952``, from commit 120d3e9 (testbench
of 687e46e for the base, ``eco/tb.patch`` of c2e7946 and ``eco/rtl.patch`` of
d811630 for the final revision). Sign-off runs the same test on the RTL and
on the netlists, and reads ``FIGURE writes_per_cycle`` for the locked goal
(at least 1.0).

Traffic
-------

.. list-table::
   :header-rows: 1

   * - 
     - Base
     - Final
   * - Windows
     - 16 put windows: 12 relaxed, 3 ordered, 1 fenced
     - 16 relaxed put windows in turn
   * - Stores
     - INCR bursts of 1 to 4 full lines, a random window each (0.8% to the
       fenced window, 19% to the ordered ones)
     - one full line a cycle, every window in turn
   * - Signal lines
     - none (the base ignores them)
     - window k uses signal line 4k, so each window has one signal line in
       every 64 of its lines and one signal put leaves every 64 cycles
   * - Acknowledgements
     - 16 to 64 cycles after the request, 32 credits of fabric depth
     - due 40 to 120 cycles after the request, delivered 43 to 141 cycles
       after it because the response channel takes one a cycle
   * - Request credits
     - every cycle
     - every cycle

Results
-------

The steady window opens after a lead-in of 500 stores and lasts 20,000
cycles. Buffer lines in use are the full-line stores accepted and not yet
sent, and windows waiting are those whose oldest unsent store must wait for
acknowledgements. Both are counted at the ports, because sign-off runs the same
bench on gate netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Measured window (cycles)
     - 20,000
     - 20,000
   * - Writes accepted, per cycle
     - 20,000, 1.000
     - 20,000, 1.000
   * - Requests sent, per cycle
     - 19,947, 0.997
     - 19,989, 0.999
   * - Buffer lines in use, start and end (peak)
     - 8 and 61 (61)
     - 23 and 34 (34)
   * - Windows waiting, start and end (peak)
     - 0 and 0 (1)
     - 2 and 2 (3)
   * - Signal puts in the window
     - none
     - 312
   * - Whole run (cycles)
     - 22,428
     - 22,092

Both revisions take one write a cycle over the whole window. The final
revision's buffer occupancy stays level, so the rate would hold over a longer
window too. A longer check of the same traffic outside the testbench ran
200,000 cycles, where about one cycle in 3,000 was lost to a D1 cycle left
idle while lines were parked, and the buffer lines in use went from 22 to 85.
Any gap in host traffic recovers that, and at one write every cycle the
buffer would fill after roughly 340,000 cycles.

The base revision does not hold its own mix for ever. Each fenced request
passes D1 twice and the woken pass takes the queue head's slot (review row
R2-5), so the buffer lines in use grow by about 53 in 20,000 cycles and the
128-line buffer would fill after roughly 45,000 cycles of uninterrupted full
lines. The base was measured over 3,430 cycles before (run f2), which hid
this. The final revision removes the cost for fenced and signal requests
alike.

Not run here: the workload on the netlists (sign-off's gate simulation runs
it on the synthesized and the routed netlist, see the sign-off records) and a
workload whose windows share no completion word, which the final revision's
paired acknowledgement updates would not help (plan, Signal lines in the
final revision).
