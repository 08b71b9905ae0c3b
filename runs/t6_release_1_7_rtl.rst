Run t6: RTL of release 1.7
==========================

Two faults of release 1.6's final revision, both in the packet builder's
wake path.

The signaling workload of windows 1 to 16, with gets or atomics of window
0x70 in the first places of every 16 writes, fell below one write a cycle.
Release 1.6 marked an entry to drain whenever one of its wake reads gave way
to a get or atomic response at the tag table, and a marked list then drained
with its window's next request held at the queue head. Each signal put parks
its window again, so the drain came back every round trip and cost the queue
a cycle for each drained item. Release 1.5, without the mark, lost cycles the
other way: its standing lists woke every put of a window, and with four gets
in 16 writes the wake reads and the responses together asked the one read
port for a read nearly every cycle.

The second fault was already in release 1.5 (design review, row RP-1). A
woken item's 64-cycle limit started again at every launch, so a turn whose
items each found a free cycle just before the limit took about 61 cycles an
item, and a parked list could wait far beyond 1,794 cycles.

The cases
---------

Both are new bench cases of the final revision, run at the end of the lines
``test=latency,then=fence_tracking,remote_clear,signal_gets`` and
``test=random,seed=1,then=forced_reads,turn_bound`` of its design file,
since sign-off takes at most 12 lines.

``signal_gets`` runs the signaling workload (signal line 4k of window k, 63
credits returned 1 or 2 cycles after each flit, responses 40 to 120 cycles
after each request) with 1 get, 4 gets or 2 atomics of window 0x70 in every
16 writes, and measures 20,000 cycles from 3,000 cycles in. ``turn_bound``
fills the 16 parking entries (eight syncs and eight signal puts behind held
first puts, five puts joined behind each), streams puts of window 0x60 with
one idle cycle in 61 and then with none, releases the 16 acknowledgements,
and checks each list's first request against 1,794 cycles from its
acknowledgement and each turn against 100 cycles while another list waits.
Both cases run every round and report the rounds that failed at the end.

Writes a cycle in ``signal_gets`` and the worst wait in ``turn_bound``, in
Verilator:

========================  ==============  ==============  ==============
Round                     Release 1.5     Release 1.6     Release 1.7
========================  ==============  ==============  ==============
1 get in 16               1.000           0.972-0.975     1.000
4 gets in 16              0.980-0.982     0.962-0.966     1.000
2 atomics in 16           0.993-0.997     0.961-0.964     1.000
one idle cycle in 61      5,060-5,133     5,060-5,135     1,083-1,095
no idle cycle             1,105-1,118     1,105-1,118     1,086-1,096
========================  ==============  ==============  ==============

Release 1.5 with seeds 1 to 4, release 1.6 with seeds 1 to 5 and release 1.7
with seeds 1 to 3. With one idle cycle in 61, release 1.5 and 1.6 take 305 or
366 cycles a turn, one item at each idle cycle. Release 1.7's worst turn is
81 cycles.

The mend
--------

Wake reads and responses now use different tag table halves. Each half has
its own read address, a line's attributes go into the upper half unless that
cycle's tag write takes it, and tags are handed out lowest first, so the
responses read the lower half while no upper tag is in use, and a response
waits only for an attribute read of its own half. Standing lists then cost
nothing beside get and atomic responses, and the drain mark with its hold
(``entry_drain``, ``entry_open``, ``entry_strict``) was taken out. The launch
of a window's request right behind its list's last item stays.

A turn has a budget of 64 waiting cycles. The count starts with the turn's
first item at the head of the woken queue and takes the cycles in which that
head waits while another entry can be picked and P1 does not hold. Once it is
spent, the turn takes no more items while another entry can be picked, and
its items already in the wake pipeline launch ahead of the queue head.

Each half of the mend was checked alone. With the budget switched off in a
scratch copy, ``signal_gets`` and ``stream_gets`` pass and ``turn_bound``
fails with a wait of 5,133 cycles. The budget leaves the first of them as
they are.

Counted inside the design in a scratch copy with seed 1: no woken item took
D1 ahead of a queue head that wanted it in ``signal_gets``, in the
``stream_gets`` line or in the signaling workloads of 200,000 cycles (windows
1 to 16 and the spread windows). In ``turn_bound`` 175 items went ahead of
the queue head and 32 turns ended on their budget.

Attempts that were changed
--------------------------

The budget first sent the rest of a spent turn ahead of the queue head, as
after a forced launch. It met the bound (worst wait 1,104 to 1,119 cycles,
turn 81 cycles) and kept every workload at 1.000, but the independent review
showed a case in which the forced items push back full requests whose free
cycles would later have served them (row RT-1). Ending the turn instead
forces at most the five items already in the wake pipeline.

Keeping release 1.6's mark beside the separate halves was not tried in
simulation. The mark fires only when an attribute read gives way to a
response of its own half, which needs an upper tag in use, and none of the
bench's runs has one.

A probe of ``signal_gets`` with responses 700 to 800 cycles after each
request gave 0.66 to 0.82 writes a cycle in both release 1.6 and 1.7. That
round trip is longer than the 64 lines between a window's signal lines, so the
parked lists fill the 128 buffer lines, and the probe says nothing about the
tag table. It was not kept.

Results
-------

=============================================  =============  =============
Run                                            Release 1.6    Release 1.7
=============================================  =============  =============
``signal_gets``, three rounds                  3 fail         3 pass
``turn_bound``, two rounds                     1 fail         2 pass
``stream_gets``, final, nine rounds            9 pass         9 pass
bench lines of the final design file           12 of 12       12 of 12
long workloads, 200,000 cycles, 48 runs        48 pass        48 pass
final lines and branches covered (%)           99.79/99.69    99.79/99.69
final mutants, all and control                 30/30 19/20    30/30 19/20
=============================================  =============  =============

The long workloads ran with ``make -j4 long-workloads`` in both simulators at
commit d587019, and the coverage and mutant figures come from the whole
sign-off run s18. The surviving control mutant is still
``launch_busy_final`` (``!core_busy`` held at 1 in ``q_wants_main``). The
base revision is unchanged. The Murphi pipeline model has neither the
separate halves nor the turn budget, and was not run.
