t3: bench cases for coverage and surviving mutants of release 1.3
=================================================================

Release 1.3 signed off with coverage below release 1.2's and two surviving
mutants in each revision (runs s10 and s11): in the base a bit of the tag
allocation mask in ``tag_free_valid`` (3) and release 1.2's get re-read (29),
in the final revision a bit of the deferred read's entry pick (14) and a bit
of the entry index in the target compare of a pair (24). This run adds four
bench cases aimed at them and at the lines left uncovered, each checked
against the interface specification. One of them is the case for review rows
R4-7 and M-5 that was not yet written. The RTL is that of commit 7fbc7f7,
unchanged.

Sign-off allows 12 bench runs and all were in use, so ``+then=`` now takes
several tests separated by commas, and each runs after the one before it from
a power-up reset of its own. The new cases follow existing runs.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 16 26 22 36

   * - Case
     - Runs
     - Acts on
     - What the case checks
   * - ``single_tag``
     - ``test=combining,then=single_tag`` (base), ``test=getatomic,then=tag_port,single_tag`` (final)
     - base mutant 3
     - All 256 tags are taken by gets whose responses are held. One response
       at a time is let through, and 24 cycles after it has been sent a new
       get is stored. With one tag free the get must not wait (Tags and counts),
       so it must leave as fast as a get into the idle engine in the same
       run (8 cycles) and take the freed tag. Every tag is freed once.
   * - ``join_in_flight``
     - ``test=ordered,then=join_in_flight`` (base), ``test=ordered,then=combining,join_in_flight`` (final)
     - base line 844 and final line 991 of ``fma_packet_builder.sv``, base
       ``fma_cfg.sv`` 373
     - A sync holds a window behind an unacknowledged put, and three puts
       follow the release of the acknowledgement after 0 to 19 cycles. In
       two of the 20 the sync ends while the first put is in flight, so it
       issues instead of parking and leaves its entry to the two that joined
       it. All three must leave in order within the list bound plus a
       full-line latency. The descriptor staging registers are read back
       first.
   * - ``forced_reads``
     - ``test=random,seed=1,then=forced_reads`` (both)
     - R4-7, M-5, final mutants 14 and 24, final response lines 418 and
       1141 to 1160 of the packet builder
     - Window 60 + k sends k + 1 puts, all acknowledged, and turns fenced.
       Under a stream of 700 acknowledgements, all with an error status, and
       syncs of idle windows coming back about every other cycle, one fenced
       put to each of the 16 windows parks. Each must have its count read by
       force. The i-th of them to leave must do so within 224 cycles plus
       the list bound for a list of one with i other windows ready, after the
       last park, and each within 1,794 (final) or 264 (base) cycles of its
       own park. Then, in two rounds, the same windows wake on
       acknowledgements let through two of one counter word at a time, in
       swapped order in the second round, and must leave within the list
       bound of the acknowledgements.
   * - ``stalled_wake``
     - ``test=reset_core,then=stalled_wake`` (base), ``test=reset_core,then=turn_cap,stalled_wake`` (final)
     - final line 365 of ``fma_packet_builder.sv``
     - A woken list of two puts becomes ready while the fabric keeps every
       request credit and a put of another window waits at P1, and stays
       so for 100 cycles. Nothing of the list may leave without a credit, and
       it must leave within the list bound with one other window, plus 20
       cycles for the puts queued ahead, once credits come again.

Each bound of the table is the specification's (Parking, Tags and counts,
Full-line latency and rate), with the margins of run t2 for counting an
acknowledgement (16 cycles), and ``join_in_flight`` adds the full-line
latency limit (12 cycles) for a put stored after its window could go on. Two
figures are the bench's own: the idle get latency that ``single_tag`` takes
from the same run, and the 20 cycles that ``stalled_wake`` allows for the
puts of the other window queued ahead of its list.

Faults
------

Each case was run on a copy of the RTL with a fault, in Verilator, and failed
on it. The mutants were made as the sign-off report describes them. For 14
and 24 the unrolled copy that the mutant changes was read from the sign-off
run's mutated netlist: the entry pick flips bit 2 of the entry number once
no entry below 10 asks for a read, and the pair compare of entry 12 reads
entry 14's target.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Fault
     - Case
     - Failure
   * - mutant 3, base: ``tag_alloc_mask`` bit 238 inverted in the
       ``tag_free_valid`` term
     - ``single_tag``
     - ``get with only tag 238 free has not left 9 cycles after its W
       handshake (limit 8)``
   * - mutant 14, final: bit 2 of ``read_entry`` inverted below entry 10
     - ``forced_reads``
     - ``only 11 of 16 fenced puts of drained windows have left 1425 cycles
       after the last one parked (limit 1424 for 12)``
   * - mutant 24, final: entry 12's pair compare reads ``entry_target[14]``
     - ``forced_reads``
     - ``round 1: only 15 of 16 fenced puts woken by acknowledgements in
       pairs have left 1633 cycles after the first was released (limit
       1632)``, after round 0 passed
   * - base line 844 and final line 991 taken as always empty (the list
       head is overwritten on a join beside a released request)
     - ``join_in_flight``
     - ``three puts of window 10 behind a sync, stored 0 cycles after its
       put's acknowledgement was released, have not all left 81 cycles later
       (limit 80)``, and 129 (limit 128) in the final revision
   * - final: a starved woken item launches while P1 is held
     - ``stalled_wake``
     - ``woken list of window 8, ready through a credit stall, has not left
       237 cycles after credits came again (limit 236)``

