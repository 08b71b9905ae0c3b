Contagem-FMA design plan
========================

Contagem-FMA is the fast memory access engine of the NIC. Host cores store
into 256 mapped windows through a 512-bit AXI4 slave port, and the engine
turns those stores into requests for the NIC fabric. It looks up the
descriptor of each window, merges partial stores into 64-byte lines, and sends
each closed line, get or atomic as one 640-bit flit on a credit channel.
Responses come back on a 128-bit channel and are counted per window, and a
read on the host port is a sync that returns once its window has drained.

The engine takes one host write beat and sends one request each cycle at
1.05 GHz on ASAP7. It is one flat block of about 54,000 placed instances
in the base revision, with fifteen SRAM macros. What the ports and
registers do is specified in the interface specification. This document covers how
the engine is built and laid out, and why its sizes are what they are.

Names
-----

================================  ====================================================
Item                              Name
================================  ====================================================
Top module                        ``contagem_fma``
Sign-off variants                 ``base`` and ``final``
Clocks                            ``clk`` (core, 0.952 ns), ``cfg_clk`` (1.904 ns)
Resets                            ``rst_n`` (core), ``cfg_rst_n`` (configuration)
Modes                             ``func`` and ``shift``
Port prefixes                     ``host_``, ``req_``, ``rsp_``, ``cfg_axi_``, ``scan_``
Sizing parameter                  ``OPEN_LINES``, 16 in the base revision (accepted 16 to 40)
================================  ====================================================

Units
-----

=======================  ======================  ===============================================
Module                   Instance                Job
=======================  ======================  ===============================================
``fma_host_ingress``     ``u_host_ingress``      AW and W skid registers, beat addresses, B
                                                 responses, syncs on the read channel, taking
                                                 descriptor writes into the beat stream
``fma_window_lookup``    ``u_window_lookup``     window decode, control-word read and write,
                                                 enable map
``fma_line_tracker``     ``u_line_tracker``      open-line match and allocate, valid masks, close
                                                 decisions, free buffer lines
``fma_wcb``              ``u_wcb``               the nine buffer macros, lane masks, drain reads
``fma_drain_queue``      ``u_drain_queue``       in-order queue of closed lines, gets, atomics,
                                                 sync markers and descriptor writes
``fma_packet_builder``   ``u_packet_builder``    address-word read and write, header, ordering
                                                 check, parking, tags, request credits, flit
                                                 register
``fma_response``         ``u_response``          response buffer and credits, tag table, epoch,
                                                 completion updates, waking parked requests and
                                                 syncs
``fma_counters``         ``u_counters``          the two counter macros, their read-modify-write
                                                 pipelines, the sweep after reset
``fma_cfg``              ``u_cfg``               AXI4-Lite slave and registers on ``cfg_clk``
``fma_reset_sync``       ``u_reset_sync_core``,  reset synchronizers
                         ``u_reset_sync_cfg``
``fma_reset_join``       ``u_reset_join``        the one decision that two resets were a reset
                                                 of both domains
=======================  ======================  ===============================================

Macros, clock gates and synchronizers sit behind the wrappers
``fma_sram_sp``, ``fma_sram_tp``, ``fma_clock_gate`` and ``fma_reset_sync``.
Inside each memory wrapper the macro instance is ``u_macro``.

Pipeline
--------

A write beat goes through eight stages from the port to the request flit.

=====  ===================================================================
Stage  Work
=====  ===================================================================
I0     AW and W skid registers, beat address
I1     window decode and control-word read, read data registered beside the
       line tracker
I2     open-line match and allocate, close decision
I3     masked write into the buffer lanes and the valid macro, a closed line
       enters the drain queue
D1     queue head (or a woken parked request), buffer read and address-word
       read
D2     read data registered beside the macros
P1     header, ordering check (issue or park), tag, issue count, credit
P2     flit register drives ``req_valid``
=====  ===================================================================

A full-line write therefore reaches ``req_valid`` 8 cycles after its W
handshake, against the limit of 12. We keep the four spare cycles for
repeater stages on the 576-bit drain and the 640-bit flit, in case the
floorplan needs them. None may go into I2.

The match and allocate at I2 must finish in one cycle. Back-to-back stores to
one line must merge, so a store has to see the line that the store right
before it allocated. The control word is read at I1 and registered beside
the tracker, so I2 starts from flops (see Timing).

Memories
--------

Each macro reads one cycle after its address. Its clock-to-output is 218 ps
in the kit's typical view, and we add 10% (240 ps) because there is no slow
view, so any figure that rests on it is an estimate. No unit relies on
reading an address in the cycle it is written, and each read-modify-write
pipeline forwards its recent writes instead.

Each port of a macro is clocked through a clock gate of its own in the
wrapper, enabled by the port's read or write enable. The macros' Liberty
views charge 1.345 pJ on every edge of a clock pin, enabled or not, which at
1.05 GHz is 2.8 mW a pin and 79 mW for the 28 pins, half of the block's
power at the workload in release 1.1 (run a1). A gated port is clocked only in
the cycles it reads or writes. Its read data then holds its last value instead
of going unknown, and no unit reads data in a cycle after no read.

==========================  ==================  =====  ===========  ============================  ==================  ==================
Instance                    Macro               Count  Size (um)    Contents                      Read by             Written by
==========================  ==================  =====  ===========  ============================  ==================  ==================
``u_desc_ctrl``             fakeram_256x64      1      16.72 x 42   control words                 window lookup       window lookup
``u_desc_addr``             fakeram_256x128     1      16.72 x 84   address words                 packet builder      packet builder
``u_wcb_data_0`` .. ``_7``  fakeregfile_128x64  8      8.36 x 33.6  line data, one 8-byte lane    drain (D1)          ingress (I3)
                                                                    each
``u_wcb_valid``             fakeregfile_128x64  1      8.36 x 33.6  byte valids of each line      drain (D1)          ingress (I3)
``u_tag_table_0``, ``_1``   fakeregfile_128x64  2      8.36 x 33.6  window of each get or atomic  response path,      packet builder
                                                                    tag, one tag a word, and in   packet builder
                                                                    spare bits the attributes of
                                                                    parked buffer lines
``u_issue_count``           fakeregfile_64x64   1      8.36 x 28    four 16-bit issue counts a    packet builder      packet builder,
                                                                    word                                              sweep
``u_complete_count``        fakeregfile_64x64   1      8.36 x 28    four 16-bit completion        response path       response path,
                                                                    counts a word                                     sweep
==========================  ==================  =====  ===========  ============================  ==================  ==================

The sizes come from the platform's LEF files. Eleven 128x64 macros take
3,090 um2, the two 64x64 take 468, the 256x64 takes 702 and the 256x128
takes 1,404, so the fifteen macros take 5,665 um2.

The descriptor is split by reader. The ingress side reads only the control
word (once per beat) and the packet builder only the address word (once per
request), so each single-port macro serves one read a cycle. A descriptor
write enters the ingress like a beat and travels in window order. It writes
the control word at I1, so beats behind it read the new word, and it closes
the open lines of the window at I2. It then follows those lines down the drain
queue (and joins the parked list of the window, if there is one) and writes
the whole address word at D1. Each request thus takes its control fields at
its first store and its address word at D1, both from the same descriptor.

