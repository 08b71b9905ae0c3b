Run w4: long workloads in both simulators
=========================================

The interface specification asks for one write a cycle over a steady window
of at least 20,000 cycles (Full-line latency and rate). This run holds three
workloads to that rate over 200,000 cycles, with seeds 1 to 8, in the
four-state simulator and in Verilator, on the RTL of release 1.2 (``rtl/``
and ``eco/rtl.patch`` of commit 057af66):

* the base revision's own mix of 16 windows (12 relaxed, 3 ordered, 1 fenced),
* the final revision's workload on windows 1 to 16, as in run w1,
* the final revision's workload on windows 0, 4, 8 and so on to 60
  (``+workload_windows=spread``), whose completion counts lie in 16 different
  counter words. Window k of the 16 has its signal line at index 4k, as in
  the other final workload.

``make -j4 long-workloads`` runs the set, 48 runs side by side, and prints
one line a run and a count of runs passed and failed. It fails if any run
failed. A run passes as every bench run does, so only at one write a cycle or
more. CI runs seed 1 of each workload in Verilator. The runs were made in a
copy of the repository with the bench changes of this run, and a single run
is one call of the bench, for example::

    make -j4 long-workloads
    make -j3 long-workloads LONG_SEEDS=1 LONG_SIMULATORS=verilator
    build/tb/final/verilator/bench +test=workload +workload_windows=spread +seed=1 +workload_cycles=200000 +period_ns=0.952

The second line is the part that ``make ci`` runs.

Same traffic in both simulators
-------------------------------

Until this run one seed drew other traffic in the two simulators, for two
reasons. The four-state simulator starts ``clk`` unknown and sees it fall at
time zero, so the bench's agents took one more step there (run w1). They now
skip that edge. Simulators may also evaluate the arguments of a call in
either order, and the two did so in opposite orders, so a call that drew two
numbers (``byte_range(random_range(...), random_range(...))``, a random
address word, a sync of a random window with a random ID) gave other strobes,
addresses and windows. Every statement now draws at most once, unless ``?:``,
``&&`` or ``||`` orders its draws, and the helpers draw in the order that the
Verilator build took.

Since then all 24 runs of ``make bench`` and ``make VARIANT=final bench``
print the same log in both simulators, warnings aside, and the Verilator logs
are the same as with the bench of release 1.2, so earlier Verilator figures
stand. So do ``test=random`` with seeds 2 to 7 in both revisions. Seed 1 of
each workload over 20,000 cycles:

==================================  ==================  =================  ==================
Figure                              Base                Final, 1 to 16     Final, spread
==================================  ==================  =================  ==================
Writes and requests                 20,000 and 19,947   20,000 and 19,995  20,000 and 19,996
Buffer lines, start and end         8 and 61            23 and 28          22 and 26
Signal puts                         none                313                312
Responses due, start and end        not printed         9 and 13           5 and 9
Four-state with the bench of 1.2    9 and 62 lines      19,986 requests,   not run
                                                        23 and 37 lines,
                                                        312 signal puts
==================================  ==================  =================  ==================

Results on release 1.2
----------------------

The figures of every seed were equal in the two simulators, so each row holds
for both. Times are wall times of one 200,000-cycle run with four runs side
by side, on the bench already built.

=============================  ==================  ==================  ==================
Figure                         Base                Final, 1 to 16      Final, spread
=============================  ==================  ==================  ==================
Runs passed                    0 of 16             16 of 16            16 of 16
Writes in the window           199,415 to 199,513  200,000             200,000
Requests in the window         199,298 to 199,394  199,960 to 199,984  199,965 to 199,986
Buffer lines, peak             131                 41 to 64            35 to 58
Signal puts                    none                3,123 to 3,125      3,124 or 3,125
Acknowledgement after request  not printed         42 to 150 cycles    41 to 149 cycles
Verilator, seconds a run       6.7 to 10.6         8.4 to 10.7         7.3 to 13.5
Four-state, seconds a run      3.4 to 6.5          3.4 to 6.8          3.4 to 6.2
=============================  ==================  ==================  ==================

The whole set took 93 s with ``-j4``. A second run of it from the files as
handed over took 60 s, with runs of 5.9 to 7.9 s in Verilator and 2.3 to 3.6 s
in the four-state simulator, so the times follow the load of the machine. The
two Verilator builds take 58 s and 67 s with three threads, and the CI part
(builds and three runs) took 2.1 minutes. Every base run fails the same way::

    base    verilator  seed 1     10.6 s  0.997 writes a cycle  FAIL: BENCH FAIL cycle 201163 test workload: 199487 write beats accepted in 200000 cycles of sustained full-line puts, below one a cycle

The base revision
-----------------

A scratch copy of the bench printed the packet builder and the response path
each cycle. Seed 1, the fenced window 16, around cycle 100,700:

=========  ===================================================================
Cycle      Event
=========  ===================================================================
100,712    a fenced put of window 16 leaves the queue head, reserves entry 0
           and goes down D1
100,714    at P1 it parks with target 296, and no request leaves
100,715    the completion read of window 16 takes the response cycle, four
           acknowledgements wait in the buffer
100,719    its update gives count 296, entry 0 is ready (the window was
           drained)
100,721    the attribute read for the wake holds the response buffer again
100,723    the woken put takes D1, and the queue head (window 8) waits
100,725    P1 issues the fenced put
=========  ===================================================================