The lines reached by ``join_in_flight`` and ``stalled_wake`` were first seen
with a print added on a copy of the RTL, 2 and 29 times.

Results
-------

Both revisions ran ``signoff run signoff/contagem_fma.toml -D variant=REV -j 4
--only bench,coverage,mutants`` before and after the change. Release 1.2's
figures are those of runs s8 and s9.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - Base 1.2
     - Base before
     - Base after
     - Final 1.2
     - Final before
     - Final after
   * - Lines
     - 99.74%
     - 99.68% (1,234 of 1,238)
     - 99.76% (1,235 of 1,238)
     - 99.16%
     - 99.36% (1,391 of 1,400)
     - 99.79% (1,397 of 1,400)
   * - Branches
     - 99.41%
     - 99.29% (559 of 563)
     - 99.64% (561 of 563)
     - 98.43%
     - 98.38% (608 of 618)
     - 99.51% (615 of 618)
   * - Mutants caught, all
     - 29 of 30
     - 28 of 30 (3, 29 survive)
     - 29 of 30 (29 survives)
     - 29 of 30
     - 28 of 30 (14, 24 survive)
     - 30 of 30
   * - Mutants caught, control
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 19 of 20
     - 19 of 20 (104 survives)
     - 19 of 20 (104 survives, proved equivalent below)

The runs before are in ``build/helper_tb/before_base`` and
``build/helper_tb/before_final``, those after in ``build/helper_tb/t3_base``
and ``build/helper_tb/t3_final``. In the base draw after, the control mutant
numbered 104 was set aside by sign-off's rule and redrawn. Every mutant named
above as caught was caught by the case of the table. ``make bench`` of both
revisions passed in both simulators with the new runs, and no run took more
than 1.5 s.

What is left
------------

Two branches stay uncovered in each revision, and we see no legal traffic
that reaches them:

* ``fma_response.sv`` 282 (309 in the final revision), the tag table forward.
  A get or atomic response would have to be at R1 in the cycle after its tag
  was taken at P1, before its request has even left the port. Only a response
  sent for a free tag, which the engine then gives out while the response
  waits in the buffer, could reach it, and the bench does not send one.
* ``fma_cfg.sv`` 285, the default of the staging write decode, which only
  staging words reach. It was uncovered in release 1.2 too.

The final revision also leaves the saturating arm of a double error count
(``fma_response.sv`` 419) uncovered, since it needs REMOTE_ERRORS at 0xFFFE.

Base mutant 29 is release 1.2's mutant 26, the get that D2 does not read
again while P1 holds. Run u1 could neither catch nor prove it, and no case
here reaches it either. ``tests/cases/mutants.tsv`` now gives its edits at the
lines of release 1.3, and ``make VARIANT=base mutant-equiv
MUTANT=get_reread_base MUTANT_DEPTH=24 MUTANT_SECONDS=400`` (into
``build/helper_tb/mutants``) ended as in run u1::

    search for a difference, 24 cycles: PASS in 196 s
    proof that wcb_read_enable match (abc pdr): TIMEOUT in 402 s
    proof that every next state matches (abc pdr): TIMEOUT in 403 s
    MUTANT UNDECIDED: the proof on the edited line ended with TIMEOUT; the proof on every next state ended with TIMEOUT

It stays the one survivor of the base revision, not proved, as in release
1.2. The final revision's copy of it was not in this draw of mutants.

The final revision's control survivor 104 is release 1.2's mutant 104 at its
new place (``q_wants_main``, line 340 of the patched copy). Its row in
``tests/cases/mutants.tsv`` moved there, and ``make VARIANT=final mutant-equiv
MUTANT=launch_busy_final MUTANT_DEPTH=24 MUTANT_SECONDS=600`` closed the proof
on release 1.3 too, in 7.5 minutes::

    search for a difference, 24 cycles: PASS in 230 s
    proof that u_packet_builder.q_wants_main match (abc pdr): PASS in 184 s
    MUTANT EQUIVALENT: the signals of the edited line match in every reachable state (abc pdr, 184 s)

Sync reads first
----------------

The fault of run t2 that lets every sync read go ahead of a forced read is
still not caught, in either revision (the final revision's read order in
``read_from_sync``, the base's ``sync_hold`` held low). On it ``forced_reads``
passes, with the 16 puts leaving 216 to 224 cycles after their W handshake
against 209 to 217 on the RTL. The eight sync slots bound the syncs: a slot
frees only when its sync has returned and the next AR has come down the
queue, so sync reads came back at 0.47 a cycle here, and a forced read still
finds every other cycle free. The fault then only moves reads by a few
cycles. We swept the park over the 64 phases of the read timer (with a bench
copy that waits 0 to 63 cycles before the fenced puts). The slowest of the 16
puts took 188 to 222 cycles on the base RTL and 195 to 224 on the fault, and
188 to 223 against 193 to 225 in the final revision, never more than 12
cycles apart, while the specification's bounds leave at least 40 cycles over
the slowest. A case could see the fault only if syncs could take more than
one read cycle in two, which the slots do not allow.

Not run
-------

The new cases ran with seed 1 only, on RTL only (not on netlists), and the
faults and the sweep in Verilator only. The proof of mutant 29 had 400 s a
solver run here against 1,800 s in run u1. The long workloads, the pipeline
model, ``make ci`` and a whole sign-off were not run.