A new line overwrites its byte valids with the mask as data and all ones as
write mask, and a merge writes all ones as data with the strobes as write
mask. No buffer line ever needs clearing. The open lines also keep their
64-bit valid masks in flops, so I2 sees a full line at once.

Write combining
---------------

The tracker holds ``OPEN_LINES`` open lines, each with its window, line
index, buffer line, valid mask, ordering mode and idle age. At I2 a put store
is compared with all open lines. A hit merges, and a miss takes a buffer
line from the free map of 128. A miss that opens a line closes the least
recently written one to make room when all open lines are in use. A full-line
miss, a get or an atomic opens no line. It takes a buffer line of its own and
closes at once.

In ordered and fenced windows a put merges only into the window's youngest
open line, and any other store closes the window's open line before it
allocates. Merging into an older line would let a later store leave ahead of
an earlier one. In the final revision every other open line of a window
closes before its signal line does. Where one store closes several lines
(a flush of a relaxed window, or a signal line), the tracker closes one line
a cycle and the ingress waits.

Each open line costs about 140 flops (the tracker held 4,483 at 32 lines)
and its share of the compare and age logic, which is why ``OPEN_LINES`` is
the main size knob (see Area and size).

Ordering, parking and syncs
---------------------------

At P1 the packet builder decides whether a request issues. Relaxed and
ordered requests issue at once. A request must wait when it is fenced, when a
sync holds its window, or when it is a final-revision signal put. It then
waits until the completion count of its window reaches the issue count that it
read, which is its target.

Such a request reserves a parking entry at the queue head, before D1. There
are 16 entries, one per waiting window, each with its target and a list of
the window's later items (head and tail pointers of 8 bits over 137 nodes:
the 128 buffer lines, the 8 sync slots and the descriptor write, with a next
pointer and a wait bit for each node in flops, and the lines' attributes kept
in spare bits of the tag table macros). The wait bit is set at the join when
the item must wait for a reason of its own, so a list's next item is known to
need no wait before its attributes are read. A window counts as held for the reservation from the
cycle its sync leaves the queue, because a request one cycle behind the sync
reaches the queue head before the sync has set the hold at P1.

A request that must wait parks in its entry with the issue count as its
target. P1 does not have the completion count, so a request that may wait
always parks first, even in an idle window. After that the entry is woken by
the completion updates of its window, and a woken head issues without a second
check, since nothing of its window can issue while it is parked. How a parked
entry learns its window's count, and how probes and woken requests share D1,
is described under Probes, wakes and completion reads.

Later requests, syncs and descriptor writes of a window that has an entry,
reserved or parked, join its list at the queue head, so one window's backlog
never blocks another. They must also join an entry that is only reserved, or
a sync or descriptor write would pass the request that is about to park. A
woken window's head goes back through D1 ahead of the queue and reads its
data and address word again. When a list head leaves, the next one parks with
the issue count just taken as its target if it must wait, or is woken at
once. A request that reserved an entry and can issue after all gives the
entry back, unless items of its window joined it meanwhile, in which case the
entry stays with them.

The reservation at the queue head is what keeps parking free of deadlock.
Without it, a seventeenth window could reach P1 with no entry left, stop the
pipeline, and keep the parked windows from ever being woken through D1. Parking
stalls the queue while no entry is free, and in the base revision while a
request waits for its window's list to drain (see Base revision below).

A sync enters the drain queue as a marker behind its window's lines. At P1,
after any parked requests of the window, it records the issue count of the
window and reads the completion count once. It then sets the hold flag of the
window, which makes its next request wait as a fenced one would. The sync slot
finishes when the completion count reaches the record, and the ingress returns
R beats in acceptance order. There are eight sync slots.

Probes, wakes and completion reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes how waiting requests are handled in both revisions. Up to
release 1.2 the base revision sent a fenced request through D1 to P1 twice,
once to park and once when woken, and the woken pass took the D1 slot of the
queue head. With fenced traffic at full rate that lost one write for every
fenced request, and the buffer filled (runs w1 and w4). Every new parker also
read its window's completion count at once by taking a cycle from the
response path. At full response rate such a cycle is made up only when two
buffered acknowledgements share a counter word. In the final revision's
workloads this happened to hold even for 16 windows in 16 words, because a
woken list sends one window's requests back to back and their
acknowledgements pair (run w4), but the rate then rested on the traffic's
order rather than on the design.

Host writes arrive at exactly one a cycle in the sustained workload, so on
average every request must cost one queue head cycle and one D1 slot, and
every acknowledgement one response cycle. A cycle that goes unused is never
made up, because the buffer only fills. The two revisions meet this count in
different ways, because their waiting traffic differs. In the final revision
every window has a signal put in each 64 of its lines, and the lines behind a
signal put join its list, so woken items are plentiful. In the base revision
only fenced windows wait, and a fenced window stores far less often than the
others.

Rules of both revisions
  Tracking entries. When the last item of a list issues and it is a fenced
  request, the entry is kept with an empty list. Its target is that request's
  count plus one, and it follows the window's completion updates like any
  parked entry. The next fenced request of the window then finds the entry at
  the queue head. If the entry is ready and nothing of it is in flight, the
  request launches at once as the main item ("direct launch") and the entry
  keeps tracking. Otherwise the request joins the list. Any other item of the
  window frees the tracking entry and goes on a cycle later as if the window
  had none. A reservation takes a free entry first and else reuses a tracking
  entry with an empty list and nothing in flight. So a fenced window that
  stores less often than its round trip costs one queue head cycle and one D1
  slot a request.

  Completion reads. A new parker does not take a response cycle to read its
  count. Its entry is marked as not knowing the count, and the mark clears on
  the next completion update that names its window (an increment, a pair
  lane or a read), whose count is compared with the target as usual. A window
  with requests in flight normally gets such an update when the next of them
  is acknowledged. A window whose requests were all acknowledged before it
  parked, or whose last acknowledgement was counted in the very cycle of the
  park, gets none, and for it the packet builder asks the response path for a
  read. The read goes in a cycle that the response path would leave idle,
  known a cycle ahead from its flops (the response buffer empty and no
  response in its input register), or once the mark has stood through three
  wraps of a free-running 6-bit counter, so 129 to 192 cycles after the park.
  Only such a forced read takes a cycle from the response path. Reads go one
  a cycle, lowest entry first. A sync still reads its count at once at P1,
  because syncs are few and a host waits on each, but after a sync read a
  waiting forced read takes the next read cycle.

  Turns. Ready entries are picked in turn, starting from the entry after the
  last one picked, so no ready window is passed over by another more than
  once.

  Tag table port. The tag table's read port serves get and atomic responses
  and the attribute reads of woken items. Put acknowledgements read no table
  and always go on. A get or atomic response that an attribute read held back
  gets the port before the next attribute read. An attribute write goes a
  cycle after its join into the table half whose write port that cycle's tag
  write leaves free, and an attribute read waits while the word it reads is
  being written, by an attribute write or a tag write, because that read
  would come back unknown. A get or atomic response whose tag word takes an
  attribute write in that cycle waits a cycle for the same reason.

