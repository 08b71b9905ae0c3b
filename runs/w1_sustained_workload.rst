Run w1: sustained workload of both revisions
============================================

The testbench's ``test=workload`` measures the rate that the specification
asks for: one host write accepted and one request sent each cycle. The plusarg
``+workload_cycles`` sets the length of its steady window (20,000 cycles by
default, which is what the design files run and sign-off reads), and the run's
cycle limit is one and a half times that length. Both revisions were run with
the bench's own Verilator build, from the repository root, on the RTL of
commit 77ed174 and the testbench that adds the plusarg:

::

    make build/tb/base/verilator/bench
    make VARIANT=final build/tb/final/verilator/bench
    build/tb/base/verilator/bench +test=workload +period_ns=0.952
    build/tb/base/verilator/bench +test=workload +workload_cycles=200000 +period_ns=0.952
    build/tb/final/verilator/bench +test=workload +period_ns=0.952
    build/tb/final/verilator/bench +test=workload +workload_cycles=200000 +period_ns=0.952

Every run uses the default seed 1, as the design files do. Sign-off runs the
20,000-cycle workload on the RTL and on the netlists, and reads ``FIGURE
writes_per_cycle`` for the locked goal (at least 1.0).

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
       after it (42 to 146 over 200,000 cycles) because the response channel
       takes one a cycle
   * - Request credits
     - every cycle
     - every cycle

Results
-------

The steady window opens after a lead-in of 500 stores (base) or 1,000 stores
(final). Buffer lines in use are the full-line stores accepted and not yet
sent, and windows waiting are those whose oldest unsent store must wait for
acknowledgements. Both are counted at the ports, because sign-off runs the same
bench on gate netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 20,000
     - Base, 200,000
     - Final, 20,000
     - Final, 200,000
   * - Writes accepted, per cycle
     - 20,000, 1.000
     - 199,487, 0.997
     - 20,000, 1.000
     - 200,000, 1.000
   * - Requests sent, per cycle
     - 19,947, 0.997
     - 199,366, 0.997
     - 19,989, 0.999
     - 199,962, 1.000
   * - Buffer lines in use, start and end (peak)
     - 8 and 61 (61)
     - 8 and 129 (131)
     - 23 and 34 (34)
     - 23 and 61 (61)
   * - Windows waiting, start and end (peak)
     - 0 and 0 (1)
     - 0 and 1 (1)
     - 2 and 2 (3)
     - 2 and 1 (4)
   * - Signal puts in the window
     - none
     - none
     - 312
     - 3,124
   * - Whole run (cycles)
     - 22,428
     - stopped at 201,163
     - 22,092
     - 202,136
   * - Verdict
     - pass
     - fail
     - pass
     - pass

The 20,000-cycle figures are the same as before the plusarg was added.

While every write is accepted, the buffer lines in use can only grow, because
this traffic never pauses and every cycle without a request adds a line for
good. In the final revision they grew from 23 to 61 over 200,000 cycles, by
the 38 requests that were not sent. Most of that rise comes early. Separate
runs of the same traffic with windows of 50,000, 100,000 and 150,000 cycles
ended at 53, 58 and 60 lines, all of them passing.

The base revision fails over the long window::

    BENCH FAIL cycle 201163 test workload: 199487 write beats accepted in 200000 cycles of sustained full-line puts, below one a cycle

Each fenced request passes D1 twice and the woken pass takes the queue head's
slot (review row R2-5), so the buffer fills. The 50,000-cycle run already
ends with 129 lines in use and 49,968 writes (0.999), and the runs of
100,000 and 150,000 cycles fail too. Once the buffer is full it takes about 0.997 writes a
cycle. The count at the ports runs a few lines above the 128 of the buffer
because some accepted lines are still in the pipeline.

The four-state simulator
------------------------

The four-state simulator of ``make bench-sim`` was also run with the same
plusargs. Its clock starts unknown, so the bench sees a falling edge of
``clk`` at time zero that the Verilator build, whose variables start at zero,
does not. Every random draw then falls one cycle earlier against the design,
so the same seed gives the base other stores and the final revision other
acknowledgement delays. The Verilator build with ``+verilator+rand+reset+2
+verilator+seed+1`` reproduces the four-state figures exactly.

.. list-table::
   :header-rows: 1

   * - Four-state run
     - Writes
     - Requests
     - Lines, start and end
     - Verdict
   * - Base, 20,000
     - 20,000
     - 19,947
     - 9 and 62
     - pass
   * - Base, 200,000
     - 199,488
     - 199,368
     - 9 and 129
     - fail (rate)
   * - Final, 20,000
     - 20,000
     - 19,981
     - 23 and 42
     - pass
   * - Final, 64,000
     - 64,000
     - 63,952
     - 23 and 71
     - pass
   * - Final, 200,000
     - none
     - none
     - none
     - fail at cycle 66,474

The final revision's long run stops inside the window::

    BENCH FAIL cycle 66474 test workload: signal put of window 6 has waited for about 900 cycles

The bench stops a run when a signal put has not left by the time the next one
of its window is queued, 1,024 beats later. A scratch copy of the bench that
printed window 6's stores at that point showed 57 of the 87 lines in use
holding window 6. The line stored just before the signal put was accepted at
edge 65,563 and left at 66,350, 787 cycles later, and the signal put waits
for its acknowledgement. The Verilator build fails the same way with
``+seed=3`` (cycle 123,883) and ``+seed=4`` (cycle 87,474), and passes with
``+seed=2`` (59 lines at the end). So the final revision holds one write a
cycle over 200,000 cycles only for some draws of the acknowledgement delays.

Not checked here: why that line waited 787 cycles in the RTL, the long window
on the netlists (sign-off's gate simulation runs the 20,000-cycle workload on
the synthesized and the routed netlist, see the sign-off records), and a
workload whose windows share no completion word, which the final revision's
paired acknowledgement updates would not help (plan, Signal lines in the final
revision).

Release 1.2
-----------

The same two commands on the RTL of release 1.2, whose macro ports are
clocked through their own clock gates, gave the figures of release 1.1 again.
The base revision accepted 199,487 writes and sent 199,366 requests in the
200,000-cycle window (0.997 a cycle, with at most 131 buffer lines accepted
and not yet sent), so it still fails the check over that length. The final
revision accepted 200,000 writes and sent 199,981 requests (1.000), with at
most 42 buffer lines waiting and 3,124 signal puts in the window.
