t2: bench cases for the release 1.3 review findings
===================================================

The review of release 1.3 found seven faults in the handling of waiting
requests (design review, rows R4-1 to R4-7). Each has one bench case, written
from the interface specification alone (Parking, Responses and response
credits, Where requests meet, Full-line latency and rate), and each case
checks what it can see at the ports against the bound stated there. The
bounds are those of the specification as brought to the design as built
(cda2b0d), taken for each revision where they differ. Sign-off allows 12
bench runs, so every case follows an existing run in the same simulation
(``+then=``), from a power-up reset of its own. The chaining that run w2 added
to the final revision's bench is now in the base bench too.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 40 34

   * - Run
     - Finding
     - What the case does
     - Bound checked
   * - ``test=latency,then=fence_tracking``
     - R4-1
     - A fenced put window and a fenced get window store eight times each,
       each time at least 16 cycles after the window's last acknowledgement.
       The put window then turns relaxed for two puts and fenced again. Last,
       four relaxed windows write every cycle beside a fenced put every 120
       cycles.
     - Each fenced request after the first takes no longer than a relaxed
       one, and the relaxed put after them at most one cycle more. With the
       fenced put every 120 cycles, 1,600 writes are taken in 1,600 cycles
       and at most 4 fewer requests are sent.
   * - ``test=reset_core,then=turn_cap`` (final revision)
     - R4-2
     - Window 10's signal put parks with 90 lines behind it, and the host then
       writes window 10 every cycle. Fenced window 20 puts twice in each of
       four rounds.
     - The second put, which waits for the first one's acknowledgement,
       leaves within one turn of window 10 and one of its own (2 x 100
       cycles of the acknowledgement, plus 16).
   * - ``test=descriptor,then=busy_head``
     - R4-3
     - Window 8 has 60 puts held behind a sync and a held acknowledgement.
       Four other windows write every cycle, and the acknowledgement is then
       released.
     - The last of the 60 leaves within 40 + 59 x 6 cycles of the
       acknowledgement in the base revision and 4 x 100 in the final, plus 16.
   * - ``test=credits,then=credit_pairs``
     - R4-4
     - Full lines to windows 4 to 7 (one counter word), then to window 5
       alone, with a fixed round trip, so the acknowledgements come back to
       back. A sync of an idle window every 37 cycles takes a response cycle.
     - Response credits returned equal responses plus the 8 after reset, and
       no more than 16 acknowledgements are ever due and not taken.
   * - ``test=getatomic,then=tag_port``
     - R4-5
     - Gets of window 1 every cycle with a response every cycle, while 20 held
       puts of window 8 are released.
     - The 20 items leave within 40 + 19 x 6 cycles of the acknowledgement
       (base) or 2 x 100 (final), plus 16. No 24 cycles pass with a response
       due and none taken, and the gets keep leaving.
   * - ``test=reset_cfg,then=count_lanes``
     - R4-6
     - Windows 0 and 1 share a counter word. One streams full lines while 40
       held puts of the other drain, and then the roles swap.
     - The last of the 40 leaves within 40 + 39 x 6 cycles (base) or 3 x 100
       (final), plus 16. Syncs of both windows then return within 32 cycles
       of the last acknowledgement, with counts that the bench's model
       checks.
   * - ``test=sync,then=idle_read``
     - R4-7
     - (a) First fenced puts of idle windows, and fenced puts after a sync and
       after a descriptor write. (b) 700 held acknowledgements of windows 20
       to 27 released at once, syncs of idle windows keeping the eight slots
       busy, and a fenced put of window 30, which was never written.
     - (a) At most 12 cycles more than a relaxed put. (b) At most 264 cycles
       (base) or 224 + 100 (final) more than a relaxed put, plus one cycle for
       each line and sync ahead of it.

The bench measures latency from the W handshake to the edge at which
``req_valid`` is sampled high, as in ``test=latency``, and takes the relaxed
reference (8 cycles) in the same run.

Bounds
------

Every bound comes from the specification's Parking section, except the
margin described below. The read limit was 209 cycles, and the first-request
limits 249 and 1,779, until the pipeline model showed that a forced read can
wait behind a sync read before each lower entry's read and its own (review
row M-5). The specification now states 224, 264 and 1,794, and the results
below were taken with the old limits and checked again with the new ones in
``make bench`` of both revisions.

================  ======  ======  ==============================================================
Constant          Base    Final   Statement of the specification
================  ======  ======  ==============================================================
IDLE_PARK_CYCLES  12      12      A fenced request of an idle window with no responses arriving
                                  leaves at most 12 cycles later than a relaxed one.
READ_LIMIT        224     224     A window drained before its park has its count read at most
                                  224 cycles after the park.
FIRST_LIMIT       264     1,794   With all 16 entries in use, the first request of a list leaves
                                  within this many cycles of its park.
ITEM_CYCLES       6               A base list drains at one item in 6 cycles.
TURN_ITEMS                16      A final-revision turn takes at most 16 items.
TURN_CYCLES               100     A final-revision turn takes at most 100 cycles.
================  ======  ======  ==============================================================