Base revision
  A woken request passes D1 to P1 again, reads its buffer line, address word
  and issue count like a request from the queue, and takes D1 ahead of the
  queue head. A fenced request whose tracking entry
  is not yet ready must join its list and later take a D1 slot of its own,
  which costs the queue head a cycle. In the base workload about a quarter of
  the fenced requests come that soon after the one before (run t1), so the
  drain queue has a second output register behind its head. When the head
  launches and the item behind it is a fenced request that joins its list,
  both leave the queue in the same cycle, which makes up the cycle that the
  woken pass takes later. The look-ahead join is not used beside a
  reservation, which needs the cycle's one attribute write. The base has no
  probe lane, no issue-count lane buffer and no pairing.

  The wake path is the final revision's without the count and the forced
  launch: a queue of three woken items, an attribute read every cycle, and
  the next item of a list following the one being read while it need not
  wait, so a list running alone drains at one item a cycle. A turn takes one
  item while another entry is ready, as before items could follow, so each
  other ready entry still wakes at most one item ahead of a parked request,
  and goes on while none is. An entry counts its items between the select
  register and P1 (at most seven) and is picked again only when none is
  left. The list's head moves only as an item leaves P1, so a join that meets
  the wake of the tail, or the last item's exit, still links behind it and
  is woken later. Two ready entries that take turns each wait for their item
  to leave P1 before their next pick, so while a request is held at the queue
  head behind such lists, D1 carries about two items in six cycles until they
  have drained (row RS-3).

  A window's stores can arrive one a cycle, as fast as its list drains, so a
  window whose wait has ended must stop feeding its list for the entry to
  end. Once the entry is parked, its head need not wait and no later item of
  its list can stop it again (a sync or an item with a wait of its own), a
  request of that window that need not wait stays at the queue head instead of
  joining. The list drains, the entry ends once its last item has left P1,
  and the window's requests launch from the queue again, without a join and
  a wake each, which would share the tag table's read port with get and
  atomic responses. The
  queue behind the held request waits too, while D1 is busy with the list.
  Each entry keeps the last list node that could stop it, and forgets it when
  that node leaves P1. A tracking entry has no list and never holds a
  request; every request of a fenced window must wait, so it joins or
  launches from the entry as before.

