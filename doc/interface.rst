Contagem-FMA interface
======================

Contagem-FMA takes host stores into 256 mapped windows on a 512-bit AXI4
slave port and turns them into requests for the NIC fabric. Partial stores to
one 64-byte line are merged first, and each closed line, get or atomic leaves
as one 640-bit flit on a credit channel. Each request gets exactly one
response, which the engine counts per window, and a read on the host port is a
sync that returns once its window has drained. Software sets up each window
through an AXI4-Lite port.

This document gives what is seen at the ports and registers, fully enough
to verify from. The internal design is in the design plan. Where
the two differ, this document decides for anything visible at a port.

Ports
-----

Every output is driven straight from a flop or is a constant
(``host_rdata[511:16]``, ``host_rresp`` and ``host_rlast``), and each data
input that the engine reads goes straight into a flop. A valid or ready input
may pass through the few gates that decide whether its skid register loads or
its output register moves on, because a ready must act in its own cycle unless
each channel gets a second output buffer. Such paths are held to the port
budgets like any other. No output depends on an input in the same cycle, so no
ready or credit follows a valid combinationally. The block has 2,174 pins.

Clocks, resets and test (north edge, 70 pins).

=================  ===  ====  ===================================================
Port               Dir  Bits  Use
=================  ===  ====  ===================================================
``clk``            in   1     core clock, 0.952 ns
``cfg_clk``        in   1     configuration clock, ``clk`` divided by two
``rst_n``          in   1     core reset, active low
``cfg_rst_n``      in   1     configuration reset, active low
``test_mode``      in   1     0 in function, 1 in scan test (bypasses the reset synchronizers)
``scan_en``        in   1     scan shift enable, 0 in function
``scan_in``        in   32    scan chain inputs
``scan_out``       out  32    scan chain outputs
=================  ===  ====  ===================================================

Host write address (south edge).

=================  ===  ====  ======================================
Port               Dir  Bits  Use
=================  ===  ====  ======================================
``host_awvalid``   in   1
``host_awready``   out  1
``host_awid``      in   8     returned on ``host_bid``
``host_awaddr``    in   28    aperture address
``host_awlen``     in   8     beats less one
``host_awsize``    in   3     bytes a beat, 2^size
``host_awburst``   in   2     0 FIXED, 1 INCR, 2 WRAP, 3 reserved
=================  ===  ====  ======================================

Host write data (south edge).

=================  ===  ====  ======================================
Port               Dir  Bits  Use
=================  ===  ====  ======================================
``host_wvalid``    in   1
``host_wready``    out  1
``host_wdata``     in   512   byte b of the line on bits 8b+7:8b
``host_wstrb``     in   64    bit b strobes byte b
``host_wlast``     in   1     ignored, the engine counts beats from AWLEN
=================  ===  ====  ======================================

Host write response (south edge).

=================  ===  ====  ======================================
Port               Dir  Bits  Use
=================  ===  ====  ======================================
``host_bvalid``    out  1
``host_bready``    in   1
``host_bid``       out  8
``host_bresp``     out  2     0 OKAY or 2 SLVERR
=================  ===  ====  ======================================

Host read address (south edge).

=================  ===  ====  ======================================
Port               Dir  Bits  Use
=================  ===  ====  ======================================
``host_arvalid``   in   1
``host_arready``   out  1
``host_arid``      in   8     returned on ``host_rid``
``host_araddr``    in   28    bits 27:20 name the window to sync
``host_arlen``     in   8     must be 0, ignored
``host_arsize``    in   3     ignored
``host_arburst``   in   2     ignored
=================  ===  ====  ======================================

Host read data (south edge).

=================  ===  ====  ======================================
Port               Dir  Bits  Use
=================  ===  ====  ======================================
``host_rvalid``    out  1
``host_rready``    in   1
``host_rid``       out  8
``host_rdata``     out  512   bits 15:0 sync result, the rest 0
``host_rresp``     out  2     always 0 (OKAY)
``host_rlast``     out  1     always 1
=================  ===  ====  ======================================

Request channel to the fabric (south edge).

=================  ===  ====  ======================================
Port               Dir  Bits  Use
=================  ===  ====  ======================================
``req_valid``      out  1     high for one cycle per flit
``req_flit``       out  640   header on bits 127:0, payload above
``req_credit``     in   1     one credit per cycle it is high
=================  ===  ====  ======================================

Response channel from the fabric (south edge).

=================  ===  ====  ======================================
Port               Dir  Bits  Use
=================  ===  ====  ======================================
``rsp_valid``      in   1     high for one cycle per flit
``rsp_flit``       in   128   bits 11:0 used, the rest ignored
``rsp_credit``     out  1     one credit per cycle it is high
=================  ===  ====  ======================================

Configuration, AXI4-Lite on ``cfg_clk`` (north edge, 114 pins).

