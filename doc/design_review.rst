Contagem-FMA design review
==========================

Before any design work the plan had an independent review, given only the
requirements and the plan, that had no part in writing them. The review worked
concrete cases through the plan and reported only faults it could show with a
failing case. Each finding below was fixed in the plan and the
interface specification. A second review of the revised plan found the three
R2 cases, and its cases 4 to 6 are answered in the rows R2-4 to R2-6. Findings
of the protocol models (M rows) and of the tests are added as new rows. The
final revision changes the architecture, so its specification had the same
kind of independent review, given only the requirements, the interface
specification and the plan, that had no part in writing them. Its findings are
the R3 rows. The proposed 48-entry drain queue, which holds the line tracker
back when full, had the same review, given the requirements, the plan with the
proposal and the interface specification. Its findings are the Q rows. The
proposal was built and measured (run w3), failed the base revision's
sustained workload, and stays out, so the queue keeps 144 entries and the Q
rows are answered by that run.

Release 1.3 changes how waiting requests are handled in both revisions: the
base revision takes the final revision's probe and wake path, both revisions
pair acknowledgements of one counter word, and a new parker learns its count
from its window's updates instead of a read that takes a response cycle. The
change had the same independent review, given the requirements, the plan with
the change and the interface specification. Its findings are the R4 rows, and
the plan and the specification were changed for each.

Release 1.4 adds REMOTE_ERRORS[17:16] and the metal revision in ID[7:4] to
both revisions in metal alone. Before any netlist edit, the change and the
plan's metal procedure had the same kind of independent review, given only
the requirements, the plan and the interface specification. Its findings are
the MR rows.

Release 1.5 decides a reset of both domains in one place, changes the epoch
at the end of a core reset, and lets a window whose wait has ended go back to
one request a cycle. The change had the same independent review, given only
the requirements and the plan with the change, and its findings are the RR
rows. The base revision's wake path then took the final revision's following
wake, as row RR-4 proposed, and that had a second review of its own, given
the requirements and the plan, whose findings are the RS rows.

Release 1.6 changes how the final revision ends a parked list: an entry whose
wake read gave way to a get or atomic response drains before its window takes
new items, and a request of the window launches right behind the list's last
item. The change had the same independent review, given only the
requirements, the plan with the change and the interface specification, and
its findings are the RP rows.

Release 1.7 changes the final revision's wake path again: the two tag table
halves get their own read addresses and line attributes go into the upper
half, so wake reads no longer wait for get and atomic responses, the drain
mark of release 1.6 is gone, and a turn whose woken items have waited 64
cycles in all while another entry is ready ends. The change had the same
independent review, given only the requirements, the plan with the change
and the interface specification, and its findings are the RT rows.