Final revision
  A request that must always wait (a fenced request or a signal put) reserves
  its entry at the queue head and goes down D1 to P1 as a probe that reads
  only the issue count of its window. At P1 it parks with that count as its
  target. A request behind a sync may have to wait too, but only P1 knows, so
  it still goes down as a full request and parks there if its window is held.
  While a window is parked nothing else of it can issue, so the entry's target
  is the window's issue count, and a woken or directly launched request takes
  its count from the entry without reading the counter.

  A probe uses only the issue count read port, and a woken request only the
  buffer and address word ports, so both go down D1 in the same cycle. A
  woken request launches in a cycle in which the queue head does not launch a
  full request (the queue is empty, or its head joins a list, probes or waits
  for an entry), or after it has waited 64 cycles. Once one woken item has
  been forced in that way, the rest of its turn launches ahead of the queue
  head, one a cycle, so a list cannot be held back by a busy queue head.
  Every such cycle still sends a request, but it takes the queue head's
  cycle, so while the drain queue is full each forced launch costs a host
  write. Up to three woken items wait in a small queue, and a pick and an
  attribute read can start every cycle.

  A turn also has a budget of 64 waiting cycles in all. The count starts
  when the first item of the turn reaches the head of the woken queue and
  runs until the first item of the next turn gets there, and it takes the
  cycles in which the item at the head waits while another entry can be
  picked (a parked entry with a list, nothing of it in flight, and a head
  that may leave) and P1 does not hold. Once the count reaches 64 the turn
  takes no more items while another entry can be picked, and its items
  already in the wake pipeline (at most five) launch ahead of the queue
  head. Without the budget each item of a turn could find its free cycle
  just before its own limit, and 16 such items took 305 to 366 cycles beside
  a stream with one idle host cycle in 61 (run t6). Cutting the turn rather
  than forcing the rest of it keeps the forced launches to those five, and
  the entry's later items wait for free cycles in its next turn. Cycles in
  which no other entry waits are not counted, so a window that runs alone
  still uses only the free cycles, and none of the sustained workloads
  forces a launch (run t6).

  While the item being read for a list is a request and the next item need
  not wait (no fence, no signal, no sync holding the entry), the next item
  follows it into the wake pipeline with the count plus one, so a list drains
  at one item a cycle. A turn takes at most 16 items while another entry is
  ready, and the entry then waits for its next turn behind the other ready
  entries, so a window whose list keeps growing cannot hold the others off.
  With no other entry ready the turn goes on, so a window whose stores keep
  joining its list after its wait has ended still leaves at one request a
  cycle.

  Each of those requests pays a join at the queue head and a wake. The join
  frees the D1 slot that the wake takes, so the pair costs nothing, and such
  standing lists are what keeps the signaling workload at one write a cycle:
  a signal put's probe and every join leave D1 to a woken item of some list.
  Draining a list instead, with the window's next request held at the queue
  head as in the base revision, costs the queue a cycle for each item of the
  list, and each signal put parks its window again, so draining every list
  took the signaling workload to 0.919 writes a cycle (run t5).

  The wake's attribute read needs the tag table, which get and atomic
  responses read too, and a free D1 slot that comes while a woken item's
  read is held back is lost for good. So the final revision keeps the two
  reads apart. Each table half has its own read address, an attribute goes
  into the upper half unless that cycle's tag write takes it, and tags are
  handed out lowest first, so responses read the lower half while no tag of
  the upper half (128 to 255) is in use. An attribute read and a response's
  tag read of different halves go in the same cycle, and only reads of one
  half take turns as described under Tag table port. With one read port for
  both, the stream of a put window whose stores keep joining its list after
  a sync, with two to six gets of another window in every eight writes, fell
  to between 0.68 and 0.98 writes a cycle (run t5), and the signaling
  workload with four gets in every 16 writes to 0.980 (run t6).

  When the last item of an entry's list leaves D1 as a request that does not
  fence (it frees the entry as it leaves P1), a request of the window that
  need not wait launches from the queue right behind it, as an ordinary
  request that reads its issue count, and finds the entry gone at P1. Any
  other item of the window holds at the queue head until the entry has
  ended, which is two cycles unless P1 is held, and a join resets the
  condition. It saves the two cycles that a hold would otherwise cost at the
  end of every list.

  A word of the issue counter holds four windows, and a request that takes
  its count from its entry has not read its word, so every issue writes only
  its own 16-bit lane with the bit mask. The lane writes go through a buffer
  of three entries, and an issue to a word already in the buffer merges into
  that entry, so the entries hold different words. The buffer never writes a
  word that is being read in that cycle (the queue head's or the one in D2),
  because a word read in the cycle it is written comes back unknown in every
  lane, but at most two words are kept from the port in a cycle, so with three
  entries one is written every cycle and an issue always finds room. A reader
  takes newer lanes from the buffer and from the last two issues.

  Two buffered put acknowledgements of the current epoch at the head of the
  response buffer whose windows share a completion word (the same window bits
  7:2, which may be one window) leave together and are counted in one
  read-modify-write, which adds two to one lane or one to each of two lanes.
  The completion updates then carry two windows and counts, OUTSTANDING can
  fall by two in one cycle, and the two freed buffer entries return their
  credits in consecutive cycles through the credit counter. A new parker that
  finds the response path idle reads in its own park cycle.

Bounds. A parked request whose target is reached is known ready at the update
that reaches it, or, if its window had drained before it parked, when its
read returns, at most 192 + 32 = 224 cycles after the park (the forced read,
behind the fifteen other entries' reads with a sync read before each and
before its own, since a forced read goes right after a sync read but the
next sync read goes first again, which the pipeline model found, row M-5). From then on the turns bound
its wait. In the base revision each other ready entry wakes at most one item
ahead of it, and woken items go ahead of the queue head. Picks go one a
cycle and at most five items of a list that ran alone are still ahead, so it
leaves within about 15 + 5 + 10 = 30 cycles, well inside the 40 cycles that
the earlier wake path took, and at most 264 cycles after it parked. In the
final revision each other ready window takes at most one turn of 16 items
ahead of it. Under full traffic of other windows the items of a turn wait at
most 64 cycles in all for D1 while the request is ready, and then follow at
one a cycle, or one in two cycles while responses that read the same tag
table half arrive every cycle, so a turn takes at most
64 + 2 x 16 + 4 = 100 cycles. The request then waits up to 64 cycles for its
own D1 slot and leaves about 6 cycles after that. With all 15 other entries
ready ahead of it, it leaves at most 224 + 15 x 100 + 70 = 1,794 cycles after
it parked. In ordinary traffic the wait is far shorter, since joins and
probes free D1 slots.

Rate. In the final revision's workload every window stores a line every 16
cycles, so when a signal put parks, the window's puts of the previous round
trip are normally still in flight and the window's next update gives the
count. A completion read takes a response cycle only in the rare case of a
window whose last acknowledgement was counted as it parked, so the response
path keeps up with one acknowledgement a cycle whichever 16 windows are used,
and pairs make up the rare read. Every signal put costs a probe cycle at the
queue head and frees that cycle's D1 slot, and the window's later lines join
its list and free more, which its woken items use. In the base workload the
fenced window stores about once in 300 cycles at random. Three quarters of its
requests find the tracking entry ready and launch at once, and the rest join
by look-ahead and take one D1 slot when woken. A fenced window that stores
more often than once per round trip (plus about 10 cycles) cannot keep up in
any design, because each of its requests waits for the one before.

Cost. Synthesis of the two revisions (run t1) puts the base revision's
additions at about 170 um2 of logic against release 1.2 (deferred read 65 to
80, look-ahead join 50 to 70, turns 17 and tracking 16), and the final
revision's at about 130 um2. The final revision's probe lane, lane buffer
and pairing cost about 650 um2, which is why the base does without them. The
new logic starts from flops. The look-ahead join adds no gate level to the D1
enables, because the head's launch no longer waits on its own entry compare,
and the turns add a second priority loop to the wake pick, which became the
base revision's slowest path at synthesis (12 ps of estimated margin).

Tags and counters
-----------------

The 256 tags are allocated at P1 from a free map in flops. The tag table
entry (window and valid) is written at P1 and read by the response path,
which frees the tag. The counters are 16 bits, four to a 64-bit word, so the
256 windows fill the 64 words of each counter macro. The issue counts are
read and written by the packet builder and the completion counts by the
response path, each in a read-modify-write pipeline that forwards its
recent writes. Four windows share a word, and a word read in the cycle it is
written comes back unknown as a whole, so counter writes cover the
whole word and the whole word is forwarded, not only the 16 bits that
changed. An engine-wide count of outstanding requests in flops stops
issue at 32,767, so no count can wrap past its target.

After the core reset releases, a 64-cycle sweep writes zero into all words
of both counter macros, one word a cycle.

Clocks and resets
-----------------

Both clocks come from the NIC's clock controller. ``cfg_clk`` is ``clk``
divided by two outside the block, with rising edges aligned, and the
AXI4-Lite port gets it at the boundary. The constraints create both clocks at
their ports and time them together, without clock groups.

Signals between the domains are launched from a flop and captured in a flop,
with little or no logic between, and timed at the next ``clk`` edge. No
synchronizer is needed because the clocks are related. A signal from ``clk``
to ``cfg_clk`` is held for two ``clk`` cycles or carried as a toggle, because
``cfg_clk`` samples only every other ``clk`` edge. The descriptor write
handshake uses toggles (``desc_start_toggle`` and ``desc_done_toggle``), and
the staging registers hold still while the write is busy, so the core reads
them directly. The ``cfg_clk`` tree must match the insertion delay of ``clk``
at the transfer registers within 30 ps.

The toggles are cleared only while both domains are in reset. A
configuration reset alone keeps them, so the core does not see a toggle change
that no commit made. While the core alone is in reset, the ingress loads its
copy of the start toggle from the done toggle, so a descriptor write cut by
``rst_n`` is taken again after the sweep.

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. Everything behind it resets synchronously,
so all other flops can be scan flops. ``test_mode`` bypasses the
synchronizers, so scan controls the resets directly. ``rst_n`` is shared with
the host bridge and the fabric ports, so both ends of each credit channel
reset together. Responses still in the network do not, which is why the
headers carry the reset epoch. What each reset alone does at the ports is
given in the interface specification.

A few registers survive a reset of one domain: the descriptor and clear
toggles on ``cfg_clk``, their copies in the core, and the epoch. They must
all agree on whether two resets were one reset of both domains, and the
synchronized resets fall asynchronously, so no flop of them may compare a
reset with a delayed copy of itself. ``fma_reset_join`` takes each
synchronized reset through two flops of its own clock and sets one
``cfg_clk`` flop at an edge where the configuration logic's own reset and its
two-flop copy both show it in reset and the core's two-flop copy shows the
core in reset or within two edges of its release. The flop is therefore never
set after the configuration logic has left reset. The configuration side
clears its toggles while it is in reset, or at the first edge after its
release when the flop was set at the last edge of the reset; no commit can
yet have been taken there. The flop clears at the first ``cfg_clk`` edge at
which the core's copies show no reset for three edges and the flop has been
set for at least one edge, so both sides have read it. The core side reads the decision up
to the fourth ``clk`` edge after its release, the last one that the flop can
still be set by, and there its copies and the epoch take their final values:
0 after a reset of both, and otherwise the copy rewound to the done toggle
and the epoch flipped once. All of this happens inside the counter sweep, so
no response or descriptor write meets a value that is still changing.

Clock tree
----------

The ``clk`` pin sits in the middle of the north edge, while most registers
sit in the south band, the buffer row and the line tracker, 60 to 130 um
away. The tree builder takes the clock south in three levels of large
buffers, then fans it out over about 40 branch buffers, and ends in about
1,000 buffers over seven levels and 416 register clock gates, each leaf
driving one group of up to 32 flops within 50 um (base revision, run c2).
Tree cells are SLVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``), which are
about 1.9% of the cells and so leave the SLVT share well under its limit, and
the tree cells stand at most 200 um apart. The
flops stay LVT.

Clock gates are copied by place. A gate of a wide pipeline register
(``u_flit_gate``, ``u_capture_gate``, the I1 and I2 data gates, the tracker's
write gate and the two ingress data gates) drives 576 to 640 flops spread
over 130 by 25 um. Left alone, the builder gave each of them a tree of three
levels under the gate and balanced every other register against it. Every
gate of more than 40 flops is therefore replaced by copies, one for each group
of its flops, the groups made by halving the flops along their longer extent
until each holds at most 32. Each copy shares the enable and test enable of
the gate and sits in the middle of its group, so it takes the place of a leaf
buffer. In both revisions 23 gates (the seven above and the 16 open-line mask
gates of 64 flops) become 256 copies. A copy is an ``ICGx5``, which drives its
group without a buffer below it, where an ``ICGx3`` needed one in nine cases
out of ten.