A list may go on once its window's count has reached its target. From then
on, the bench allows the following until the last of n items has left:

* Base revision: 40 + 6 (n - 1) cycles. The first item leaves within 264
  cycles of the park, of which up to 224 may go to reading the count, so once
  the count is known the first item leaves within the other 40, whatever the
  other entries do. Each later item follows 6 cycles after the one before.
* Final revision: 100 (k + 1) for each of the list's own turns, where k is the
  number of other ready windows. A request that can leave waits for at most
  one turn of each other window, so each of its own turns may come after k
  others.

A request whose window has drained before it parks gets 224 cycles for the
read and then the bound of a list of one item, but never more than
FIRST_LIMIT. That is 264 cycles in the base revision, and 324 in the final
with no other ready window (424 with one). We use these figures instead of
1,794 in the final revision, because the cases have at most one other window
ready and 1,794 allows for fifteen. For example, the 60 items of
``busy_head`` get 40 + 59 x 6 + 16 = 410 cycles in the base revision and
4 x 100 + 16 = 416 in the final, where both gave 346 before.

Pairs of acknowledgements and their two credits belong to the final revision
only. In the base revision ``credit_pairs`` therefore checks only that every
response gives back one credit and that acknowledgements keep being taken.

Margin
------

The specification does not say how soon a response on the port is counted,
nor how soon a sync returns once its window has drained. Only where a bound
starts at an acknowledgement do we allow 16 more cycles for the count
(``COUNT_MARGIN``, the 8 entries of the response buffer and 8 for the
counter's read-modify-write). That applies to ``busy_head``, ``tag_port``,
``count_lanes``, the second put of each round of ``turn_cap``, the gap of at
least 16 cycles that ``fence_tracking`` leaves after an acknowledgement
before the next fenced store, and the 32 cycles within which the syncs of
``count_lanes`` must return. The bounds of ``idle_read`` and of the first
fenced put in ``fence_tracking`` and ``turn_cap`` start at the W handshake and
get no margin.

Three checks use figures of the bench's own, because the specification gives
only the rule: the 4 requests that ``fence_tracking`` allows in flight at the
ends of its 1,600 cycles, the 24 cycles that ``tag_port`` allows without a
response taken, and its 32 cycles of slack on the gets.

Before and after
----------------

Limits in cycles. The old limits followed the specification of 03d66e0 and
were the same for both revisions. Figures are from release 1.3, seeds 1 to 5.

=========================  =========  ==========  ===========  ==========  ==========
Check                      Old limit  Limit base  Limit final  1.3 base    1.3 final
=========================  =========  ==========  ===========  ==========  ==========
fence_tracking, first      284        257         317          20          19 to 20
fence_tracking, tracked    8          8           8            8           8
idle_read (a)              16         20          20           20          19
idle_read (b)              292        265         325          151 to 212  156 to 211
turn_cap, first put        q + 368                q + 417      not run     8 to 76
turn_cap, second put       167                    216          not run     13 to 21
busy_head                  346        410         416          367         343
tag_port                   170        170         216          129         177
count_lanes                258        290         316          247         254
=========================  =========  ==========  ===========  ==========  ==========

Here q is the number of lines and syncs queued ahead of the put (128 in
round 0). In the base revision an idle fenced put leaves exactly at its
bound (20 against a relaxed 8), so that check has no slack.

Results
-------

Release 1.2 is ``rtl/`` and ``eco/rtl.patch`` of 2d50fce, and release 1.3
those of 7fbc7f7, which HEAD still holds. ``make bench`` and
``make VARIANT=final bench`` ran in Verilator and in the four-state simulator,
and both gave the same verdicts and the same failure lines. The cases then
ran alone with seeds 2 and 3 on release 1.2 and seeds 2 to 5 on release 1.3,
in Verilator. They gave the same verdicts as seed 1, and the same figures
except where a range is given.

==============  =======================  =======================  =======================  ========================
Case            1.2 base                 1.2 final                1.3 base                 1.3 final
==============  =======================  =======================  =======================  ========================
fence_tracking  fail, tracked put took   fail, as base            pass, tracked put 8,     pass, as base
                19 against 8, 1,587                               relaxed after 8, 1,600
                requests for 1,600                                requests for 1,600
                writes                                            writes
turn_cap        not run                  fail, first put of       not run                  pass, second put 13 to
                                         window 20 waits until                             21 (limit 216)
                                         window 10 stops
busy_head       pass, 367 (limit 410)    fail, 3,912 (limit 416)  pass, 367                pass, 343
credit_pairs    pass                     pass                     pass                     pass
tag_port        pass, 128 (limit 170)    fail, 1,312 (limit 216)  pass, 129                pass, 177
count_lanes     pass, 247 (limit 290)    fail, 2,612 (limit 316)  pass, 247                pass, 254
idle_read (a)   pass, 19 (limit 20)      pass, 19                 pass, 20                 pass, 19
idle_read (b)   pass, 19 (limit 265)     pass, 20 (limit 325)     pass, 151 to 212         pass, 156 to 211
==============  =======================  =======================  =======================  ========================

Figures after a failure come from a scratch copy of the bench that reports
each failing check once and goes on. The real bench stops at the first. On
release 1.3 every one of the 12 runs passed in each revision and simulator,
and both workloads sent 1.000 requests a cycle. On release 1.2 one base run
and five final runs failed, all of them in the new cases::

    base   test=latency,then=fence_tracking   BENCH FAIL cycle 1192 test fence_tracking: fenced put 1 of window 2, with every earlier request acknowledged, has not left 9 cycles after its W handshake (limit 8)
    final  test=reset_core,then=turn_cap      BENCH FAIL cycle 3029 test turn_cap: first fenced put of window 20 beside the growing list of window 10 (round 0) has not left 546 cycles after it could go on (limit 545)
    final  test=reset_cfg,then=count_lanes    BENCH FAIL cycle 4352 test count_lanes: last of 40 woken items of window 1 beside window 0 has not left 317 cycles after it could go on (limit 316)
    final  test=descriptor,then=busy_head     BENCH FAIL cycle 3561 test busy_head: last of 60 woken items of window 8 beside full traffic has not left 417 cycles after it could go on (limit 416)
    final  test=getatomic,then=tag_port       BENCH FAIL cycle 2797 test tag_port: woken list of window 8 beside gets at full rate: 3 of 20 items left 217 cycles after it could go on (limit 216)

The final revision's ``fence_tracking`` fails as in the base. The sign-off
bench check (``signoff run --only bench``) on release 1.3 passed all 16 of
its items in each revision, in 42 and 47 seconds.

With the specification's new figures, release 1.2 passes ``idle_read`` in
both revisions, because it reads a new parker's count at once (19 and 20
cycles), and ``busy_head`` in the base revision, because its woken items
already went ahead of the queue head. Those checks therefore no longer tell
the two releases apart, and the faults below stand in.