====================  ===  ====  ======================================
Port                  Dir  Bits  Use
====================  ===  ====  ======================================
``cfg_axi_awvalid``   in   1
``cfg_axi_awready``   out  1
``cfg_axi_awaddr``    in   16    byte address
``cfg_axi_wvalid``    in   1
``cfg_axi_wready``    out  1
``cfg_axi_wdata``     in   32
``cfg_axi_wstrb``     in   4
``cfg_axi_bvalid``    out  1
``cfg_axi_bready``    in   1
``cfg_axi_bresp``     out  2     0 OKAY or 2 SLVERR
``cfg_axi_arvalid``   in   1
``cfg_axi_arready``   out  1
``cfg_axi_araddr``    in   16    byte address
``cfg_axi_rvalid``    out  1
``cfg_axi_rready``    in   1
``cfg_axi_rdata``     out  32
``cfg_axi_rresp``     out  2     0 OKAY or 2 SLVERR
====================  ===  ====  ======================================

The pin counts are 642 for the write channels, 576 for the read channels, 642
for the request channel and 130 for the response channel. The AXI4 signals
that a slave may leave out (lock, cache, prot, qos, region and user) are not
ports. ``scan_in`` is not read and ``scan_out`` is 0 until the scan chains are
stitched in the layout.

Host address map
----------------

The host address is a 256 MiB aperture split into 256 windows of 1 MiB.

=======  ============================================================
Bits     Meaning
=======  ============================================================
27:20    window
19:6     line index in the window (14 bits)
5:0      byte in the line, not used (the strobes place the bytes)
=======  ============================================================

The 512-bit data bus is one line wide, so byte lane b of a beat is byte b of
the line that the beat address selects. For example, a 4-byte store at
``0x0340_0108`` is a beat in window 0x34, line 4, with ``host_wstrb`` bits
11:8 set.

Writes
------

Each beat is one store. INCR beat i goes to the line of
``awaddr + i * 2^awsize``, with the address of each beat after the first
aligned down to the transfer size. FIXED beats all go to the line of
``awaddr``. ``host_awsize`` may be 0 to 6. WRAP and reserved bursts are taken
beat by beat and dropped. A beat whose strobes are all zero is looked up but
stores nothing. An empty put carries nothing and an unstrobed get or atomic
has no return address, so such a beat reaches no line. It neither opens nor
merges nor closes one, and it does not count as touching a line for the idle
close or for the least recently written order.

A beat is dropped when its window is disabled (enable bit 0, or operation 3).
A window is disabled after ``rst_n`` until its descriptor is written again.

Each burst gets one B response, in AW order, once its last beat has been
looked up. ``host_bresp`` is SLVERR when the burst type was WRAP or reserved
or when any of its beats was dropped for a disabled window, and OKAY
otherwise. Writes are posted, so B does not wait for a request to leave. W beats
may arrive ahead of their AW. ``host_wlast`` is not checked.

In steady state the engine accepts one W beat and one AW each cycle. It takes
fewer while it closes several lines of one window (one cycle a line), while a
sync or descriptor write takes its slot in the ingress, and whenever the
request path backs up into the buffer.

Syncs
-----

Each AR is one sync of window ``araddr[27:20]`` and gets exactly one R beat
with ``host_rlast`` 1, ``host_rresp`` OKAY and ``host_rid`` equal to its ARID.
The bridge must send ARLEN 0, and the engine returns one beat whatever ARLEN
says. A sync works the same way whether its window is enabled or not.

A sync closes the open lines of its window and follows them and any parked
requests of the window down the drain queue. When it reaches the packet
builder it records N, the number of requests of the window that have issued
since the counters were last cleared, modulo 2^16. The sync finishes once the
completion count of the window reaches N. ``host_rdata[15:0]`` returns N,
which equals the completion count at that moment.

After recording N the window is held. Its next request, and so every later
one, issues only once the completion count has reached N. Without
this hold an acknowledgement of a later put could be counted in place of an
earlier put's, and the sync could return with that earlier put still in
flight.

Up to 8 syncs can be outstanding, each from its AR handshake to its R
handshake. ``host_arready`` is 0 while all 8 are in use. R beats return in the
order their ARs were accepted, for all IDs together (which meets the AXI4 rule
for one ID), so a sync that has finished waits behind all older ones.

A sync covers at least every beat of its window whose burst had its B
handshake at an earlier ``clk`` edge than the sync's AR handshake. Whether a
beat still inside the engine at that handshake is covered is free.

A testbench can check a sync on window w that returns N as follows, where a
counted response is one that was not dropped:

* every request of w made from a covered beat is among the first N requests
  of w since the counters were cleared,
* N responses of w had been counted before ``host_rvalid`` rose for the sync,
* request N + 1 of w left only after N responses of w had been counted.

Descriptor
----------

Each window has a 64-bit control word (in ``u_desc_ctrl``) and a 128-bit
address word (in ``u_desc_addr``). Both are written through the
configuration registers.

Control word.

=======  ==================  ============================================================
Bits     Field               Values
=======  ==================  ============================================================
0        enable              1 enables the window
2:1      operation           0 put, 1 get, 2 atomic, 3 reserved (window disabled)
4:3      ordering            0 relaxed, 1 ordered, 2 fenced, 3 reserved (acts as fenced)
6:5      atomic function     0 fetch-add, 1 swap, 2 compare-swap, 3 reserved (sent as fetch-add)
7        signal enable       final revision only, ignored in the base
21:8     signal line index   final revision only, line index of the signal line
63:22    reserved            write 0
=======  ==================  ============================================================

Address word.