Each fenced request uses D1 twice, once to park and once when woken, and the
woken pass always goes ahead of the queue head. The request port therefore
sends nothing in one cycle for every fenced request, about 30 in 10,000
cycles, while the host writes every cycle. The buffer fills to its 128 lines
by cycle 41,000, and from then on the engine takes 0.997 writes a cycle (run
w1, review row R2-5). No request waits long here. The fenced put left 11
cycles after it parked, and the queue head waited one cycle. The turn-taking
and the 64-cycle bound on woken items belong to the final revision and do not
exist in the base, whose woken item takes D1 in the cycle it is loaded.

The response path falls behind too, more slowly. The response channel
carries at most one acknowledgement a cycle, and with eight credits the
buffer holds about four in steady state, so every cycle in which it cannot
pop one is lost for good. In the base both the completion read and the
attribute read stop the buffer, put acknowledgements included, and there is no
pairing:

========  ===========  ========  =============  ===========  =============  ======
Cycle     Buffer, avg  Reads     Attribute      OUTSTANDING  Responses due  Lines
                       per 1k    reads per 1k
========  ===========  ========  =============  ===========  =============  ======
20,000    3.7          2.3       2.5            100          43             58
60,000    4.0          2.0       2.9            199          148            129
100,000   4.0          1.3       3.1            260          208            129
140,000   4.0          0.1       3.4            263          211            129
200,000   4.0          1.0       3.1            301          250            129
========  ===========  ========  =============  ===========  =============  ======

Reads and attribute reads are counted over the 20,000 cycles before each mark,
responses due are acknowledgements that the fabric model could send but holds
for want of a credit, and lines are buffer lines accepted and not yet sent.
The window's acknowledgements then come later, so between cycles 130,000 and
170,000 window 16 stayed parked and its fenced puts joined its list and needed
no read. A join also takes the queue's one pop of the cycle, so the rate
stayed the same.

The final revision on spread windows
------------------------------------

Every parked signal put reads its count once and takes a response cycle, 15
in 1,000 cycles in both final workloads. Pairs make them up one for one.
Windows in different counter words never pair with each other, but two
acknowledgements of one window share its word and pair as well, and a woken
list sends several requests of one window back to back. Seed 1, spread
windows, from cycle 100,022:

=========  ===================================================================
Cycle      Event
=========  ===================================================================
100,022    the signal put of window 60 parks at P1 as a probe, target 6204
100,023    its completion read takes the response cycle, one acknowledgement
           waits
100,034    the buffer holds two, acknowledgements of window 44 and window 44,
           and both are counted in one cycle
=========  ===================================================================

Reads and pairs are per 1,000 cycles over the window, and responses due and
OUTSTANDING are taken every 20,000 cycles (from cycle 40,000 in the last
column).

==============================  ==================  ==================  ===================
Figure, seed 1, 200,000 cycles  Final, 1 to 16      Final, spread       Spread, scratch RTL
                                                                        without one-window
                                                                        pairs
==============================  ==================  ==================  ===================
Completion reads                15.2                15.1                15.3
Pairs                           15.2                15.1                0
Response buffer, average        1.06                1.2                 4.06
Responses due, at marks         10 to 16            3 to 25             319 to 361
OUTSTANDING, at marks           97 to 104           95 to 104           409 to 456
Parked entries, average (peak)  5.4 to 6.6 (9)      5.3 to 6.9 (10)     8.8 (13)
Acknowledgement after request   42 to 150 cycles    42 to 147 cycles    50 to 499 cycles
Writes in the window            200,000             200,000             197,315 (fail)
==============================  ==================  ==================  ===================

The last column is a scratch copy of release 1.2's RTL in which two
acknowledgements pair only if their windows differ. The spread workload then
failed at 0.987 writes a cycle, with acknowledgements up to 499 cycles after
their requests, while windows 1 to 16 still passed with pairs of neighbouring
windows. A scratch copy of the bench with fixed round trips of 40, 80 and 120
cycles, so that the fabric returns acknowledgements in request order, passed
both workloads on release 1.2, and the pairs still matched the reads. So release 1.2 holds the rate on
windows that share no word only through pairs of one window's own
acknowledgements.

The wake fix of run w2
----------------------

The final revision's failures of run w1 were run again on the RTL before the
wake fix (``rtl/`` and ``eco/rtl.patch`` of commit 10dd9b8, the parent of
2502e69), 200,000 cycles, windows 1 to 16. The Verilator build of that RTL
with this bench ran as above with ``+seed=3`` and ``+seed=4``, and the
four-state runs took the simulator's command of ``tools/bench.mk``:

=========================================  ================================  ================
Run                                        Before the wake fix               Release 1.2
=========================================  ================================  ================
Verilator, seed 3                          fail at cycle 123,883 (window 7)  pass
Verilator, seed 4                          fail at cycle 87,474 (window 14)  pass
Four-state, seeds 3 and 4                  the same as Verilator             pass
Four-state, seed 1                         pass, as Verilator's seed 1       pass
Four-state, seed 1, with the bench of 1.2  fail at cycle 66,474 (window 6)   pass, 3,125
                                                                             signal puts
=========================================  ================================  ================

The failing runs stop on the bench's check that a signal put has left before
the next one of its window is queued::

    BENCH FAIL cycle 87474 test workload: signal put of window 14 has waited for about 900 cycles

With the bench of this run the four-state simulator draws Verilator's seed 1,
which passed before the fix too, so its failure of run w1 now shows under
seeds 3 and 4.

Not checked
-----------

The long workloads on the netlists, windows longer than 200,000 cycles, seeds
above 8, and the spread windows on the RTL before the wake fix. The CI time
was measured by running the CI part alone from a clean bench build, not by a
whole ``make ci``. The base failures are the tests that the next RTL change
must pass, and they fail ``make ci`` until it lands.