How each case was seen to fail
------------------------------

Cases that release 1.2 passes were run on a scratch copy of the RTL with a
small fault put in, each of one to eight changed lines. Every case ran alone,
with seed 1, in both simulators, which gave the same line:

==============  ==================================================  ==============================================================
Case            Input                                               Failure
==============  ==================================================  ==============================================================
fence_tracking  release 1.2, both revisions                         fenced put 1 of window 2 ... has not left 9 cycles after its W
                                                                    handshake (limit 8)
turn_cap        release 1.2, final                                  first fenced put of window 20 ... (round 0) has not left 546
                                                                    cycles after it could go on (limit 545)
busy_head       release 1.2, final                                  last of 60 woken items of window 8 beside full traffic has not
                                                                    left 417 cycles after it could go on (limit 416)
busy_head       release 1.3, base, with a woken item that launches  as above, 411 cycles (limit 410)
                only while the drain queue is empty
credit_pairs    release 1.2 and 1.3 final, a pair of                17 acknowledgements due and not taken, after 180 responses and
                acknowledgements returning one credit               173 response credits
tag_port        release 1.2 final                                   3 of 20 items left 217 cycles after it could go on (limit 216)
tag_port        release 1.2 base, with the attribute read held      0 of 20 items left 171 cycles after it could go on (limit 170)
                while a get response waits
count_lanes     release 1.2 final                                   last of 40 woken items of window 1 beside window 0 has not left
                                                                    317 cycles after it could go on (limit 316)
count_lanes     release 1.3 final, with an issue that merges into   sync of window 1 has not returned 32 cycles after every request
                a buffered word dropping the lanes already there    of windows 0 and 1 was acknowledged
idle_read (a)   release 1.2, both revisions, with a new parker      fenced put of idle window 10 has not left 21 cycles after its W
                that never reads its count                          handshake (limit 20)
idle_read (b)   release 1.3, both revisions, with no forced read    fenced put of drained window 30 has not left 266 cycles after
                (a marked entry reads only when the response path   its W handshake, under a stream of responses (limit 265), and
                is idle)                                            326 (limit 325) in the final revision
==============  ==================================================  ==============================================================

With no forced read the put left after 1,301 cycles in the base revision and
901 in the final, once the stream of responses had ended. The base revision
has no pairs of acknowledgements and no issue count lane buffer, so
``credit_pairs`` and ``count_lanes`` were given their faults in the final
revision only.

Not caught
----------

A fault that puts every sync read ahead of a forced read (final revision)
passed (b), with the put out after 173 cycles against 325. Eight sync slots
with syncs of idle windows give a sync read in about one cycle of two, so a
forced read still finds a free one, and the case cannot show the fault that
R4-7's fix removes.

In the base revision, an issue count that ignores the oldest of the three
recent writes it forwards passed ``count_lanes`` in both simulators. On the
same fault ``fence_tracking`` and ``busy_head`` stopped at the watchdog with
syncs outstanding, so the fault is visible to the bench, but not to the case
that shares a counter word between a stream and a woken list.

Not run
-------

The cases were not run on netlists, nor with seeds other than 1 to 3 on
release 1.2 and 1 to 5 on release 1.3, and the seeds after 1 ran in
Verilator only. The long workloads were not run again, since the workload's
code did not change. Sign-off's mutant and coverage checks were not run with
the new bounds.