=======  ==================  ============================================================
Bits     Field               Values
=======  ==================  ============================================================
11:0     destination node    fabric node of the target
19:12    memory handle       remote region registered at that node
37:20    base line offset    first line of the window in the region, in 64-byte lines
45:38    counter index       final revision only, remote completion counter
49:46    counter increment   final revision only, added to that counter
127:50   reserved            write 0
=======  ==================  ============================================================

The signal fields act only in a put window. In a get or atomic window they
are ignored.

Request flit
------------

``req_flit[127:0]`` is the header and ``req_flit[639:128]`` the payload. We
fitted the header to 128 bits by giving each field the smallest width that
covers the engine's own resources, so the final revision's counter fields fit
in bits that the base leaves reserved.

=======  ==================  ===================================================================
Bits     Field               Content and reason for the width
=======  ==================  ===================================================================
3:0      opcode              1 put, 2 get, 4 fetch-add, 5 swap, 6 compare-swap, and in the final
                             revision 9 put with signal. Four bits leave room for later operations.
4        adaptive            1 for a relaxed window, 0 for ordered and fenced (minimal in-order
                             routing)
5        epoch               the reset epoch, echoed in the response. One bit tells the current
                             epoch from the one before.
13:6     reference           window for a put, tag for a get or atomic. Both are 256, so 8 bits.
25:14    destination node    from the address word. 12 bits reach 4,096 nodes.
33:26    memory handle       from the address word. 8 bits give one handle per window.
51:34    remote line offset  (base line offset + line index) mod 2^18. 18 bits of 64-byte lines
                             reach 16 MiB, so a 1 MiB window can be placed anywhere in it.
63:52    reserved            0 in the base revision. Final revision, put with signal: 59:52
                             counter index (256 counters, one per window), 63:60 increment (0 to
                             15). Other requests keep 0 here.
127:64   operation field     put: byte mask, bit b set when byte b of the line is valid. Get or
                             atomic: local return address, the store's bytes 7:0.
=======  ==================  ===================================================================

The payload carries byte b of the line on ``req_flit[128 + 8b + 7 : 128 + 8b]``.
In a put, bytes that are not valid are zero. A get or atomic sends the store's
whole beat, with bytes that were not strobed set to zero, and the same applies
to its return address in bits 127:64.

All fields of a request come from one descriptor, the one in force when the
first store of the request was looked up.

Request credits
---------------

The engine sends flits and the fabric hands out credits. After ``rst_n`` the
engine holds no credit. Each cycle with ``req_credit`` high gives it one, and
each flit uses one. Each cycle with ``req_valid`` high carries one flit,
and only with a credit in hand. The credit counter is 6 bits, so the fabric
must not have more than 63 credits given and not used.

The engine counts credits from the end of its synchronized core reset,
including during the counter sweep. The fabric must not raise ``req_credit``
before the fourth ``clk`` edge after ``rst_n`` rises, because a credit in the
synchronizer's cycles would be lost.

Responses and response credits
------------------------------

=======  ==========  ==============================================================
Bits     Field       Content
=======  ==========  ==============================================================
0        kind        0 put acknowledgement, 1 get or atomic response
1        epoch       the epoch of the request
9:2      reference   window for a put, tag for a get or atomic
11:10    status      0 OK. Anything else is counted in REMOTE_ERRORS and the request
                     still completes.
127:12   ignored
=======  ==========  ==============================================================

The engine has a response buffer of 8 entries. After ``rst_n`` and the
counter sweep it raises ``rsp_credit`` for 8 cycles in a row, and after that
for one cycle for each entry it frees. In the final revision two put
acknowledgements can be counted and freed in one cycle, and their two credits
then go out in consecutive cycles. The fabric may send one response
(one cycle with ``rsp_valid`` high) for each credit it holds. A response sent
without a credit is a protocol error and its outcome is undefined.

A response is dropped when its epoch differs from the current epoch, or when
it is a get or atomic response whose tag is free. A dropped response adds one
to DROPPED, changes no other count and is not counted in REMOTE_ERRORS. Any
other response adds one to the completion count of its window, and a get or
atomic response also frees its tag and takes its window from the tag table.
Each response frees its buffer entry and returns a credit, dropped or not.

The engine does not check a put acknowledgement against the puts it has
outstanding, so the fabric must send exactly one response per request.

Tags and counts
---------------

There are 256 tags for gets and atomics together. A tag is taken when its
request issues and is free again once its response has been counted. Which
free tag is taken is not specified. While all tags are in use a get or atomic
waits at the packet builder, and the requests behind it wait too.

Issue and completion counts are 16 bits per window and are compared modulo
2^16. The engine-wide count of outstanding requests (OUTSTANDING) stops issue
at 32,767, which keeps each window below 2^15 outstanding and makes the
modular compare exact.

Write combining
---------------

A put store hits an open line when its window and line index match, and its
strobed bytes are merged in. Where two stores to one line overlap, the later
store's bytes win. A store that misses takes a free buffer line. When a store
that opens a line finds all ``OPEN_LINES`` open lines in use, the least
recently written one closes first. A full-line store that misses, a get and an
atomic open no line, so they close none to make room. ``OPEN_LINES`` is a
parameter of the RTL (16 in the base revision), and the testbench reads it
from there.

