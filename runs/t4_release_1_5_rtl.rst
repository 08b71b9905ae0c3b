Run t4: RTL of release 1.5
==========================

Release 1.4 had three faults in both revisions. After a sync on a window
whose stores went on, the window stayed at the rate of its parking list. A
core reset and a configuration reset a cycle or two apart could split the
descriptor handshake. And the epoch's change on a core reset was decided by
two flops that each sampled the reset's asynchronous assertion. This record
covers the bench cases that show each fault, the mends, and the attempts
that were dropped on the way. Every bench run here is in Verilator and in the
simulator, with the same results, and the release 1.4 RTL is commit cb7edb8,
where release 1.4's metal patches were first folded into ``rtl/`` and
``eco/rtl.patch``.

Cases on release 1.4
--------------------

``sync_stream`` stores one full line a cycle to window 16, with 63 request
credits returned 1 or 2 cycles after each flit and acknowledgements 20 to 40
cycles after each request, syncs the window after 2,000 cycles, and measures
the writes taken over 2,000 cycles from 500 cycles after the sync returned.
``reset_overlap`` and ``reset_order`` place ``cfg_rst_n`` at every cycle
offset around ``rst_n`` in both orders, with the pins changing a quarter
period after a ``clk`` edge and both ``cfg_clk`` phases. ``epoch_race`` runs
``rst_n`` alone with puts in the fabric, and in the build with
``+define+EPOCH_RACE`` it sets the outcome of the race at the first edge
after ``rst_n`` falls (``make epoch-race``). Sign-off's bench cannot reach
inside the design, so that build runs outside it, on both revisions, in CI.

=============================================  ==========================================================
Case on release 1.4                            Result
=============================================  ==========================================================
``sync_stream``, relaxed window, base          0.167 writes a cycle (333 in 2,000 cycles), fails
``sync_stream``, ordered window, base          0.167, fails
``sync_stream``, windows 16 and 17, base       0.333, fails
``sync_stream``, relaxed window, final         0.762 (1,525 in 2,000), fails
``reset_overlap``, ``cfg_rst_n`` falling as    ``configuration write to 0x0020: bresp 2, expected 0``
``rst_n`` rises (both revisions)               (a staging write refused during the sweep)
``reset_overlap``, pins overlapping one        ``DESC_COMMIT of window 1 has no B response 1001 cycles
cycle, other ``cfg_clk`` phase                 after it was offered``
``reset_order``, ``rst_n`` of 2 cycles         ``two resets, but STATUS[2] reads 0 and the stale
falling 3 cycles after ``cfg_rst_n`` rises     acknowledgement was counted`` (release 1.4 took resets up
                                               to 4 or 5 cycles apart as a reset of both)
``epoch_race`` with the race set (both)        ``STATUS after rst_n alone (round 0) reads 0x00000000,
                                               expected 0x00000004``; with that check taken out, ``sync
                                               of window 3 returned 8 before 8 responses were counted``
=============================================  ==========================================================

Mends
-----

Reset of both domains. ``fma_reset_join`` takes each synchronized reset
through two flops of its own clock and sets one ``cfg_clk`` flop when the
configuration logic's own reset and its copy both show it in reset while the
core's copy shows the core in reset or within two edges of its release. The
start and clear toggles, the done toggle, the ingress copy and the epoch act
on that flop alone (plan, Clocks and resets). The epoch is cleared by a reset
of both and otherwise flips once, at the fourth ``clk`` edge after the core's
release, inside the sweep. No flop now compares an asynchronously asserted
reset with a delayed copy of itself; the three that did (the configuration
side's ``both_in_reset``, the packet builder's done toggle on ``cfg_in_reset``
and the ingress copy on ``cfg_reset_seen``, and the response unit's
``core_reset_seen``) are gone. The bench's STATUS check during a core reset
now expects the old epoch.

Parking, final revision. A wake turn ended after 16 items even with no other
entry waiting, and each new turn waited for a pick, a read and a load, so a
list that took a join every cycle drained at about 16 items in 21 cycles.
The turn now goes on while no other entry is ready.

Parking, base revision. A request that need not wait holds at the queue head
while its window's entry has ended its wait and its list holds nothing that
waits again, so the list drains and the entry ends. The independent review
then showed (row RR-4) that a window whose list always holds a later sync
never got the hold and drained at one item in 6 cycles, so the base took the
final revision's following wake: a queue of three woken items, an attribute
read every cycle, and the next item of a list following the one being read
while it need not wait. A turn still takes one item while another entry is
ready, which keeps the bound of 264 cycles on a parked request's wait.

Attempts that were dropped
--------------------------

The first mend of the final revision was the base revision's hold. It took
the sync case to 1.000 but the final revision's workload to 0.894 writes a
cycle, and a hold only in cycles in which a woken item of the same list took
D1 gave 0.889. A count in the simulator showed why: a held request joins the
list at the next gap in the wakes, so the join that used to share a cycle
with a wake now takes a cycle of D1 alone (2,134 held cycles against 2,137
idle D1 cycles over 20,000). Holding only while the next woken item was
ready, and from the pick of the list's tail on, still gave 0.898, since the
two cycles from the tail's launch to its pop at P1 went idle at every list
end. The turn that goes on needs no hold and left the workload at 1.000.

Results on the mended RTL
-------------------------

``sync_stream`` gives 1.000 writes a cycle in all three rounds in both
revisions. Every pair of resets in ``reset_overlap`` and ``reset_order``
comes out as the interface specification's bounds require: a reset of both
where the pins overlap by 2 cycles or more, two resets where the later falls
3 cycles or more after the earlier rose, and one or the other in between
with every check agreeing (offsets of -1 to 2 cycles depend on the
``cfg_clk`` phase). ``epoch_race`` passes with the race set either way, and
``make epoch-race-bad``, which puts release 1.4's epoch flops back, fails as
above. The bench passes 16 of 16 runs in both revisions, and the three long
workloads pass all 48 runs of 200,000 cycles at 1.000 writes a cycle; the
release run r8 gives the coverage, mutant and sign-off figures.
