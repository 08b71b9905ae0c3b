Run t1: RTL of release 1.3
==========================

Release 1.2 failed its own rate over long windows in the base revision
(0.997 writes a cycle over 200,000 cycles, run w4), and its final revision
held the rate only because pairs of one window's acknowledgements made up
every completion read. Release 1.3 changes how waiting requests are handled
(plan, Probes, wakes and completion reads), after the independent review of
rows R4-1 to R4-7. This record covers the three attempts at the RTL, each
checked with the testbench of run w4 and synthesized with the project's
synthesis script.

Attempt 1: the final revision's wake path in both revisions
-----------------------------------------------------------

The plan first gave the base revision the final revision's probe lane, wake
path, issue-count lane buffer and pairing, and added to both revisions the
deferred completion read, tracking entries, a turn cap of 16 items, the
forced-turn rule and the tag table rule. Every bench run passed in both
simulators and both revisions, the netlists were equivalent to the RTL, and
the final revision held one write a cycle over 200,000 cycles on windows 1
to 16 and on the spread windows (seeds 1 to 4).

The base revision failed twice:

* Synthesis grew its logic from 7,770.9 to 8,413.2 um2 (8.3%), against a
  budget of 2% of standard-cell area. Almost all of it is the probe lane and
  the lane buffer.
* It took 199,998, 199,994, 199,960 and 199,993 writes over 200,000 cycles
  (seeds 1 to 4). About one fenced request in five comes before the previous
  one is acknowledged, joins the list, and later takes a queue head cycle when
  woken. The probe lane cannot help, because in this mix the join always comes
  before its own wake and no other woken item is waiting.

Attempt 2: the base revision's own structure with the new rules
---------------------------------------------------------------

The base then kept release 1.2's woken pass, which reads its issue count like
a request from the queue and goes ahead of the queue head, and took only the
tracking entries (a fenced request of a ready entry is a normal launch that
P1 issues), turns (one item a turn), the deferred read and the tag table
rule. Logic grew by 91 um2 (1.2%), and every bench run passed, but 8 of the
16 long runs failed, seeds 1, 2, 3 and 5 in both simulators. A trace of
seed 5 counted 168 of 707 fenced requests arriving before the previous one's
acknowledgement, which averaged 57 cycles after issue (20 to 89), so the
joins cost 108 to 163 cycles a run against about 118 free buffer lines.

Attempt 3: look-ahead join
--------------------------

The drain queue got a second output register behind its head. When the head
launches and the item behind it is a fenced request that joins its window's
list, both leave the queue in the same cycle, and the later woken pass takes
back that cycle. It is not used beside a reservation, which needs the cycle's
only attribute write. The packet builder gained 16 window compares for the
item behind the head, and the head's launch was rewritten so that its own
entry compare adds no gate level to the D1 enables.

========  ==========================  ===========================  =========================
Seed      Attempt 2, writes           Attempt 3, writes            Lost cycles, 2 and 3
========  ==========================  ===========================  =========================
1         199,989, lines 8 to 129     200,000, lines 8 to 28       132 and 20
2         199,998, lines 9 to 129     200,000, lines 9 to 25       122 and 16
3         199,965, lines 10 to 129    200,000, lines 10 to 35      154 and 25
4         200,000, lines 10 to 119    200,000, lines 10 to 22      109 and 12
5         199,954, lines 12 to 129    200,000, lines 11 to 39      163 and 28
6         200,000, lines 10 to 121    200,000, lines 10 to 22      111 and 12
7         200,000, lines 11 to 127    200,000, lines 10 to 25      116 and 15
8         200,000, lines 10 to 118    200,000, lines 10 to 25      108 and 15
========  ==========================  ===========================  =========================

Lost cycles are 200,000 less the writes accepted, plus the growth in buffer
lines. Both simulators gave the same figures.

Release 1.3 takes attempt 3 for the base revision and attempt 1 for the final
revision, whose patch now also removes the look-ahead register, since the
final revision does not need it.

Synthesis
---------

=======================  ======  ======  ==========  ====================
Revision                 Cells   Flops   Logic um2   Margin at synthesis
=======================  ======  ======  ==========  ====================
Base, release 1.2        47,123  15,808  7,770.9     27 ps
Base, attempt 1          52,314  16,244  8,413.2     25 ps
Base, attempt 2          47,930  15,870  7,862.1     14 ps
Base, attempt 3          48,638  15,907  7,941.3     12 ps
Final, release 1.2       51,818  16,361  8,415.6     29 ps
Final, attempt 1         53,370  16,420  8,547.0     26 ps
=======================  ======  ======  ==========  ====================

Edits that changed no logic moved the logic area by about 15 um2, so the
shares of the base's 170 um2 are rough: deferred read 65 to 80, look-ahead
join 50 to 70, turns 17 and tracking 16. The base's slowest path at synthesis
is now the wake pick, lengthened by the second priority loop of the turns.

What the RTL decided
--------------------

* A tracking entry is a fourth entry state. A non-fenced item that meets a
  tracking entry whose request is still in flight waits at the head until it
  issues, and then frees the entry, so that P1 never updates a freed entry.
* In the final revision the mark of a deferred read clears when the read is
  asked for, since its update always follows four cycles later, and a new
  parker that finds the response path idle reads in its park cycle. In the
  base a sync right behind a sync that made a read waits one cycle at P1 when
  a forced read is waiting, which keeps the sync's own read at P1.
* A get or atomic response held back by an attribute read keeps the tag table
  port until it leaves (final) or for the next cycle (base).
* The final revision's issue counter has no whole-word writes. Every issue
  writes its own lane into a three-entry buffer that merges lanes of one word,
  so it never fills and never stalls.

Not checked here: coverage, mutants, gate-level simulation and layout, which
the sign-off runs of release 1.3 cover, and the sync hold of the base, which
no bench run reaches. A forced read occurs only a few times in the bench.