An open line closes when:

* a store fills all 64 of its bytes,
* no store has touched it for between T and 2T cycles, where T is
  CONTROL[15:0] (T = 0 turns idle closing off),
* it is the least recently written line and a store that opens a line finds
  all open lines in use,
* a sync, a get, an atomic or a descriptor write of its window arrives,
* in an ordered or fenced window, a store to any other line of the window
  arrives (see below),
* in the final revision, a signal store of its window arrives and this line is
  not the signal line, or a store of its window to another line arrives and
  this line is the signal line (see Signal lines).

A get or atomic store takes a buffer line of its own and closes at once, behind
any open lines of its window, which it closes first.

The engine holds 128 buffer lines. Open lines, closed lines waiting to leave
and parked lines all hold one. With none free, stores wait and
``host_wready`` falls.

Ordering
--------

Requests of one window leave the request port in the order they closed.
Requests of different windows may leave in any order. The ordering mode
decides how lines of a window close and when a request may issue.

Relaxed
  A window may have several open lines, and they close in any order. The
  header allows adaptive routing.

Ordered
  A put merges only into the youngest open line of its window. Any other
  store closes the open lines of the window, least recently written first, and
  then allocates. So an ordered window has at most one open line and its puts
  leave in store order. The header asks for minimal in-order routing.

Fenced
  As ordered, and a request issues only once every earlier request of its
  window has been acknowledged. A request that must wait is parked and does
  not hold up other windows.

A window held by a sync (see Syncs) acts as fenced for its next request.

In the final revision a window may also have a signal line, which adds a
fence to one put of the window whatever its ordering mode (see Signal lines).

For a testbench model of a relaxed window, each put carries a set of stores
to one line. For an ordered or fenced window, each put carries a run of
consecutive stores of the window to one line. In all modes, puts to one line
of one window leave in store order, and each strobed byte of a store leaves
in exactly one put unless a later store in the same put overwrote it.

Signal lines
------------

This section applies to the final revision only. The base revision ignores
the signal fields and never sends opcode 9.

A signal line lets software learn at the target that a batch of puts has
landed. The put to the signal line carries a remote counter index and an
increment, and it issues only once every earlier request of its window has
been acknowledged, so when the target adds the increment to its counter, all
the data written through the window before it is already in place. Bulk puts
of the window flow as usual, and only the signal put waits.

A store is a signal store when its window is enabled, its operation is put,
its control word has signal enable set, and the store's line index (address
bits 19:6) equals the signal line index. The control word is the one read for
that store, as for every other field. The open line that a signal store
allocates is the window's signal line. A store that merges into an open line
never changes whether it is the signal line, and a descriptor write flushes the
window's open lines, so a line always keeps the mark of its first store. For
example, with signal enable set and signal line index 0x3F in window 0x12, a
store to host address ``0x0120_0FC0`` (line 0x3F) is a signal store, and a store
to ``0x0120_0F80`` (line 0x3E) is an ordinary put.

While a window's signal line is open, it is the only open line of that window,
in every ordering mode:

* A signal store closes every other open line of its window first, least
  recently written first and one a cycle, and then allocates the signal line.
  If the signal line is already open it merges, like any store.
* A store of the window to any other line closes the open signal line first
  and then allocates.

The signal line also closes for the usual reasons (full, idle, least recently
written, or a sync, get, atomic or descriptor write of its window). So every
request of the window that was stored before the signal line leaves ahead of
it, and every request stored after it leaves behind it.

The signal line leaves as one put with opcode 9. Its header carries the
counter index (address word 45:38) in bits 59:52 and the increment (address
word 49:46) in bits 63:60, and all other fields as for a put, including the
adaptive bit of the window's ordering mode. The address word is the one in
force when the line is read for sending, as for the node, handle and offset.

The signal put issues only once the completion count of its window has reached
the number of requests of the window that issued before it. Requests, syncs
and descriptor writes of the window that come after it wait behind it and leave
once it has issued. They do not wait for its acknowledgement, unless they must
wait for their own reason (a fenced window, a held window or a second signal
put). A signal put counts as a request for every count and for syncs, and is
acknowledged like any put.

The fence counts acknowledgements whatever their status. A put acknowledged
with an error status still lets the signal put issue, so software that needs
the data in place must check REMOTE_ERRORS before it trusts the remote
counter.

Parking
-------

Up to 16 windows can have requests waiting at once. A request that may have to
wait (fenced window, held window or final-revision signal line) reserves a
parking entry as it reaches the head of the drain queue, before it reads its
data. For this a window counts as held from the cycle its sync leaves the
drain queue, so a request right behind a sync also reserves. Later requests,
syncs and descriptor writes of a window that has an entry, reserved or
parked, join the list of that entry. While no entry is free, the queue head
waits, but parked windows still wake and issue, so the engine never
deadlocks on parking.

A request that reserved an entry and then finds it can issue gives the entry
back, unless later items of its window joined it meanwhile. The entry then
stays, and the first of those items waits for the acknowledgement of the
request that issued if it must wait, or leaves at once if it need not.

