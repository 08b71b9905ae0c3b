Run t5: RTL of release 1.6
==========================

In release 1.5's final revision a window whose stores go on after a sync or a
signal put keeps its parking entry. Every later put of the window joins the
list at the queue head and is woken again, and the wake's attribute read
shares the tag table's read port with get and atomic responses. A woken item
takes D1 only in a cycle that the queue head leaves free, so when a free
cycle comes while its read is still held back by a get response, the cycle
is lost. At one write a cycle nothing makes it up, the list grows, and the
host is held to a lower rate for as long as the stream goes on.

The case
--------

``stream_gets`` (in ``test=combining,then=single_tag,stream_gets`` of the
base and ``test=signal,then=signal_traffic,stream_gets`` of the final
revision) sends one full line a cycle, the first 2, 4 or 6 of every eight to
relaxed get window 0x41 and the rest to relaxed put window 0x40, with 63
credits returned 1 or 2 cycles after each flit and responses 20 to 40 cycles
after each request. After 2,000 cycles it syncs the put window or the get
window, or in the final revision the put window's signal line comes up, and
it measures 4,000 cycles from 500 cycles after the sync returned or the
signal put left. Release 1.5's final RTL with the new bench, in Verilator,
with the bench's stop on failure taken out so that every round runs:

====================================  ============  ============  ============
Round (gets in 8 writes)              2             4             6
====================================  ============  ============  ============
sync of window 0x40                   0.932         0.971         0.949
sync of window 0x41                   1.000         0.980         0.683
signal put of window 0x40             0.936         0.966         0.945
====================================  ============  ============  ============

The base revision passes its six sync rounds at 1.000, because its hold at
the queue head drains the list once and the window's requests then launch
from the queue.

The mend
--------

An entry whose attribute read gives way to a get or atomic response is
marked to drain, and the mark stays until the entry ends. While a marked
entry's list holds nothing that waits again, a request of its window that
need not wait stays at the queue head, as in the base revision. When the
list's last item leaves D1 as a request that does not fence, a request of
the window that need not wait launches right behind it as an ordinary
request, and any other item of the window waits until the entry has ended,
so the two cycles between the last item's D1 and its exit at P1 are not
lost. Counted inside the design over the three put-window sync rounds and the
three signal rounds, the queue head was kept for 211 cycles in all, and after
each drain the window's puts launched from the queue.

Attempts that were dropped
--------------------------

The hold for every entry, with the launch behind the last item, passes
``stream_gets`` but takes the signaling workload to 0.919 writes a cycle. A
count in the simulator showed that the standing lists are what keeps that
workload at one write a cycle: with them, a signal put's probe and every
join leave D1 to a woken item of some list (17 and 3 idle D1 cycles of that
kind in 22,000). With every list drained, 1,355 joins and 305 probes found no
woken item and left D1 idle, and the 1,757 held cycles cost the queue a
cycle each. The mark limits the drain to the contention that loses cycles.

The review's proposal for row RP-1, to send the rest of every turn ahead of
the queue head after its first launch, took the signaling workload to 0.934
(1,190 joins and 245 probes with D1 idle), so it stays out and the bound is
stated with its condition in the interface specification.

Results
-------

=============================================  =============  =============
Run                                            Release 1.5    Release 1.6
=============================================  =============  =============
``stream_gets``, final, nine rounds            8 fail         9 pass
``stream_gets``, base, six rounds              6 pass         6 pass
bench runs, both revisions, both simulators    not run        all pass
long workloads, 200,000 cycles, 48 runs        48 pass        48 pass
final workload, writes a cycle                 1.000          1.000
final lines and branches covered (%)           99.79/99.68    99.79/99.69
base lines and branches covered (%)            99.77/99.66    99.77/99.66
final mutants, all and control                 30/30 19/20    30/30 19/20
base mutants, all and control                  30/30 20/20    30/30 20/20
=============================================  =============  =============

The surviving control mutant is still ``launch_busy_final``. The bench and
long-workload runs took the working tree at the commits of this change; the
coverage and mutant figures come from ``make check-design`` of both
revisions. The Murphi pipeline model does not have the drain mark or the
launch behind the last item, and was not run.
