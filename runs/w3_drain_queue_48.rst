Run w3: a drain queue of 48 entries
===================================

The drain queue has room for every buffer line, sync slot and descriptor
write at once, 144 entries behind its head register, and it holds about a
third of the flops (plan, Area and size). This run tried 48 entries in both
revisions, with the line tracker held back while the queue has no free entry.
The base revision then failed its sustained workload, so the queue keeps its
144 entries and the change stays out of the release.

The change
----------

The tracker kept a count of free queue entries. It fell by one for each push
decided at I2 and rose by one a cycle after the queue moved an entry into its
head register, so it counted the push in I3 and was never above the true
count. A registered room flag, set when the next count was nonzero, held I2
and the ingress behind it while clear, merges and idle closes included, in
the same way as an empty free map of buffer lines. The push decision only
picked between two counts computed from flops, so the match at I2 gained no
term. The queue asserted that nothing was pushed into it while full. The
final revision took the same change through ``eco/rtl.patch``.

The change was made in a working copy of commit 1a9e615 and measured with
the locked testbench, as in run w1. It was not committed.

Results
-------

``signoff run signoff/contagem_fma.toml -D variant=base --only
lock,design,bench``::

    FAIL  bench        15 of 16 items passed, 53 s
            fail run/test=workload: BENCH FAIL cycle 21163 test workload: 19992 write beats accepted in 20000 cycles of sustained full-line puts, below one a cycle

The final revision passed the same checks (16 of 16, bench_writes_per_cycle 1).
The 144-entry figures below come from the released RTL, run the same way.

====================================  ===============  ===============  ===============  ===============
Figure                                Base, 144        Base, 48         Final, 144       Final, 48
====================================  ===============  ===============  ===============  ===============
Synthesized cells                     47,122           41,295           51,873           46,192
Flops                                 15,808           12,546           16,361           13,003
Workload writes, 20,000 cycles        20,000           19,992 (fail)    20,000           20,000
Same in the four-state simulator      20,000           19,991 (fail)    20,000           20,000
Workload writes and requests,         199,487 and      199,419 and      200,000 and      200,000 and
200,000 cycles                        199,366 (fail)   199,365 (fail)   199,981          199,981
Full-line latency (cycles)            8                8                8                8
Other bench runs, both simulators     pass             pass             pass             pass
====================================  ===============  ===============  ===============  ===============

The change took 5,827 cells from the base and 5,681 from the final revision.
At synthesis, with ideal clocks, the worst path into the base's line tracker
had 99.1 ps of slack before and more than 100 ps after.

Cause
-----

In the base revision each fenced request passes D1 twice, and the woken pass
takes the slot of the queue head (run w1). The workload's drain then sends
0.997 requests a cycle while the host writes one, and the difference waits in
the queue. A scratch copy of the released RTL that kept the queue's count
saw it reach 16 entries at cycle 5,670, 32 at cycle 10,989 and 48 at cycle
19,489, before the steady window ended at cycle 21,163, and peak at 56.
With 48 entries the tracker therefore held the ingress back for the last
cycles of the window. Over 200,000 cycles the released queue reached 121
entries before the buffer ran out of lines, so a 48-entry queue makes that run
lose 68 more writes.

In the final revision a request that must always wait goes down D1 as a
probe beside the queue head, and a woken request takes a slot that a join or
probe left free (plan, Signal lines in the final revision). Its queue held
nothing during the workload, as every item went straight into the head
register, so the smaller queue changed none of its figures. Its credit stall
run held 47 or 48 entries in the queue for 675 cycles and passed.

Not run
-------

The Murphi models, directed tests of a full queue, equivalence of the new
netlists, coverage, mutants and the layout were not run, because the change
failed the workload first.