A request that may wait is always parked first, unless its window already
has a ready entry with nothing in it (see below). Its entry then learns the
window's completion count from the next completion update of the window. A
window whose requests were all acknowledged before it parked gets no such
update, so the engine reads its count in a cycle in which no response is
waiting, or at most 224 cycles after the park. A fenced request of an idle
window with no responses arriving leaves at most 12 cycles later than a
relaxed one would (12 in the base revision and 11 in the final, run t2).

In the base revision a woken request goes ahead of the queue head, and the
rest of its list follows at one request a cycle while no other parked window
can go on. Once the window's wait has ended and nothing left in its list must
wait again (no sync and no request with a wait of its own), a request of the
window that need not wait stays at the head of the drain queue instead of
joining the list, and the items behind it wait with it, until the list has
drained and the entry has ended. For example, after a sync on a window that
takes a full-line store every cycle, the stores that arrived during the
sync's wait leave one a cycle, and the window's later stores follow them
at the same rate.

In the final revision a woken request waits for a cycle in which the queue
head does not need the read ports, or at most 64 cycles. Once an item has
been launched at that limit, the rest of its window's turn follows without
waiting for free cycles. While another parked window can go on, the items of
one turn wait at most 64 cycles in all. The turn then ends, and its items
already woken (at most five) follow without waiting. A turn also ends after
16 items while another parked window can go on. A window whose stores keep
joining its list after its wait has ended keeps its entry and takes one
request a cycle, also while get and atomic responses of other windows
arrive, as long as every get and atomic in flight has a tag below 128. When
the list's last item is a request that does not fence, a request of the
window that need not wait, at the head of the drain queue, leaves in the
first cycle after that item has taken D1 that no woken item of another
window takes ahead of the queue head, and the entry ends. Any other item of the window, and every item
when the last one is a descriptor write or a fenced request, stays at the
head of the drain queue with the items behind it until the entry has ended.
For example, after a sync on a put window whose stores go on while two
in every eight writes are gets to another window, the engine takes one write
a cycle once the sync has returned.

After a fenced request of a window issues as the last item of its entry, the
entry stays and follows the window's acknowledgements. The window's next
fenced request, if the entry has seen every earlier request acknowledged,
leaves at once without parking, so a fenced window that stores less often
than once per round trip keeps one write a cycle. Any other item of the
window ends that entry and waits at the queue head for one cycle, or until
the fenced request that the entry launched has issued.

When several parked windows can go on at once, they take turns, starting
from the window after the one that went last. In the base revision a turn
wakes one item while another window can go on. In the final revision a turn
takes at most 16 items of its window while another window can go on. They
wait for free cycles as above, 64 cycles in all at most, and those that
follow go one a cycle, or one in two cycles while get or atomic responses
arrive every cycle, so a turn takes at most 100 cycles. A request that can
leave waits for at most one turn of each other parked window. With all 16
entries in use, the first request of a window's list leaves at most 264
cycles after it parked in the base revision and at most 1,794 cycles in the
final revision, whatever the traffic, provided that the window's earlier
requests are acknowledged and credits come. Cycles in which no request can
issue, for want of a credit, of a free tag for a get or atomic at the head of
the packet builder, or of room under OUTSTANDING, are not counted. Measured
at the ports, where the park is not seen, the first request leaves at most
1,794 cycles after the acknowledgement of the window's last earlier request
is sampled on ``rsp_valid``, when that acknowledgement comes after the park,
because the entry then learns its count from the update that the
acknowledgement makes. Later items of the list follow at the rates above,
and a request kept at the queue head leaves as stated above once the last of
them has taken D1.

Full-line latency and rate
--------------------------

A full-line put (one beat with all 64 strobes set) to a line that is not open,
in an enabled relaxed window with no other open line in that window, with
credits in hand and no other traffic, raises ``req_valid`` at most 12 cycles
after its W handshake. Count from the ``clk`` edge that completes the W
handshake (with the AW accepted at that edge or before) to the edge at which
``req_valid`` is first sampled high for it. The design takes 8.

With enough credits and responses, the engine accepts one write beat a cycle
and sends one request a cycle, with signaling enabled in the final revision.
The sustained rate is measured with full-line writes every cycle to 16 relaxed
put windows in turn, credits every cycle and each request acknowledged within
a bounded round trip of 40 to 120 cycles. In the final revision each window
then also has a signal line once in every 64 of its lines, and the windows'
signal lines are spread evenly (window k of the 16 uses signal line index
4k), so that one signal put leaves every 64 cycles. The rate holds for any 16
windows, whether or not they share completion counter words (for example
windows 1 to 16, or windows 0, 4, 8 and so on to 60). The base revision is
measured with its own mix of windows 1 to 16, of which 1 to 12 are relaxed,
13 to 15 ordered and 16 fenced. Each INCR burst goes to a random window, 80%
of them to the relaxed windows and 19.2% to the ordered ones, each of 1 to 4
full lines, and 0.8% to the fenced window with one line, so the fenced window
stores about once in 300 cycles at random. Each request is acknowledged 16 to
64 cycles after it leaves, with 32 request credits in the fabric. A fenced
window keeps up only while it stores less often than once per round trip,
since each of its requests waits for the one before. In the base mix about a
quarter of the fenced requests come sooner than that. They wait for the
previous acknowledgement without holding up the other windows. The engine must take
one write a cycle over a steady window of at least 20,000 cycles, and takes
it over 200,000 cycles.