Each macro port has a clock gate of its own in its memory wrapper, enabled by
the port's read or write enable (see Memories). These 28 gates are sized up to
``ICGx5`` to drive the 25 fF macro pin at once, and the builder balances them
like any other gate. The macros are then clocked a little ahead of the flops
(188 to 195 ps at SS in the base revision, against a register mean of
207 ps), which eases hold at the macro inputs, whose Liberty asks for 50 ps.
Hanging each gate on a branch of the tree after it was built, as release 1.1
did with the macros' leaf buffers, clocked them about 20 ps after the flops
and took about 900 more hold cells.

Port budgets count from the mean register arrival, so the latency itself
costs no budget. It matters because the 5% derate of on-chip variation works
on the part of a launch and capture pair that is not common, so a shorter tree
needs less hold repair, and because the chip balances its own tree against the
block's latency (integration notes). The plan aims at 190 ps at SS for every
register. Run c2 gives the tree that the builder reaches and what limits it.

Scan chains are stitched again once the tree is built, leaf net by leaf net
(see Test).

Test
----

The block has full scan. Every flop apart from the synchronizers' is an
ASAP7 SDFH scan flop, which has no asynchronous reset. There are 32 chains,
30 on ``clk`` (chains 0 to 29) and 2 on ``cfg_clk`` (chains 30 and 31),
stitched by placement after global placement and stitched again by leaf net
once the clock tree is built. They shift at 100 MHz in mode ``shift``.

A link between flops on two leaf nets needs hold repair, since the capture
flop's clock may come later than the launch flop's and the derate works on
the uncommon part of their clock paths. The clock tree stage therefore takes
the flops of each clock and orders their leaf nets along a serpentine through
bands of 13.5 um, west to east and back, so that neighbouring leaves, which
mostly share a branch, follow each other. Within a leaf the flops go nearest
first, and the 30 ``clk`` chains (2 on ``cfg_clk``) are cut from that one
sequence in equal lengths. About 1,000 links then join two leaf nets, against
about 3,500 in release 1.1, whose chains ran in narrow columns across the
leaves.

The chain length follows from the flop count. The base revision has about
16,000 flops and the final about 8% more, 17,300 (estimates). Taking out
roughly 400 configuration flops for the two ``cfg_clk`` chains leaves about
16,900 for 30 chains, so chains are at most about 570 flops long and a full
load takes about 5.7 us. All 32 pairs of scan ports are present in the base
revision, because the pins cannot move for the final one. With 16 open
lines the placed base revision has clock chains of 513 or 514 flops (run
record p10), so the final revision's should stay near 555.

Registers with an enable sit behind integrated clock gates
(``ICGx1_ASAP7_75t_L``) whose test enable is ``scan_en``, and the wide
pipeline registers are gated by their valid. Each macro port's clock has a
gate of the same kind, so in mode ``shift`` every macro is clocked.

Spare cells
-----------

A late functional change must be possible in metal alone, so the layout
carries spare cells. They are added right after global placement, when the
placement shows where the logic sits, and go through the rest of the flow
like any other cell.

They come in groups of thirteen, each with its own tie cell. The mix covers
what a small logic fix usually needs: a gate or two, an inversion, a mux and
a register.

==============  =========  ========================================================
Cell            Per group  Use
==============  =========  ========================================================
``NAND2x1``     2          two-input logic
``NOR2x1``      2          two-input logic
``INVx1``       2          inversion, and the select of the mux
``BUFx2``       1          a buffer for a long new net
``AOI21x1``     1          and-or logic
``OAI21x1``     1          or-and logic
``AOI22x1``     1          and-or logic
``OAI22x1``     1          or-and logic
``AO22x1``      1          a 2:1 mux with one inverter, as the kit has no mux cell
``SDFHx1``      1          a register
``TIELOx1``     1          ties every input of the group low
==============  =========  ========================================================

The count is one spare for every hundred logic cells at global placement,
rounded to whole groups. Release 1.3's layouts have 39 groups (507 spares
and 39 tie cells) in the base revision and 43 (559 and 43) in the final one,
one more each than release 1.1's. The base
revision's 39 groups give one group per 690 um2 of core, about 26 um apart,
so a change anywhere in the core finds every kind of cell within a short
wire.

The groups follow the logic. The stage walks the core in bands of 13.5 um,
west to east and back, through the placed cells in order, and puts a group
at every Nth cell of that walk. A group therefore lands wherever cells are
dense, and none is left out of a part of the core that holds logic. In the
base revision 16 of the 39 groups lie in the south band, where the port
registers, the ingress and the packet builder sit, and most of the rest
around the buffer row and the line tracker. Legalization then spreads each
group's cells over the nearest free sites.

Every input of a group is tied to the output of its tie cell, and the
outputs are left open. The combinational spares, the tie cells and their
nets are ``dont_touch``, so that repair neither removes nor resizes them.
The spare flops are not, because the tree builder stops on a ``dont_touch``
flop. A spare flop has its D input tied low, its clock pin on ``clk``, where
the tree builder gives it a leaf like any register, and its scan enable on
``scan_en``. It joins a clock chain when the chains are stitched, so the
scan shift check tests it with the other flops and the chain lengths grow by
about one flop each.

A metal-only change starts from the released routed database. The script
takes the spares nearest to the logic it changes, moves their inputs from the
tie net to the new nets and connects their outputs, then destroys the wires
of every net whose pins changed and routes those nets again, as the ECO
stage does for its hold cells. A spare flop's D input leaves the tie net, and
it stays in its chain. Sign-off then holds the result to the released
layout with a ``[frozen]`` table whose start is that layout's DEF and whose
``keep`` list holds ``base_layers`` and ``placement`` beside ports, pins, pin
order and outline: the same cells in the same places, and only wires and vias
changed.

Floorplan
---------

Utilization here is standard-cell area, with taps and buffers and without
fill, over the core area less the macros' area. The core is sized for 44% in
the base revision.

======================================  ==========  =====================================
Quantity                                Figure      Basis
======================================  ==========  =====================================
Macro area                              5,665 um2   platform LEF files
Scan flops                              5,900 um2   16,000 flops, SDFHx1 is 0.3645 um2
Standard-cell area                      8,400 um2   estimate
Area for cells at 44%                   19,100 um2  8,400 / 0.44
Core area                               24,800 um2  5,665 + 19,100
Core, 3:2 with the long edge south      193 x 129   sqrt(24,800 x 1.5) = 193 um wide
Final revision utilization              47.5%       8% more logic adds 672 um2, 3.5 points
======================================  ==========  =====================================

Counting the macros would size the core differently, and then 8% more logic
would add only about 2 points. We use the reading without macros, under
which the final revision's rise is the 3.5 points that the outline must
absorb. The core of about 193 by 129 um was the starting point. The first
placement of the base RTL came out larger than these estimates (see Area and
size), so the core grew to 210 by 140 um. At RTL freeze, with 16 open
lines, the outline was set from the placed base revision to a core of 200.3
by 133.5 um (run record p10). The final revision keeps it.

Pins
~~~~

The block has 2,174 pins. The 1,990 host, request and response pins are on
the south edge and the 184 configuration, clock, reset and test pins on the
north edge.