Bench runs are named by their plusargs (``test=sync``). The protocol models
are the message model and the pipeline model, run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Fenced window. Put A issues and put B parks. A sync of the window
       records the issue count 1 and returns on A's acknowledgement while B
       has not issued.
     - high
     - A sync marker joins the parked list of its window and records the issue
       count only after the parked requests have issued.
     - ``test=sync``, message model
   * - DR-2
     - Credit stall with lines of window 9 queued. A descriptor write naming
       a new node takes effect at once, and the queued and open lines leave
       with the new node.
     - high
     - The descriptor write travels in window order. Control word at
       I1, flush at I2, address word at D1, behind any parked requests. The
       AXI4-Lite B response waits for both words.
     - ``test=descriptor``
   * - DR-3
     - Ordered window. Partial line A stays open, full line B closes at once
       and issues first, so the requests of the window leave out of store order.
     - high
     - In ordered and fenced windows and for a signal line, a closing line
       closes the older open lines of its window first.
     - ``test=ordered``, pipeline model
   * - DR-4
     - The fence needs the completion count at P1, but its read port belongs
       to the response path. With every put marked, two reads per request
       halve the throughput.
     - high
     - The descriptor marks one signal line per window. A waiting request
       keeps its issue count as target, reads the completion count once in a
       stolen response cycle and is then woken by completion updates.
     - ``test=workload`` on the final revision (at least 1.0 writes a cycle),
       pipeline model
   * - DR-5
     - Twenty lines of one marked window fill the 16 parking entries, and the
       queue stops behind them with all other windows.
     - medium
     - One parking entry per waiting window, with a list of that window's
       later buffer lines.
     - ``test=fence`` (fenced backlog beside full-rate traffic)
   * - DR-6
     - Two syncs with one ARID. The first waits on a busy window, the second's
       window is idle and returns first, and the host takes it as the first's
       reply.
     - high
     - Syncs return in acceptance order, for all IDs together.
     - ``test=sync``
   * - DR-7
     - ``rst_n`` alone in mid-traffic. A put acknowledgement from before the
       reset raises a cleared completion count and a later sync returns
       early. A stale get response frees a reused tag.
     - medium
     - A reset epoch bit that survives ``rst_n`` alone goes out in each
       header and comes back in each response. Old-epoch and free-tag
       responses are dropped and counted.
     - ``test=reset_core``
   * - DR-8
     - About 40 test pins give 17 chains of 941 flops, against chains of at
       most 600, and the pins freeze at the base while the final revision
       adds about 8% flops.
     - high
     - 32 chains, 30 on ``clk`` and 2 on ``cfg_clk``, with all scan ports
       present in the base revision.
     - scan shift simulation (``make scan-shift``) on both revisions,
       floorplan and scan check
   * - DR-9
     - The one-cycle match budget left out the launch delay (240 ps from the
       macro or 80 ps from a flop), and ``u_desc_ctrl`` sat far from the
       tracker with its pins facing away.
     - high
     - The control word is registered beside the tracker at the end of I1,
       the budget is about 740 ps, and ``u_desc_ctrl`` sits on the west edge
       mirrored toward the tracker.
     - run record p4, base revision placed (I2 paths at the slow corner)
   * - DR-10
     - 128 header bits less the mask, opcode, routing and reference leave
       about 53 bits for node, handle, offset and the final revision's
       counter fields, and the plan gave no layout.
     - high
     - A fixed header layout with a reason for each width, and 12 bits
       reserved for the counter index and increment.
     - each bench run checks all header fields against the reference
       model, ``test=workload`` on the final revision
   * - DR-11
     - The placed count is budgeted, but ``OPEN_LINES`` was to be set at
       synthesis, and tree, hold and repair buffers add 6,000 to 10,000
       instances.
     - medium
     - ``OPEN_LINES`` is set from the first placed count and checked after
       the clock tree. If it ends at either end of its range, the planned
       size is corrected.
     - run records p1, p2 and p10 (first placement, core resized,
       ``OPEN_LINES`` = 16 at the end of its range)
   * - DR-12
     - 8% more logic raises utilization by 2.1 points if the macros are
       counted, against the four points expected, so the outline would freeze
       on an ambiguous figure.
     - medium
     - Utilization is standard-cell area over core area less macros, which
       gives 3.5 points for 8%. The core becomes about 193 by 129 um, and is
       set from the placed base revision at RTL freeze (200.3 by 133.5 um).
     - floorplan and scan check, in CI and at RTL freeze, run records p2,
       p8 and p10, and the final revision's run record
   * - R2-1
     - A sync records the issue count and returns when the completion count
       reaches it. An acknowledgement of a put issued after the sync can
       arrive before that of an earlier put and stand in for it, so the sync
       returns with the earlier put unacknowledged.
     - high
     - After a sync records its count, later requests of the window are held
       until the completion count reaches the record.
     - ``test=sync``, message model
   * - R2-2
     - Merging a store into an older open line of its window sends it ahead
       of stores in younger lines, which breaks store order, and lets a
       signal put overtake its data.
     - high
     - In ordered and fenced windows a store merges only into the window's
       youngest open line. Every other open line of a window closes before
       its signal line.
     - ``test=ordered`` on both revisions, pipeline model
   * - R2-3
     - Sixteen windows are parked and a request of a seventeenth reaches P1
       needing to park. It stops the pipeline, and the parked windows can
       never be woken back through D1, so the engine deadlocks.
     - high
     - A request that may have to park reserves a parking entry at the queue
       head, before D1. While none is free the head waits, and woken parked
       requests still pass.
     - ``test=fence``, pipeline model
   * - M-1
     - Pipeline model. A request one cycle behind a sync reaches the queue
       head while the sync is in D2, before the window is held, so it does
       not reserve a parking entry. At P1 the window is held and the request
       must park without an entry.
     - high
     - A window counts as held for the reservation from the cycle its sync
       leaves the drain queue.
     - ``test=sync`` (a sync and a put of its window in back-to-back
       cycles), ``test=fence`` (held window while all sixteen entries are
       taken), pipeline model
   * - M-2
     - Pipeline model. A request reserves an entry, items of its window join
       the entry while it is in D1 to P1, and then it issues and gives the
       entry back, which loses the joined items.
     - high
     - The entry is given back only if nothing joined it. Otherwise it stays,
       and its new head waits for the acknowledgement of the request that
       issued.
     - ``test=fence`` (a put and a sync or descriptor write joining a
       reserving fenced put), ``test=descriptor`` (rewrite behind a parked
       put), pipeline model
   * - M-3
     - Pipeline model. Four windows share a counter word, and a word read in
       the cycle it is written is unknown as a whole. Forwarding only the
       written 16-bit field leaves the other three windows' counts unknown.
     - high
     - Counter writes cover the whole word, and the whole word is
       forwarded.
     - ``test=sync`` (windows of one counter word acknowledged back to back
       in a chosen order), pipeline model
   * - M-4
     - Message model. Two core resets with an acknowledgement of the first
       epoch still in the network bring the one-bit epoch back to its old
       value, and the stale acknowledgement is counted.
     - low
     - None. The interface specification already requires such responses to
       be delivered or lost before the next core reset ends, and the
       integration notes pass that on.
     - message model. Outside the specification, so not tested.
   * - M-5
     - Pipeline model, release 1.3, both revisions. Entries that park within
       one 64-cycle period are forced at the same wrap, and a forced read
       goes right after a sync read, but the next sync read goes first again.
       With 16 entries and syncs reaching P1 every other cycle, the highest
       entry's read is asked up to 192 + 32 = 224 cycles after the park,
       against the 209 of the plan and the interface specification.
     - low
     - The bound was derived wrong. Both documents now state 224 cycles and
       bounds of 264 and 1,794, the testbench's cases take them, and the
       model allows one sync read before each read and checks that a second
       sync read in a row never passes a waiting forced read.
     - ``test=random,seed=1,then=forced_reads`` on both revisions (16
       drained fenced windows parked together under a stream of responses,
       with syncs returning about every other cycle, run t3), pipeline model
       (``pipeline_read_order``, ``pipeline_base_read_order``, both decided
       in run m3)
   * - R2-4
     - Fenced window. A put reads the window's address word at D1 and parks,
       and a descriptor write to the window arrives behind it. When the put is
       woken it reads the address word again, and could leave with the new
       one.
     - medium
     - Already handled. The descriptor write joins the parked list behind the
       put and writes the address word only after the put has issued, so the
       put reads the old word both times.
     - ``test=descriptor`` (a parked fenced put with a descriptor write right
       behind it leaves on the old address word, the next put on the new one)
   * - R2-5
     - A parked and woken request passes D1 to P1 twice, and the woken pass
       takes the slot of the queue head, so with one signal line in every 64
       lines the engine takes 64 writes in 65 cycles.
     - high
     - Fixed in the final revision. A request that must always wait goes down
       as a probe that reads only the issue count, and a woken request, which
       takes its count from its parking entry, shares the D1 cycle of a probe
       or a join.
     - ``test=workload`` of the final revision (at least 1.0 writes a cycle
       over 20,000 cycles with signaling), pipeline model
   * - R2-6
     - Two core resets with an acknowledgement from before the first still in
       the fabric bring the epoch back, and the stale acknowledgement is
       counted.
     - low
     - Still open by design, as row M-4. The interface specification requires
       responses from before a reset to be delivered or lost before the next
       core reset begins, and the integration notes pass the rule on.
     - message model counterexample. Outside the specification, so not
       tested.
   * - R3-1
     - Final revision. All 16 windows of the workload use signal line 63, so
       their signal puts close in 16 consecutive cycles. Every later request
       waits behind a signal put for a round trip, the request port idles and
       the buffer fills.
     - high
     - A limit of the requirement, since later requests of a window must
       wait behind its signal put. The interface specification states it, and
       the workload spreads the signal lines evenly (window k uses line 4k).
     - ``test=workload`` of the final revision
   * - R3-2
     - Final revision. A woken request that takes its count from its entry
       must still write the issue counter word, which holds four windows and
       which it has not read. A same-cycle read of that word by a probe returns
       nothing usable.
     - high
     - A woken request writes only its own lane with the bit mask, through a
       three-entry buffer that never writes a word being read in that cycle.
       Readers take newer lanes from the buffer and the last two issues.
     - ``test=workload`` and ``test=signal`` of the final revision, pipeline
       model
   * - R3-3
     - Final revision. At full response rate each probe's completion read
       displaces an acknowledgement, so the acknowledgements fall 16 cycles
       further behind every 1,024 cycles and the round trip grows without
       bound.
     - high
     - Two buffered put acknowledgements whose windows share a completion
       word are counted in one read-modify-write, and attribute reads no longer
       hold put acknowledgements, so the response path catches up after each
       stolen read. A workload whose windows never share a word would not be
       helped, which the plan states.
     - ``test=workload`` of the final revision (round trip 40 to 120
       cycles), ``test=signal_traffic``
   * - R3-4
     - Final revision. A probe of a window launches while the last woken item
       of that window is in D1, so the probe's target misses the woken item.
     - medium
     - Already handled. An entry is freed only once its last item has left
       P1, so a later item of the window joins the entry instead of probing.
       The plan now says so.
     - ``test=signal`` (two signal lines of one window in flight), pipeline
       model
   * - R3-5
     - Final revision. A put acknowledged with an error status still counts,
       so the signal put issues and the remote counter moves without the
       data in place.
     - low
     - None in the design. The interface specification states that the fence
       counts acknowledgements whatever their status, and that software must
       check REMOTE_ERRORS.
     - Documented only.
   * - R3-6
     - A configuration reset is held and a core reset begins during it. The
       epoch flips and is cleared in the same cycle, so it may keep its old
       value and a stale acknowledgement is counted after the sweep.
     - low
     - Overlapping resets of any length count as a reset of both domains, which
       is allowed only with no response in the fabric. The rule on stale
       responses now says before the next core reset begins.
     - Documented only, as rows M-4 and R2-6.
   * - R3-7
     - Final revision. A woken request waits for a free D1 cycle, so under
       full traffic of other windows a fenced request of an idle window leaves
       up to about 70 cycles late, not about six.
     - low
     - The interface specification gives the extra wait of up to 64 cycles.
     - ``test=fence`` of the final revision
   * - R3-8
     - Final revision. The plan budgets only the one-cycle match at I2, while
       the final revision adds a choice at D1 and a second lane at P1.
     - low
     - The plan names the new logic and its stages, and the final revision's
       placement and routing runs give the slack of each.
     - final revision's run records (setup at SS after routing)
   * - T-1
     - Final revision, found by the 200,000-cycle workload. Six windows stay
       parked under full traffic and their lists keep refilling. The wake pick
       takes the lowest ready parking entry, so a ready signal put in a higher
       entry waits about 700 cycles and the buffer fills with its window's lines.
     - high
     - Parked windows are woken in turn from the entry after the last pick. The
       interface specification states the turn-taking and its bound (run w2).
     - ``test=fence,then=wake_turns`` of the final revision, seen failing on
       the fixed order; ``test=workload`` with ``+workload_cycles=200000``
   * - Q-1
     - 48-entry drain queue. At one write a cycle the queue never drains below
       its peak, so every lost head cycle stays for the rest of the run. A
       32-cycle credit gap and a later 25-cycle gap fill the queue and
       ``host_wready`` falls. The queue budgets about 50 lost cycles over a
       run, not one stall.
     - high
     - The queue keeps 144 entries. The base revision drains 0.997 requests a
       cycle, and its queue held 56 entries in the 20,000-cycle workload and
       121 over 200,000 cycles.
     - run w3 (``test=workload`` of the base with 48 entries: 19,992 writes in
       20,000 cycles)
   * - Q-2
     - 48-entry drain queue. A push that goes straight into the empty head
       register is not counted back, so the free-entry count leaks under
       light traffic until the engine hangs with an empty queue.
     - medium
     - Not built, since the queue keeps 144 entries. The trial of run w3
       counted every load of the head register.
     - run w3
   * - Q-3
     - 48-entry drain queue. One flush makes up to 17 pushes after a single
       check for a free entry, so a get behind three open lines writes into a
       full queue.
     - medium
     - Not built. The trial of run w3 held every store at I2 while the
       registered count was zero, and the queue asserted that no push met a
       full queue.
     - run w3
   * - Q-4
     - 48-entry drain queue. A wait that depends on the full open-line compare
       and the merged mask must stop the I1 and I2 registers in the same cycle,
       on the one-cycle path at I2.
     - medium
     - Not built. The trial of run w3 took the wait from a registered flag,
       and the worst slack into the line tracker at synthesis did not fall.
     - run w3
   * - Q-5
     - 48-entry drain queue. An idle close held by a full queue lets a later
       store merge into the line after 2T, so one put leaves where the
       interface requires two.
     - low
     - Not built. With the wait of Q-4 no store passes I2 while the queue is
       full.
     - run w3
   * - Q-6
     - 48-entry drain queue. The plan stated both queue sizes as current, and
       its flop and chain figures belonged to the larger queue.
     - low
     - The plan keeps the 144-entry queue and gives the trial's saving as a
       measured figure only.
     - plan, Area and size
   * - R4-1
     - Base mix, one store of the fenced window in about 125 cycles. Its
       request probes, and no woken item can use the D1 slot that the probe
       leaves, so its woken pass later takes a queue head cycle after 64
       cycles. Each fenced request still costs two cycles and the buffer
       fills.
     - high
     - A fenced window's entry stays after its last request issues and
       follows the window's acknowledgements, and the next fenced request
       launches at once when it is ready. A quarter of the base mix's fenced
       requests still come before the previous acknowledgement, so the base
       revision also joins a fenced request behind a launching queue head in
       the same cycle (run t1). The specification defines the base mix and
       states that a fenced window keeps up only if it stores less often than
       once per round trip.
     - ``test=latency,then=fence_tracking``, ``make long-workloads`` (base
       mix, seeds 1 to 8, run t1)
   * - R4-2
     - Final revision. Window X's signal put is ready with about 100 lines
       in its list, and the host keeps writing X. Each new line joins and
       frees the D1 slot that X's next woken item takes, so X's turn never
       ends and a ready fenced window waits for as long as X is written.
     - high
     - A turn takes at most 16 items, and the entry then waits behind the
       other ready entries. Both documents give the bound with that cap. The
       base revision wakes one item a turn.
     - ``test=reset_core,then=turn_cap`` (final revision), pipeline model
   * - R4-3
     - Other windows keep the queue head launching every cycle, so a woken
       list leaves three items per 64 cycles. Sixty items take about 1,280
       cycles, where the specification gave 172.
     - medium
     - Once a woken item has been forced after 64 cycles, the rest of its
       turn launches ahead of the queue head, one a cycle. The bound is
       restated for full traffic. In the base revision woken items always go
       ahead of the queue head.
     - ``test=descriptor,then=busy_head``
   * - R4-4
     - A pair frees two response entries in one cycle while ``rsp_credit``
       returns one credit a cycle. A build that keeps a one-bit freed flag
       loses a credit per pair and stops taking responses after eight.
     - medium
     - Already so in the RTL of the final revision, which counts credits to
       return. The specification now says that a pair's credits go out in
       consecutive cycles and that OUTSTANDING falls by two. The base
       revision does not pair.
     - ``test=credits,then=credit_pairs``
   * - R4-5
     - A get window at full rate and a ready list of 20 items share the tag
       table's read port. If responses win the wakes wait without bound, and
       if the wakes win every attribute read costs a response cycle.
     - medium
     - Put acknowledgements are never held. The attribute read goes first,
       and a get or atomic response that it held back goes before the next
       attribute read. Both documents state it, with a turn of the final
       revision taking up to 100 cycles under full get traffic.
     - ``test=getatomic,then=tag_port``
   * - R4-6
     - Windows 0 and 1 share an issue counter word. Window 0 streams full
       requests while window 1's woken list drains. Every cycle the lane
       buffer either meets the busy write port or a read of word 0, so it
       fills after three woken issues.
     - medium
     - No change needed. Every issue of the final revision writes only its
       own lane, an issue to a word already in the buffer merges into that
       entry, and at most two words are kept from the write port in a cycle,
       so with three entries one is written every cycle and the buffer never
       fills. The plan now says so. The base revision has no lane buffer.
     - ``test=reset_cfg,then=count_lanes``
   * - R4-7
     - The 214-cycle figure counted each sync slot once, although a busy host
       reuses them, left out the wake pipeline after the count is known, and
       disagreed with the specification's 191.
     - low
     - After a sync read, a waiting forced read takes the next read cycle.
       Both documents give one bound from the park to ``req_valid`` for the
       first request of a list, 264 cycles in the base and 1,794 in the final
       revision.
     - ``test=sync,then=idle_read``, ``test=random,seed=1,then=forced_reads``.
       Making every sync read go ahead of a forced read is not caught (runs
       t2 and t3), because the eight sync slots keep sync reads below one
       cycle in two, and the fault moved the 16 forced reads' puts by at
       most 12 cycles over all phases of the read timer.
   * - MR-1
     - The field loads the status selected by the read pointer when the count's
       update is high. If the update came a cycle after the pop, the pointer
       would already name the next entry, and an error followed by a dropped
       error, or a lone error with old statuses left in the other entries,
       would store the wrong status.
     - high
     - The field and the count change in the pop cycle, in which the pointer
       names the head. The plan says that the update is built from the
       count's own terms for the head's acceptance and nonzero status (and
       the second's counted error in the final revision), and sign-off
       proves the metal layouts equal to the RTL.
     - ``test=remote_status`` (each error followed by a status 0
       acknowledgement and a dropped response of another status), sign-off
       ``equiv`` and ``rtl`` of both metal layouts
   * - MR-2
     - In the final revision, picking the second entry's status on that
       entry's raw error bit would take a stale or unpaired entry's status
       when the head alone is counted.
     - high
     - The pick is the count's own ``second_error`` term, a counted pair with
       a nonzero second status. The plan names it.
     - ``test=remote_pairs`` (pairs with statuses 1 and 2, 3 and 1, 2 and 0,
       0 and 3), ``test=remote_status``
   * - MR-3
     - The update and the clear were described two ways. A saturating count's
       enable would stop the field at 0xFFFF, and a clear net without the core
       reset would leave the field set after ``rst_n``.
     - medium
     - The change tables name each net with its function. The nets were found
       by simulating release 1.3's netlist beside the changed RTL's, and
       sign-off's equivalence proves the result. The fault was real: the
       first base layout took the count's enable, which the simulation had
       never driven to saturation, and sign-off's ``rtl`` check and the
       netlist run of ``test=remote_saturation`` failed on it (run l1). The
       update is now built from the head's acceptance and nonzero status,
       and the clear holds the core reset.
     - ``test=remote_saturation``, ``test=remote_resets``,
       ``test=remote_clear``, sign-off ``equiv`` and ``rtl``
   * - MR-4
     - A read that meets a clearing write or ``rst_n`` can return the old
       count with field 0, which broke "the count and the field read 0
       together", and the specification gave no sampling rule.
     - medium
     - The specification gives when each half is sampled (the field one
       ``clk`` edge before the load, the count two cycles earlier), the
       outcomes in examples, and the delay after which the two agree.
     - ``test=remote_clear`` (a clear moved over the error cycle by cycle,
       read after the write's B response), ``test=remote_resets``. A read
       that meets the clear itself is not tested.
   * - MR-5
     - The rules contradicted each other for a pair of status 0, for
       saturation and for what counts as counted.
     - medium
     - One rule for each ``clk`` cycle, the first that applies deciding, on
       "error responses" (nonzero status and not dropped).
     - ``test=remote_status``, ``test=remote_pairs``,
       ``test=remote_saturation``
   * - MR-6
     - If ``cfg_rst_n`` cleared the clearing toggle, the core would see a
       change and clear the count and the field.
     - medium
     - The toggle is cleared only in a reset of both domains, and the
       specification says so beside the field's rules.
     - ``test=remote_resets`` (a configuration reset in mid-traffic with an
       error counted during it, and a read in the first cycle after)
   * - MR-7
     - Sixteen far spare inputs on the read pointer's decode and the count's
       enable could cost setup on the block's longest path, and the procedure
       had no answer to a setup miss.
     - medium
     - The decode is not loaded. Each pointer bit is taken once through a
       buffer beside its register, each tree has its own copies, and late
       nets end in the field's last gate. The stage reports timing before and
       after on its extraction.
     - run l1 (seven tables, setup at SS back to +53.1 and +55.4 ps), sign-off
       ``slack``
   * - MR-8
     - Equivalence compares the layout with an RTL written for the chosen
       nets, and the spare flops' names differ from the RTL's, so register
       pairing by name would fail at ``rdata_reg[17:16]``.
     - medium
     - The spare flops take the RTL's register names in the metal stage and
       keep master, place and chain. The bench cases, written from the
       specification alone, check the function.
     - sign-off ``equiv`` and ``rtl`` of both metal layouts, the MR bench
       cases above, ``make scan-shift``
   * - MR-9
     - The layer comparison allows M1 to M7, where the power rails, straps and
       pins also lie, the M1 claim was not checked, and a start layout that
       rebuilds differently had no stated outcome.
     - medium
     - Only signal nets are rerouted, and the stage lists them. The power grid
       is checked by sign-off's grid, IR drop and LVS checks, and M8, M9, V7
       and V8 must not change at all. M1 changed exactly as often as V1. A
       start DEF whose hash differs stops the flow.
     - ``make gds-layers``, sign-off ``grid``, ``ir`` and ``lvs``, the hash
       check of ``flow/metal.mk``
   * - MR-10
     - Documents cited each other by file name, and the metal variants'
       targets were not stated.
     - low
     - Citations by title and section, and the plan gives the metal layouts'
       targets and own checks.
     - no test, a change of the documents
   * - RR-1
     - A configuration reset is released while a core reset of two cycles
       falls near that release. The decision flop is set after the
       configuration side's last look at it, so that side keeps its toggles
       while the core clears its copies, and the first commit after the
       reset is lost.
     - high
     - None needed in the RTL. The flop is set only at an edge at which the
       configuration logic's own reset still holds it, and that side acts at
       that edge or at the first after its release, before a commit can be
       taken. The plan now says so and says when the flop clears.
     - ``test=descriptor,then=busy_head,remote_status,reset_order`` (a core
       reset of 2 and of 8 cycles at every offset from 6 cycles before to 6
       after the configuration release, a commit in the first cycle after
       it)
   * - RR-2
     - A configuration reset alone between a DESC_COMMIT and the core's use
       of the staging registers. The write is carried out with cleared
       staging values.
     - high
     - None in this release. The interface specification (Resets) states
       that such a write is carried out from staging registers that the reset
       may have cleared and that software writes both descriptors again.
       Keeping the staging registers through the reset would change the
       block's behavior.
     - ``test=reset_cfg`` (a configuration reset during a descriptor write)
   * - RR-3
     - Two core resets with no traffic between them, or a reset of both in
       mid-traffic, bring the one-bit epoch back to the value of responses
       still in the network.
     - high
     - None in this release. The interface specification (Reset epoch) and
       the integration notes require responses from before a reset to be
       delivered or lost before the next core reset begins, allow a reset of
       both only with no response in the fabric, and now say that resets
       closer than 3 cycles may count as a reset of both. Rows M-4 and R2-6
       stay open.
     - no test
   * - RR-4
     - Base revision. A relaxed window takes every second write and is synced
       after every 32 of its lines. Its list always holds a later sync, so
       the hold never applies, and the list drains at one item in 6 cycles.
     - medium
     - The base revision takes the final revision's following wake (a queue
       of three woken items, an attribute read every cycle), so a list
       drains at one item a cycle, and a turn still takes one item while
       another entry is ready. The window is then held only by each sync's
       own round trip, as a sync holds its window's next request. The plan
       says that the hold ignores tracking entries.
     - ``test=sync,then=idle_read,sync_stream`` (rate after a sync), the
       base bench's parking runs; no run syncs a window every few dozen
       lines
   * - RS-1
     - A tag write, an attribute write and an attribute or response read of
       one tag table word in one cycle: the read comes back unknown, and two
       writes meet one write port.
     - high
     - None needed in the RTL, which the plan did not state. An attribute
       write goes to the table half whose write port the cycle's tag write
       leaves free, an attribute read waits while its word is written, and a
       get or atomic response waits a cycle while an attribute write hits
       its word. The plan (Tag table port) now says so.
     - ``test=getatomic,then=tag_port,remote_clear`` (base),
       ``test=getatomic,then=tag_port,single_tag`` (final)
   * - RS-2
     - A sync joins an ordered window's list in the cycle in which the wake
       path takes the list's tail, or in which the last item leaves P1, and
       is stranded, so its R beat and every later one hang.
     - high
     - None needed in the RTL. The list's head moves only as an item leaves
       P1, and a join in the cycle of the last item's exit becomes the new
       head, so the sync is woken later. The plan now says so.
     - ``test=ordered,then=join_in_flight,remote_pairs``
   * - RS-3
     - Base revision. Two windows parked after syncs become ready together
       while a request of one is held at the queue head. Turns of one item
       alternate, each entry waits for its item to leave P1 before its next
       pick, and D1 carries about two items in six cycles until both lists
       have drained, while the queue waits.
     - medium
     - None in this release: letting an entry be picked again with items in
       flight needs a pointer to its next item apart from the head, and a
       longer turn would lengthen the bound on a parked request. The cost
       comes once per drain. The plan states it and limits the rate claim to
       a list running alone.
     - no test
   * - RS-4
     - Syncs and descriptor writes in a list have no node in a next-line
       array indexed by buffer line.
     - medium
     - None needed in the RTL. Nodes are the 128 lines, the 8 sync slots and
       the descriptor write, with 8-bit pointers. The plan now says so.
     - ``test=fence``, ``test=descriptor``
   * - RS-5
     - Whether a followed item need not wait was not said. Decided from the
       entry's flops, a fenced item behind a descriptor write that makes the
       window fenced would follow and issue early.
     - low
     - None needed in the RTL. Each node has a wait bit in flops, set at the
       join from the item's own control word, and the follow reads it. The
       plan now says so.
     - ``test=descriptor,then=busy_head,remote_status,reset_order``,
       ``test=fence``
   * - RP-1
     - Final revision. Six ready entries of 16 items each stand ahead of a
       parked request while the host leaves three idle cycles in every 61.
       Each woken item finds a free cycle just before its own limit of 64
       cycles, so no item is forced, a turn takes about 330 cycles and the
       request leaves after about 2,040 cycles, above the stated 1,794. The
       fault is release 1.5's wake rule, not the change.
     - medium
     - Release 1.7: while another entry is ready, the cycles that a turn's
       woken items wait are counted from its first item on, and at 64 the
       rest of the turn goes ahead of the queue head, so a turn takes at
       most 100 cycles. Sending the rest of every turn ahead after its first
       launch, as proposed, took the signaling workload to 0.934 writes a
       cycle (run t5); the budget leaves it at 1.000 (run t6).
     - ``test=random,seed=1,then=forced_reads,turn_bound`` (turn_bound
       fails on release 1.6 with a wait of 5,060 to 5,135 cycles)
   * - RP-2
     - The request kept at the queue head does not always leave right behind
       the list's last item: not when that item is a descriptor write, and
       not when a woken item of another window forced after 64 cycles takes
       that cycle. The case of an item that reaches the head while the last
       item is between D1 and P1 had no row in the table of meeting requests.
     - low
     - None needed in the RTL, where a forced wake already goes first. The
       interface specification (Parking) states both exceptions, and the
       table of meeting requests has the new row.
     - ``test=signal,then=signal_traffic,stream_gets``, ``test=workload``
   * - RP-3
     - The specification called a window with a marked entry held, the word
       it uses for a window whose next request waits behind a sync's N, so a
       testbench could wrongly expect the window's requests to wait for
       acknowledgements.
     - low
     - The specification now says that the request is kept at the queue head
       and that the mark ends with the entry. Release 1.7 removes the mark.
     - no test, a change of the documents
   * - RT-1
     - Final revision. Entry A is ready with 16 listed requests and entry B
       with one, and free D1 cycles come once in ten. A's first seven items
       use up the turn's 64 waiting cycles, the other nine are forced ahead
       of nine full requests, and three later free cycles find nothing woken,
       so three writes are lost where the per-item limit lost none.
     - medium
     - A spent budget now ends the turn while another entry can be picked,
       and only the items already in the wake pipeline (at most five) go
       ahead of the queue head. Cycles in which P1 holds are not counted. The
       plan no longer says that a forced launch costs no rate.
     - ``test=random,seed=1,then=forced_reads,turn_bound``,
       ``test=workload`` (no forced launch in the sustained workloads, run
       t6)
   * - RT-2
     - "Whatever the traffic" fails when P1 is held: with a credit one cycle
       in four, a turn takes about 132 cycles, and with all 256 tags held by
       another window's gets a parked request waits for as long as the
       fabric holds their responses.
     - medium
     - None needed in the RTL. The interface specification (Parking) now
       says that cycles in which no request can issue for want of a credit,
       a tag or room under OUTSTANDING are not counted.
     - no test, a change of the documents
   * - RT-3
     - The bounds count from the park and name turns, which a testbench
       cannot see at the ports.
     - medium
     - The interface specification now also gives the bound from the
       acknowledgement on ``rsp_valid`` that the request waits for, which is
       how the testbench checks it.
     - ``test=random,seed=1,then=forced_reads,turn_bound``
   * - RT-4
     - After 129 gets and atomics were outstanding, tag 128 can stay in flight
       while fewer than 129 are, so "responses read the lower half while at
       most 128 are outstanding" is wrong.
     - low
     - The plan now says "while no tag of the upper half is in use".
     - no test, a change of the documents
   * - RT-5
     - The specification leaves the choice of a free tag open, while the
       rate of a standing list beside get and atomic responses rests on tags
       below 128.
     - low
     - The specification states the rate for gets and atomics in flight with
       tags below 128, which the ports show.
     - ``test=latency,then=fence_tracking,remote_clear,signal_gets``,
       ``test=signal,then=signal_traffic,stream_gets``
   * - RT-6
     - "Ready to be picked" was not defined for a tracking entry with an
       empty list or an entry with items in flight, which would decide
       whether a standing list's waits are counted.
     - low
     - None needed in the RTL, which counts only parked entries with a list,
       nothing in flight and a head that may leave. The plan now says so.
     - no test, a change of the documents