The rate has a limit with signaling that no design of the engine avoids.
Later requests of a window wait behind its signal put, so when the signal
lines of many windows close at once, every window may be waiting for a round
trip and the request port idles. For example, if all 16 windows of the
workload used signal line 63, about one round trip in every 1,024 cycles
would be lost, and the rate would settle near 0.9 writes a cycle at a round
trip of 120 cycles.

Configuration registers
-----------------------

The AXI4-Lite slave handles one write and one read at a time. Addresses are
byte addresses of 32-bit registers, and address bits 1:0 are ignored. On RW
registers ``cfg_axi_wstrb`` is honored per byte.

=======  =================  ======  ==========  ================================================
Address  Name               Access  Reset       Content
=======  =================  ======  ==========  ================================================
0x0000   ID                 RO      constant    [3:0] revision (1 base, 2 final), [7:4] register
                                                set, [31:8] 0x464D41
0x0004   CONTROL            RW      0x00000040  [15:0] idle close time T in cycles
0x0008   STATUS             RO      none        [0] descriptor write busy, [1] core in reset or
                                                counter sweep, [2] reset epoch
0x000C   DROPPED            RO/WC   none        [15:0] dropped responses, saturating
0x0010   OUTSTANDING        RO      none        [15:0] requests issued and not yet completed,
                                                engine-wide
0x0014   REMOTE_ERRORS      RO/WC   none        [15:0] responses with nonzero status, saturating,
                                                [17:16] status of the last of them
0x0020   DESC_WINDOW        RW      0           [7:0] window of the next descriptor write
0x0024   DESC_CTRL_LO       RW      0           control word [31:0]
0x0028   DESC_CTRL_HI       RW      0           control word [63:32]
0x0030   DESC_ADDR_0        RW      0           address word [31:0]
0x0034   DESC_ADDR_1        RW      0           address word [63:32]
0x0038   DESC_ADDR_2        RW      0           address word [95:64]
0x003C   DESC_ADDR_3        RW      0           address word [127:96]
0x0040   DESC_COMMIT        WO      none        any write starts the descriptor write
=======  =================  ======  ==========  ================================================

STATUS, DROPPED, OUTSTANDING and REMOTE_ERRORS show core state, so
``cfg_rst_n`` does not change them (see Resets). Unused register bits read 0.
DESC_CTRL_* and DESC_ADDR_* read back all 32 bits as written, including
reserved bits and the bits that a revision ignores. RO/WC registers are
cleared by any write, whatever its data and strobes, and a read accepted after
that write's B response returns the cleared count plus any counts since.
STATUS[1] reads 1 while the core is in reset or sweeping, and 0 once it runs.

ID[7:4] counts the changes to the register set after the first release. It
is 0 in releases 1.0 to 1.3 and 1 from release 1.4, which added
REMOTE_ERRORS[17:16] in metal alone, so ID reads 0x464D4101 and 0x464D4102 up
to release 1.3, and 0x464D4111 and 0x464D4112 from release 1.4. Releases
before 1.4 read REMOTE_ERRORS[17:16] as 0.

REMOTE_ERRORS[17:16] holds the status (1, 2 or 3) of the last error response,
so software can tell which error it was. An error response is one with a
nonzero status that is not dropped, which is what bits 15:0 count. In each
``clk`` cycle the field is set as follows, the first rule that applies
deciding.

#. If the core is in reset, or the clear of a write to REMOTE_ERRORS takes
   effect in that cycle, the field becomes 0, as the count does.
#. If an error response is taken in that cycle, the field takes its status.
   In the final revision two put acknowledgements can be taken in one cycle,
   and if both are error responses the field takes the status of the second,
   the later one on ``rsp_flit``.
#. Otherwise the field keeps its value. A response with status 0 and a
   dropped response leave it as it is, and it keeps following the error
   responses after the count has saturated at 0xFFFF.

So an error response that is taken in the cycle in which a clear takes
effect is neither counted nor kept in the field. The clear of a write
travels to the core as a toggle that only a reset of both domains clears,
so ``cfg_rst_n`` alone changes neither the field nor the count, and a read
accepted in the first cycle after the configuration port comes out of reset
returns both as they were, with any error responses taken since. After
``rst_n``, a read returns 0 in bits 17:0 until the first error response is
taken, which can come only after the sweep, because the fabric gets no
credit before. A stale response from before the reset is dropped and leaves
the field at 0. After ``cfg_rst_n`` alone, an error response taken in the
first ``clk`` cycle after its release sets the field as in any other cycle.

The two halves of the register are sampled at different times. The read
data is loaded at a ``cfg_clk`` edge. Bits 17:16 show the field as it was
after the ``clk`` edge before that one, and bits 15:0 show the count as it
was two ``clk`` cycles earlier still, because the count reaches the read
data through a copy on ``cfg_clk``. A read whose data is loaded within two
``clk`` cycles of a change can therefore show the field's new value beside
the count's old one. For example, a read that meets a clearing write can
return the old count with field 0, a read that meets an error response the
old count with the new status, and in the final revision the count can lag
the field by up to four error responses. A read whose data is loaded three
``clk`` cycles or more after the last change shows the two in step.