South pins follow the neighbours' order from west to east: the host
bridge's read channel, write address, write data and write response, then the
fabric's request channel and response channel. Within each channel the
signals follow the port tables of the interface specification, each bus from
bit 0 upward. Written out, from the west:

#. ``host_arvalid``, ``host_arready``, ``host_arid[0..7]``,
   ``host_araddr[0..27]``, ``host_arlen[0..7]``, ``host_arsize[0..2]``,
   ``host_arburst[0..1]`` (51 pins)
#. ``host_rvalid``, ``host_rready``, ``host_rid[0..7]``,
   ``host_rdata[0..511]``, ``host_rresp[0..1]``, ``host_rlast`` (525)
#. ``host_awvalid``, ``host_awready``, ``host_awid[0..7]``,
   ``host_awaddr[0..27]``, ``host_awlen[0..7]``, ``host_awsize[0..2]``,
   ``host_awburst[0..1]`` (51)
#. ``host_wvalid``, ``host_wready``, ``host_wdata[0..511]``,
   ``host_wstrb[0..63]``, ``host_wlast`` (579)
#. ``host_bvalid``, ``host_bready``, ``host_bid[0..7]``,
   ``host_bresp[0..1]`` (12)
#. ``req_valid``, ``req_flit[0..639]``, ``req_credit`` (642)
#. ``rsp_valid``, ``rsp_flit[0..127]``, ``rsp_credit`` (130)

North pins follow the same rule, in this order from the west:

#. ``scan_in[i]``, ``scan_out[i]`` for i from 0 to 15 (32 pins)
#. ``cfg_axi_*`` in the order of the interface table, each bus from bit 0
   upward (114)
#. ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``test_mode``,
   ``scan_en`` (6)
#. ``scan_in[i]``, ``scan_out[i]`` for i from 16 to 31 (32)

The two clock pins sit side by side, which helps match the two trees.

At one pin every two M5 tracks the 1,990 south pins would need 191 um of an
edge of about 200, with a single free track between pins, which is too dense
for the router to reach them on one layer. So the pins of each edge are spread
evenly between keep-outs of 1 um at the corners and alternate between layers.
Pin k (counting from 0 at the west) is on M5 when k is even and on M7 when k
is odd, snapped to a track of its layer. On the south edge pins of one layer
then sit about 0.2 um apart, which is four M5 tracks or three M7 tracks.

Placement
~~~~~~~~~

Every wide bus meets in one strip along the south edge, and the fifteen
macros cannot all sit against it. The floorplan follows the data flow:

* South band, about 35 um deep. Port registers right behind their pins, the
  ingress under the host pins, the packet builder and response path under the
  fabric pins. No macro goes here.
* Buffer row, just north of the band. The nine 128x64 buffer macros side by
  side in lane order from west to east (``u_wcb_data_0`` to ``_7``, then
  ``u_wcb_valid``). Write lanes come up from the ``host_wdata`` pins and the
  drain goes down to the flit register, and both run in lane order, so no
  lane crosses another.
* The macros of the row are mirrored in pairs, MY then R0, so that the pin
  edges of a pair face one channel and their backs face the next pair. The
  kit's macros have their pins on the west edge in R0.
* ``u_desc_ctrl`` on the west edge, just north of the band, mirrored (MY) so
  its pins face east toward the line tracker, which sits between the ingress
  and the buffer row.
* ``u_desc_addr`` against the east edge in the north-east, in R0, so its pins
  face west toward the packet builder.
* The tag and counter macros along the north edge, west of ``u_desc_addr``,
  paired in the same way as the buffer row.
* The configuration logic under its north pins.

Macros use R0 or MY only and sit on the placement grid (0.054 by 0.27 um
sites), with a halo of 2.16 um. Each one takes the site near its planned
place at which its column of pins comes closest to an M5 track, and then
moves by the few nanometres left so that the column lies exactly on it. The
54 nm sites step over the 48 nm tracks in steps of 6 nm, so that last move
is at most 3 nm, on the 1 nm manufacturing grid. In the kit's LEF the pin
column of a mirrored macro lies 2 nm off that step. Nothing after the
floorplan moves a macro, and the route stage stops with an error if one is
off the tracks. A track that crosses
the small macro pins off their edge keeps the router from reaching them
cleanly (run record p11). A channel that faces macro pins is about
10 um wide and carries the escapes of up to two 128x64 macros (about 420
signals). Placement keeps cells out of it softly, so repair and hold buffers
can still go there. Rows in such a channel are too short for the regular tap
pattern, so each short row gets a tap at its west end. Backs of paired
macros face each other across one halo with no rows between. The nine
macros of 8.36 um, five pin channels and four back gaps take about 135 um of
the 200. The row starts about 36 um from the west edge, which leaves room for
``u_desc_ctrl`` and its channel, and ends short of the channel of
``u_desc_addr``. The macros' clock gates join the register clock tree, not a
separate tree (see Clock tree).

Power grid
----------

The rails are on M1 and M2 and the straps on M5 and M6, over the core and
over the macros, whose supply pins are M4 stripes. A mesh on M8 and M9 feeds
the straps, and the block's supply pins are M9 stripes. Signals stay on M1 to
M7. M6 and M8 both run horizontally and never cross, so the M6 straps join
the M9 stripes through a via stack over M7 and M8.

The macros draw their current through the few M5 straps that cross them, so
the grid is denser there. The straps and mesh are spaced as follows (run
record p5 shows how the drop set the pitches, and p6 how the design rules of
the via stacks set the mesh width of 0.6 um):

=========================  ==========
Layer                      Pitch (um)
=========================  ==========
M5 straps over the cells   2.7
M5 straps over the macros  2.16
M6 straps                  5.4
M8 and M9 mesh             10.8
=========================  ==========

Static drop must stay within 2% of the supply on each rail. The analysis
uses the macro powers of the specification: 3 mW for each two-port macro (13
of them, 39 mW), 4 mW for the 256x64 and 6 mW for the 256x128, 49 mW of
macro power in all. Standard-cell power comes from the sustained workload's
activity.

In a hierarchy the drop limit is shared between the levels, because the drop
in the chip's grid down to our M9 pins adds to ours. We design the block's
grid for 1% and sign it off against the 2% limit, which leaves the other 1%
to the chip grid. The integration notes pass that share on. The estimate at
the end of placement, at the default activity rather than the workload's, is
about 1% on each rail (run records p5 and p6). It is not the sign-off figure.

Timing
------

The one-cycle match at I2 is the tightest path.

=============================  ======
Item                           ps
=============================  ======
Clock period                   952
Setup uncertainty              -30
On-chip variation, 5%          -45
Flop clock-to-output           -80
Setup                          -25
Clock skew                     -30
Left for logic and wire        742
=============================  ======

So about 740 ps are left for the 22-bit compare against each open line,
the priority and allocate, and the close decision. The path starts from
flops, not from the descriptor macro, whose 240 ps clock-to-output would
not fit.

Every port is registered at the boundary, and the port delays leave the
rest of the cycle inside.

====================================  =========  ==========  ===============
Interface                             Clock      Port delay  Left inside
====================================  =========  ==========  ===============
Host AXI4, all channels               clk        380 ps      572 ps
Request channel and ``req_credit``    clk        430 ps      522 ps
Response channel and ``rsp_credit``   clk        380 ps      572 ps
AXI4-Lite                             cfg_clk    950 ps      954 ps
Every port in scan shift              shift      2.5 ns      7.5 ns
====================================  =========  ==========  ===============

