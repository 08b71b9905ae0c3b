w2: a ready signal put held back by the wake pick
=================================================

The 200,000-cycle workload of run w1 failed on the final revision for some
draws of the acknowledgement delays (``+seed=3`` at cycle 123,883,
``+seed=4`` at cycle 87,474, and the four-state simulator at cycle 66,474)::

    BENCH FAIL cycle 87474 test workload: signal put of window 14 has waited for about 900 cycles

The bench stops a run when a signal put has not left by the time the next
one of its window is queued, 1,024 beats later.

Cause
-----

The packet builder picked the next parked window to wake in a fixed order,
lowest parking entry first. Under this traffic about six windows stay parked
all the time, and their lists keep growing, because each window takes a line
every 16 cycles and a list drains only when its entry is picked. Soon after a
list drains its entry is ready again, so a lower entry was nearly always
ready when a pick was made. A trace of ``+seed=4`` with prints in a scratch
copy of the RTL, in cycles from reset:

=========  ==================================================================
Cycle      Event
=========  ==================================================================
84,524     signal put of window 14 probes and parks in entry 8, target 5236
84,611     the completion count of window 14 reaches 5236, entry 8 is ready
84,612     to 85,288: 34 picks, each of a lower entry that was ready too
85,288     entry 8 is picked, as no lower entry is ready
85,304     the signal put issues, 692 cycles after it could
=========  ==================================================================

No wake was lost and the 64-cycle rule of the wake queue never fired. The
delay was all in the pick. Meanwhile every new line of window 14 joined entry
8's list, so 57 of the 87 buffer lines in use belonged to that one window.
Nothing bounded the wait, so the engine did not meet its own rule that parked
windows still wake and issue, nor the workload's one signal put every 64
cycles (interface specification, Parking and Full-line latency and rate).

Fix
---

The pick now takes turns. It starts from the entry after the last one
picked and wraps round, which costs one 4-bit register and a second priority
loop in the packet builder (``eco/rtl.patch``). The match at I2, the pipeline
and the ports are unchanged. The interface specification now states the
turn-taking and what it bounds (Parking).

Results
-------

Verilator build of the bench, ``+test=workload +workload_cycles=200000``:

====================================  ======================  ==========================
Run                                   Fixed order              In turn
====================================  ======================  ==========================
seed 2                                pass                    pass, buffer 23 to 45 lines
seed 3                                fail at cycle 123,883   pass, 21 to 46
seed 4                                fail at cycle 87,474    pass, 24 to 64
seeds 5 to 8                          not run                 pass, peaks of 41 to 56
seed 4, 1,000,000 cycles              not run                 pass, peak 71
four-state simulator, seed 1          fail at cycle 66,474    pass, 1.000, 3,125 signal puts
default workload (20,000), Verilator  1.000, 23 to 34, 312    1.000, 23 to 28, 313
Longest wait from ready to leaving    577 to 690 cycles       213 to 254 cycles (seeds 2 to 4)
====================================  ======================  ==========================

``make VARIANT=final bench`` passed all of its runs in both simulators with
the fix, and full-line latency stayed at 8 cycles.

A short bench case now covers the rule, written from the specification apart
from the RTL patch. ``test=wake_turns`` keeps seven windows parking behind
their signal puts under full traffic and releases the held acknowledgement of
an eighth window's earlier put in four rounds, with that window parking
last, last in the reverse order, seventh and first. Its signal put must leave
within the items of other windows in the buffer plus 64 cycles, and 8 cycles
for each other window's turn. On the fixed order it fails in both simulators::

    BENCH FAIL cycle 946 test wake_turns: signal put of window 20 (parked 8 of 8) has not left 181 cycles after its earlier put was acknowledged, with 60 items of other windows inside then (limit 60 + 64 + 56)

With turns it passes, with waits of 28 to 66 cycles in Verilator and 14 to
76 in the four-state simulator. Over seeds 1 to 40 in Verilator the fixed
order failed 36 times and the turns never, with at most items plus 75
cycles. The case takes 2,786 cycles, 0.1 s in Verilator. Sign-off allows at
most 12 bench runs, so it runs after ``test=fence`` in one simulation
(``+test=fence +then=wake_turns``), from a power-up reset of its own.

The Murphi pipeline model also picks the lowest entry first and could not
see the fault. It has three host events and two entries, so its traffic
always ends, and its liveness check (a quiet state is reachable) holds
whatever the pick order. It checks no bound on waiting. Its fixed order is
still a sound abstraction for what it checks, but it now differs from the
RTL (``model/README.rst``).

Not checked here: synthesis, timing and layout of the new pick logic, which
the sign-off runs of release 1.1 cover.