Responses:

* A read of an address not in the table returns 0 with SLVERR, and a write
  to one is ignored with SLVERR.
* A write to ID, STATUS or OUTSTANDING is ignored with SLVERR, so that
  software sees the mistake.
* A read of DESC_COMMIT returns 0 with OKAY.
* While a descriptor write is busy, writes to DESC_WINDOW, DESC_CTRL_*,
  DESC_ADDR_* and DESC_COMMIT are ignored with SLVERR. The staging registers
  hold still while busy, because the core reads them directly.

A descriptor write goes like this. Software fills the staging registers and
writes DESC_COMMIT. The write enters the ingress in the window's order with
the stores, writes the control word, closes the open lines of the window,
follows them (and any parked requests of the window) down the drain queue, and
then writes the address word. The B response to DESC_COMMIT is held until both
words are written. A new idle time in CONTROL applies from its B response on.
A line already idle across the write closes under either value.

Reset epoch
-----------

The engine keeps a one-bit epoch, sends it in each header and compares it
with each response. After an ``rst_n`` alone the epoch changes once, at the
sixth ``clk`` edge after ``rst_n`` rises (the fourth after the synchronizer
releases the core), inside the counter sweep and before any response is
taken, so responses to requests sent before the reset are recognized and
dropped. A reset of both domains clears the epoch to 0 instead, within a few
cycles of the start of the overlap. STATUS[2] reads the current epoch. It
shows the old epoch while ``rst_n`` is low, and the new one in every read
accepted 8 or more ``clk`` cycles after the sweep begins.

The synchronizers see each reset a few cycles late, so the block cannot
follow the pins exactly. Two resets whose low times at the pins overlap by
at least 2 ``clk`` cycles always count as a reset of both domains. Two
resets in which the later one falls at least 3 ``clk`` cycles after the
earlier one has risen always count as two separate resets. Between these,
either can happen, and the whole block then acts on the same outcome: the
toggles of the descriptor handshake and of the register clears and the epoch
are all set by one decision inside the block.

One bit cannot tell an epoch from the one two resets back. Responses from
before a reset must therefore be delivered or lost before the next core reset
begins, and a reset of both domains is allowed only with no response of the
engine in the fabric (as at power-up).

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. No port accepts a transfer while the logic
behind it is in reset or in the counter sweep.

Once both resets have been held for four ``cfg_clk`` cycles at power-up,
every output has a known value, and it keeps one through any later reset. This covers the
valid, ready, credit and last outputs and also the ID and response outputs
(``host_bid``, ``host_bresp``, ``host_rid``, ``cfg_axi_bresp`` and
``cfg_axi_rresp``, which reset to 0). Only the data outputs
(``host_rdata[15:0]``, ``req_flit`` and ``cfg_axi_rdata``) may be unknown
before their first transfer.

``rst_n`` alone resets the core:

* Open lines, closed lines, parked requests, outstanding syncs, pending B
  responses, tags, the request credits and the response buffer are lost.
  The host bridge and the fabric ports share ``rst_n``, so neither expects
  them back.
* The enable map is cleared, so all windows are disabled until their
  descriptors are written again. The descriptor macros keep their contents.
* The epoch changes.
* DROPPED, REMOTE_ERRORS and OUTSTANDING are cleared. Stale responses
  that arrive after the reset are then counted in DROPPED.
* After release, a 64-cycle sweep clears all issue and completion counts.
  While the core is in reset or sweeping, ``host_awready``, ``host_wready``
  and ``host_arready`` are 0, ``host_bvalid``, ``host_rvalid`` and
  ``req_valid`` are 0, and ``rsp_credit`` is not raised.
  The host ready signals rise at most 80 ``clk`` cycles after ``rst_n``
  rises, and the 8 response credits follow.
* The configuration port keeps working. A DESC_COMMIT written during the
  reset or sweep is carried out after the sweep, and its B response waits for
  it. A descriptor write that the core had started when ``rst_n`` came is
  redone from the start after the sweep. The ports cannot show whether the
  core had finished a commit before the reset, so a DESC_COMMIT whose B
  response comes after ``rst_n`` falls leaves its window either disabled or
  set up with the new descriptor, and software must write that descriptor
  again.

``cfg_rst_n`` alone resets the configuration domain:

* The AXI4-Lite port accepts nothing until its synchronizer releases, two
  ``cfg_clk`` edges after ``cfg_rst_n`` rises. Its ready signals rise at most
  4 ``cfg_clk`` cycles after ``cfg_rst_n`` rises. A transaction in progress
  is lost.
* CONTROL returns to 64 and the staging registers to 0.
* Traffic on the host, request and response ports goes on without a break.
  The counts, the epoch and the descriptors are kept.
* A descriptor write that was busy when ``cfg_rst_n`` came is still carried
  out by the core, but from staging registers that the reset may have
  cleared. If the core had not yet taken it, it writes zeros to window 0
  (which disables that window). If it had, the committed window may get a
  cleared address word. Software must write both descriptors again after
  the reset.