Port delays are counted from the mean clock arrival at the registers, so
the insertion delay of the clock tree does not eat into the budgets, only the
spread of arrivals around that mean. The minimum input delay is 0, so an
input register whose clock arrives later than the mean needs that much data
delay for hold at the fast corner. With about 800 registered inputs on the
south edge, we keep the spread of the tree small in the south band and expect
some hold buffers there.

Standard cells are LVT by default. SLVT may be used on critical paths for at
most 32% of cells. Flops are LVT and the clock tree's buffers SLVT.

Hold margin
~~~~~~~~~~~

Hold is checked with the specification's 8 ps of uncertainty, and the block
keeps at least another 10 ps of hold slack at FF in each mode at sign-off.
The chip will time the block flat, and flat timing of a block in a chip
commonly reads hold inside the block 4 to 6 ps worse than the block alone,
because the chip's clock tree and the wires at the boundary differ from what
the block's constraints assume. The block's own timing models read hold
2.6 ps apart from sign-off on the final revision (run v1). The two add up to
about 8.6 ps, which we round up to 10.

Each stage repairs hold with a margin against the timing it can see. The
clock tree stage repairs to 10 ps on placement estimates, the route stage to
10 ps on extracted parasitics once the wires are in, and the ECO stage to
13 ps on the final extraction, with the constraints read again on it so
that the port budgets count from the same register as sign-off's (run h6).
The route stage repairs setup on global routes
but leaves hold to the extracted wires, since global routes put the clock
later at some registers than extraction does and hold buffers added there
for it stay in the layout (run h5). Setup is
not given away for it. The block keeps 5% of the period (48 ps) of setup
slack at SS for the chip's flat timing, so the ECO stage repairs setup to
55 ps and its hold repair keeps 50 ps.

ECO stage
~~~~~~~~~

The ECO stage runs on the routed database of both revisions, between
routing and fill, and is also where later ECOs start. It times the func
constraints against the built tree with ``scan_en`` free, so that every
shift path is timed too, on parasitics extracted from the routed wires.
It repairs the ends that miss its hold margin at FF, keeping 50 ps of setup
slack, and then setup at SS to 55 ps. Ends that already meet the margin are
left alone, so the stage run again on its own result changes nothing. Only here may hold repair use the HB delay cells,
which give the most delay for their area. The port buffers are held as
they are, so each buffered input still drives one known load through a
plain buffer. Every older cell is locked while new and resized cells are
legalized, and the stage stops if one of them moved. Only the nets whose
pins changed or moved are routed again, and the stage stops on any router
violation.

The stage's margin is the 10 ps that the block keeps plus the difference
between the stage's timing and sign-off's on the same layout, with some room
for its spread. Sign-off extracts the layout itself, and read hold at FF
1.8 ps lower than the stage's extraction on the trial of release 1.0 (run h2)
and 1.8 and 1.2 ps lower on the base and final layouts of release 1.1 (run
h3). With 13 ps the stage keeps both revisions above 11 ps at sign-off, at
the cost of about 40 hold cells in each.

Area and size
-------------

We expect about 46,000 placed instances in the base revision and 50,000 in
the final. Tree, hold and repair buffers add an estimated 6,000 to 10,000
after synthesis, so synthesis should give roughly 36,000 to 40,000 cells
(estimates).

Of the 16,000 flops, most sit in the 512- and 640-bit port and pipeline
registers, the open lines and the drain queue. The drain queue must hold
all buffer lines, all sync slots and one descriptor write at once (137
entries). If all fields of a request travel in the queue, that is about 40
bits an entry and some 5,500 flops, a third of the estimate, so its entries
should stay narrow.

``OPEN_LINES`` was planned at 32 and may go from 16 to 40. It is set from
the first placed count and checked again after the clock tree. Fewer lines
merge fewer scattered stores but still take one write a cycle.

The first placement of the base RTL, with ``OPEN_LINES`` at 32, came to
about 57,000 placed cells and 17,700 flops, well above these estimates. The
count only falls with fewer lines, so the base revision takes the end of the
range, ``OPEN_LINES`` = 16. With it the base revision synthesizes to about
46,800 cells and places at about 54,000 instances with taps (run record
p10), because taps, the scan enable tree and repair add about 7,200. The
planned size is corrected to that figure, and the final revision's to about
8% more. Checked again after the clock tree and routing (run record f1),
the base revision held 63,269 cells and 4,311 taps, because hold repair added
about 11,900 buffers, 59% of them on scan links between flops on different
leaf buffers of the clock tree. Since run h1 the clock tree stage orders each
chain by leaf buffer and repairs hold to the same 10 ps margin as the route
stage, which brings the hold buffers to about 9,000 and utilization after
routing from 49.5% to 48.5%. In release 1.2 the chains are stitched anew by
leaf net, the macros' clock gates are balanced by the tree builder and the
tree is about 40 ps shorter, which brings the hold cells to 4,386 in the base
and 4,215 in the final revision (run h4). The final revision synthesizes to about 9.9%
more cells than the base and places at 47.8%, 3.5 points above it, as
planned. A drain queue of 48 entries that holds back the line tracker when
full saves about 5,800 cells in the base revision and 5,700 in the final one.
The base revision's drain falls behind its host writes under the sustained
workload, though, and filled that queue within the 20,000-cycle window (run
w3), so the queue keeps its 144 entries. Current figures are kept in the run
records in ``runs/``, not here.

Revisions
---------

The base revision signs off first. The final revision adds remote completion
signaling, about 8% more logic. A put to a window's signal line carries a
remote counter index and increment in header bits that the base leaves
reserved, and issues only once every earlier request of its window has been
acknowledged. Marking one line per window, rather than every put, lets bulk
puts flow freely and only the signaling put wait. The wait counts every
earlier request of the window, which is stricter than every earlier put and
needs no third counter.

The final revision is a patch set in ``eco/`` that make applies to a copy of
the frozen RTL and testbench. It is laid out from the base's floorplan
database with the same die, pins, macros and grid, by the same scripts, and
signed off as variant ``final`` with its outline and pins held to the base.

Signal lines in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window lookup compares each put store's line index with the signal line
index of the control word it read at I1, and the tracker keeps a signal bit
for each open line. A signal store is treated at I2 as a store of an ordered
window, so the tracker closes the window's other open lines one a cycle
before it allocates. A store of a window whose open signal line it misses
closes that line first in the same way. The signal bit goes down the drain
queue with the line, and the packet builder treats a signal put as one that
must always wait. At D2 it captures the counter index and increment from the
address word beside the node, handle and offset, and at P1 it sets opcode 9.

A signal put is a request that must always wait, so it goes down as a
probe, parks, and is woken by its window's completion updates like a fenced
request (see Probes, wakes and completion reads).

The signal logic adds a compare at I1 and a bit in the tracker and the queue,
and two header fields at P1. The probe lane, which the final revision had
before release 1.3, met the clock there with about 80 ps to spare after
routing (runs s8 and s9).

