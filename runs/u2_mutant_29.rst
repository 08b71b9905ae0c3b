u2: base mutant 29 against the RTL, again
=========================================

Case
----

Base mutant 29 (``get_reread_base`` in ``tests/cases/mutants.tsv``) stops
the buffer read that D2 repeats for a get while P1 holds. No test caught it
in release 1.3, and its equivalence at the ports was left undecided (runs u1
and t3). This run either had to build a test that catches it or show why the
case cannot be seen at the ports and prove it.

Why no test sees it
-------------------

The mutant acts only in a cycle in which P1 holds, D2 holds a valid get and
the RTL reads the get's buffer line again. Step by step:

#. The edit changes ``wcb_read_enable`` alone, which drives only the nine
   read ports of the write-combining buffer.
#. With ``scan_en`` low, a read port whose enable is low gets no clock edge,
   so its output keeps its last data (plan, Memories).
#. The read data is used only by the D2 capture, and D2 loads only when P1
   does not hold. In that cycle the read is the D1 read of the get's own line
   L, so the get enters D2 right after reading L.
#. The RTL and the mutant can therefore differ only if L is written between
   that D1 read and the capture, or in the same edge as the D1 read.
#. The buffer's one write port is the line tracker's I3 register, which
   writes an open entry's line or the spare line. L was the spare line when
   the get's store was accepted, a get takes no open entry, and L returns to
   the free map only when the item that holds it issues at P1, which is the
   get itself. The get's own I3 write and its queue push leave at the same
   edge, so its D1 read comes at least one edge later. All of these units
   share the core reset.

So the repeated read returns what the port already holds, and every register
and port agrees for any input sequence. We found four ways to put a get in
D2 while P1 holds: a request in P1 with no request credit, OUTSTANDING at its
limit, a get or atomic in P1 with no free tag, and one cycle of
``sync_hold`` with the get right behind the sync.

What was run
------------

A monitor on copies of the RTL and testbench (commit 34a9f8a) checked, in
every such cycle, whether the macro's output differed from the line's
contents, and it checked every buffer write against the lines in D1 and D2.

=================================================  ======  ===========  ==============  =============
Runs                                               Cycles  Longest run  Buffer writes   Output differs
=================================================  ======  ===========  ==============  =============
the 12 base bench runs, RTL and mutant             190     190          25              0
a directed case with 16 credits held back          278     149          89              0
32 seeded runs (random, getatomic, credits,        -       -            -               0
descriptor, seeds 1 to 8)
=================================================  ======  ===========  ==============  =============

Every run passed on the RTL and on the mutant, and no write reached a line
that a held get was waiting on. The directed case reaches the situation but
cannot catch the mutant, so it was not added to the bench.

``make VARIANT=base mutant-equiv MUTANT=get_reread_base MUTANT_DEPTH=24
MUTANT_SECONDS=2400``::

    search for a difference, 24 cycles: PASS in 76 s
    proof that wcb_read_enable match (abc pdr): TIMEOUT in 2402 s
    proof that every next state matches (abc pdr): TIMEOUT in 2402 s
    MUTANT UNDECIDED

The first proof cannot pass, since the read enables do differ in reachable
states. The second needs the invariant that every buffer line is in exactly
one place, and it had reached frame 2 when its time ran out.

Result
------

Mutant 29 stays listed as a survivor that is not proved: the argument above
is written and was borne out by every run, but no tool decided it. The
sign-off mutant check on the base RTL gave 29 of 30 again, with 20 of 20 in
control logic (its own output folder, 3 threads).

The comment in ``rtl/fma_packet_builder.sv`` that gives the reason for the
repeated read ("the macros keep read data for one cycle only") disagrees
with the plan, whose Memories section says that a gated port holds its read
data. The repeated read is therefore redundant in the base revision. The
RTL of release 1.3 is frozen, so it stays. Not run: the four-state
simulator, netlists, and the final revision, whose mutants were all caught.