Both resets together reset the whole block, and the epoch becomes 0. A
descriptor write in progress is lost with its B response. This is the
power-up reset. Reset epoch above says when two resets count as one reset of
both.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Back-to-back stores to one line
     - They merge. The line allocated by the first store is open to the
       second in the next cycle, and the later store's bytes win.
   * - A store and an idle close of its line in the same cycle
     - Free. The store either merges before the close or finds the line
       closed and takes a new one. No byte is lost.
   * - A store and a flush of its line (sync, get, atomic, descriptor write)
     - A store ahead of the flush merges and leaves in the flushed line. A
       store behind it takes a new line.
   * - A descriptor write and traffic to its window
     - Each request uses the old descriptor or the new one, never a mix. Once
       a request of the window uses the new one, every later one does. Beats
       whose B response was valid at or before the ``clk`` edge of the later
       of the DESC_COMMIT AW and W handshakes use the old one, and beats whose
       AW and W handshakes both come after ``cfg_axi_bvalid`` rises for the
       commit use the new one. Requests on the old descriptor may still be
       waiting for credit when ``cfg_axi_bvalid`` rises.
   * - A descriptor write and a parked request of its window
     - The write joins the parked list and writes the address word only after
       the parked requests have issued.
   * - A sync and a parked request of its window
     - The sync joins the parked list and records N only after the parked
       requests have issued, so N counts them.
   * - Two syncs with one ID
     - R beats in acceptance order, as for all syncs.
   * - A sync, then a later put whose acknowledgement would come first
     - Cannot happen. The later put issues only once the window's completion
       count has reached the sync's N.
   * - A store to an older open line in an ordered or fenced window
     - There is no older open line. A store to another line closes the
       window's open line first, so store order holds.
   * - A signal store while other lines of its window are open (final
       revision)
     - The other lines close first, least recently written first and one a
       cycle, then the signal line is allocated. Each of them leaves before
       the signal put.
   * - A store to another line while the signal line of its window is open
       (final revision)
     - The signal line closes first, then the store allocates. The store's
       request leaves after the signal put.
   * - A signal put behind requests of its window that are queued, in flight
       or parked (final revision)
     - It waits until every one of them has issued and has been acknowledged,
       then issues. Requests of other windows pass it.
   * - A signal put behind a sync of its window (final revision)
     - The sync records N first, counting every request ahead of it. The
       signal put then issues once the count reaches its own target, which is
       at least N.
   * - A signal put and a descriptor write of its window (final revision)
     - Window order decides. A descriptor write ahead of the signal store
       flushed the window, so the signal line was allocated under the new
       control word and is sent with the new address word. A descriptor write
       behind the signal put waits behind it and the put is sent with the old
       address word.
   * - Two signal lines of one window in flight (final revision)
     - The second waits behind the first, and issues only once the first has
       issued and been acknowledged.
   * - A core reset with a signal put waiting (final revision)
     - The put is lost, like every parked request, and the epoch changes. A
       configuration reset alone leaves it waiting and it issues as usual.
   * - A signal put's completion read and a response in the same cycle (final
       revision)
     - The response waits one cycle in the response buffer and is counted. The
       put issues once the count reaches its target, whichever came first.
   * - A response and a parked request's completion read in the same cycle
     - No completion is missed. The parked request issues once the count
       reaches its target, whichever of the two came first.
   * - Two put acknowledgements of windows in one counter word (equal window
       bits 7:2, or one window) at the head of the response buffer
     - Final revision: both are counted in the same cycle, two credits are
       returned in consecutive cycles, and OUTSTANDING falls by two. Base
       revision: one a cycle.
   * - A get or atomic response and a woken request's attribute read on one
       tag table (base revision), or on one half of it (final revision)
     - The attribute read goes first. A response held back once goes before
       the next attribute read. Put acknowledgements are never held.
   * - An item of a parked window at the queue head while the window's last
       listed item is between D1 and P1 (final revision)
     - A request that need not wait leaves right behind that item if it is a
       request that does not fence, and every other item waits at the head
       until the entry has ended (two cycles while P1 is not held). A join
       in the cycle in which the last item takes D1 links behind it, and the
       entry stays.
   * - A relaxed request of a fenced window whose last fenced request has
       issued
     - The relaxed request ends the window's tracking and leaves one cycle
       later than it would have. A fenced request after it parks as usual.
   * - A sync and a request of its window right behind it
     - The request reserves a parking entry as though the window were
       already held, and leaves only once the sync's N has been reached.
   * - A fenced request that can issue, with later items of its window
       joined to its entry
     - The request issues and the entry stays with the joined items, which
       wait for its acknowledgement if they must wait.
   * - The seventeenth window that must park
     - The queue head waits for a free entry. Parked windows still wake and
       issue, which frees entries.
   * - A configuration access during a core reset
     - Accepted. A DESC_COMMIT is carried out after the sweep.
   * - A configuration access during a configuration reset
     - Not accepted. The ready signals are low from the first ``cfg_clk``
       edge of the reset.
   * - A response with a stale epoch or a free tag
     - Dropped, counted in DROPPED, and its credit is returned.
   * - A get or atomic while all tags are in use
     - It waits at the packet builder with the requests behind it.
   * - 32,767 requests outstanding
     - Issue stops until a response is counted.
   * - No request credit
     - Requests wait, the buffer lines fill up, then stores wait.