Metal revision 1 (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds the status of the last remote error as REMOTE_ERRORS[17:16]
and the metal revision as ID[7:4], in both revisions, in metal alone. The
RTL change is a further patch for each revision, ``eco/metal/base_rtl.patch``
on ``rtl/`` and ``eco/metal/final_rtl.patch`` on the final revision's patched
copy, and its bench cases are ``eco/metal/base_tb.patch`` and
``eco/metal/final_tb.patch``. The variants ``base-metal`` and ``final-metal``
build and sign off the result. Release 1.3's RTL, scripts and layouts stay
as they are, so make rebuilds the start.

The RTL is written for what the spare cells offer, and the gates are chosen so
that the block's longest paths keep their timing.

* The field is two flops in the response unit, on ``clk``, where the count
  lives. A spare flop has no reset pin, so the field is cleared
  synchronously, in the same branch as the count: by the core's synchronized
  reset and by the clearing toggle from the configuration domain. Each bit
  takes ``update ? status : q & !clear`` in one AO22, with ``q & !clear``
  from a NOR2 on the flop's QN. ``update`` is a taken error response
  without a clear, and ``clear`` is the count's own clear, a net of release
  1.3's layout, so the field changes in the cycle in which the count does.
  In the base revision the count's increment enable would serve as the
  update but stops at saturation, which the field must not. The update is
  therefore built in three gates from release 1.3's nets for the head's
  acceptance (two nets, the head being accepted when neither is high), the
  head's zero status and the count's clear, with the latest of them, the
  head's refusal, entering last.
* In the final revision the count adds the head's error and the paired second
  acknowledgement's error in one cycle and has no single enable net. An AOI21
  gives ``!(head_accept & head status != 0 | second_error)``, from the
  count's own nets for the head's acceptance, the head's nonzero status and
  the second's counted error, and an inverter gives the update. The new value
  is the second's status when ``second_error`` is high and the head's status
  otherwise (an AOI22), and a NOR2 clears it with the count.
* The head's status has no net in release 1.3, because only ``status != 0``
  was needed. The read pointer's decode starts the block's longest path (the
  pointer, the head mux, the response checks and the count's enable), so it
  is not loaded. Each pointer bit is taken once, through a spare buffer
  beside its register, and each status bit is selected again from the eight
  entries' QN by a tree of seven inverting 2:1 muxes (OAI22 or AOI22, four by
  bit 0, two by bit 1 and one by bit 2). In the final revision the second's
  status comes from a second tree whose entries are turned by one. Each
  tree has its own copies of the pointer bits, so that no spare drives more
  than five pins, and each entry's status goes through an inverting spare
  beside the buffer first (an inverter, or a NAND2 or NOR2 with its inputs
  joined), because the nearest mux spares lie up to 100 um from the entries
  and their flops' QN would break the slew limit.
* The field reaches the read data of ``cfg_clk`` without a flop of that
  domain, because every spare flop is on ``clk``. An AO22 per bit ORs
  ``field & (read_word == REMOTE_ERRORS)`` into the read value that release
  1.3 gives ``rdata_reg[17:16]``. The path starts at a ``clk`` edge and ends
  at the next ``cfg_clk`` edge, one ``clk`` period later in the worst case.
  The SDC times it like every other ``clk`` to ``cfg_clk`` path, since the
  two clocks are related with aligned rising edges, and no exception is
  needed. Its hold is checked at the same edge.
* ID[4] is ORed into ``rdata_reg[4]``'s read value with the existing decode of
  ``read_word == ID``, in one more AO22.

The change is made by ``flow/metal.tcl`` on release 1.3's routed database.

#. The flow checks that the start layout's DEF is byte for byte release
   1.3's (SHA-256 kept in ``eco/metal/start_layouts.txt``).
#. The change table of the revision (``eco/metal/base_change.tcl``,
   ``eco/metal/final_change.tcl``) lists each new gate with its kind, its
   input nets and its output net. Nets of release 1.3 are named with the
   function they carry, and a net that a register gives is found through that
   register. The names were found by simulating release 1.3's netlist beside
   the changed RTL's netlist from the same random register values, and the
   equivalence checks prove the result.
#. For each gate the stage takes the free spare of that kind nearest to the
   pins it joins, or to the drivers of the late signals that the table names
   for it, moves its inputs from the tie net to the new nets and connects its
   output. The spare flops keep their clock, scan input and scan enable, so
   they stay in their chains.
#. The read values of ``rdata_reg[17:16]`` and ``rdata_reg[4]`` are moved to
   the new gates' outputs.
#. Every net whose pins changed loses its wires and is routed again, by an
   incremental global route and a detailed route of those nets alone. No cell
   is added, removed, moved or resized, and the fill stays in place. The
   stage stops if any cell was. A hold miss would be mended with a spare
   buffer in series, never with a new cell, but none arose.
#. The stage writes which spares it used and how far each sits from the pins
   it joins, the timing before and after on extracted wires, and the router's
   check.

Sign-off of each metal layout has its own configuration with a ``[frozen]``
table whose start is release 1.3's DEF of the same revision and whose
``keep`` holds ports, pins, pin order, outline, ``base_layers`` and
``placement``. Its ``equiv`` check compares the layout with the resynthesized
new RTL and its ``rtl`` check with the RTL. Both pair registers by name, so
the two spare flops that hold the field take the RTL's register names
(``u_response.stat_remote_status[1:0]``) in the metal stage, and the chain
table of the metal layout follows. A renamed flop keeps its master, place,
pins and chain. The equivalence tool, which proves the placed netlist in CI, gave no
answer on the routed netlist of release 1.3 itself in 900 s (run l1), so
the metal layouts rest on sign-off's two checks. ``scripts/gds_layers.py`` lists the GDS
layers that differ from release 1.3's GDS and fails on any layer beyond the
routing's M1 to M7 and V1 to V6. M1 changes only by the landing pads of the
router's V1 vias.

The metal layouts have the targets of their revisions: the locked limits,
the power goal of each revision, setup at SS of at least +48 ps in ``func``,
hold at FF of at least +10 ps in both modes, SLVT at most 32% of the cells
and a static drop of at most 2% per rail. The own checks are those of the
revisions (scan shift through every chain with the used spare flops in
their chains, the four-state reset check, the floorplan check, the pin table
and, for the final revision, the pin match against the base revision of the
same release), with the GDS layer comparison and the hand-off views.

Release 1.5 changes the reset logic and the parking of both revisions (see
Clocks and resets and the parking sections), which no spare cell can carry,
so both revisions are synthesized and laid out again from the RTL, in the
same outline and with every pin kept. Its ``rtl/`` and ``eco/rtl.patch``
carry release 1.4's field and ID, so the metal patches no longer apply to
them. ``eco/metal/`` and ``flow/metal.tcl`` stay as the record of release
1.4 and build only at its commit, e8e28e8.

Verification
------------

The interface specification and a Python reference model come first. Two
Murphi models check the window protocol before its RTL is written, one of
the messages and one of the I2 to P2 pipeline with its tables, forwarding and
parking. Their findings are folded into this plan, the interface
specification and the review table, and the models' own notes give their
sizes and what they leave out (no ``cfg_rst_n``, a few host
events per run, and in the pipeline model no gets, tags or multi-line
flushes). The self-checking testbench is written from the interface
specification, apart from the RTL. Its runs and the
flow checks that cover each review finding are listed in the design
review.

Apart from the first placement figures in Area and size, every count, area
and delay in this document is an estimate.
