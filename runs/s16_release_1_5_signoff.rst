s16: whole sign-off of release 1.5 in the working tree
======================================================

Case
----

Release 1.5 changes the RTL of both revisions (run t4), so both were
synthesized and laid out again from ``rtl/`` and ``eco/rtl.patch``, in the
outline and with the pins of the earlier releases, and signed off in the
working tree with ``make VARIANT=base revision-signoff`` (then ``final``),
at eight sign-off threads. A layout takes about two minutes from synthesis
to the GDS.

What it found
-------------

The first whole run of the base revision, before its wake path changed, was
made with the release bars. Every check passed but ``record``, whose figures
still came from release 1.4's metal layouts::

    FAIL  record       17 of 19 items passed
        fail excepted_endpoints: 4940, recorded as 4904 (within 0.02)
        fail wire_length_um: 5.0894e+05, recorded as 4.9762e+05 (within 9.95e+03)

A run with both ``--release`` and ``--record`` is refused (``CI and
releases compare figures with the record; write it in a run of its own``).
After the base revision took the final revision's following wake, both
revisions were laid out again and signed off with ``--record`` alone, the
base in 30 minutes and the final in 27 minutes, and both record files were
committed::

    SIGNOFF PASS contagem_fma-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS contagem_fma-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed in both runs: the scan shift through all 32 chains
and its failing case, the four-state reset check and its failing case, the
floorplan check, the pin table and its failing case, the pin and outline
match of the final revision against the base and its two failing cases, and
the views with their reading.

Figures
-------

=================================  ======================  ======================  =====================
Figure                             Base                    Final                   Release 1.4 (r7)
=================================  ======================  ======================  =====================
Setup at SS, func                  +66.7 ps                +72.8 ps                +64.1 and +62.9 ps
Hold at FF and at SS               +12.4 and +36.3 ps      +11.3 and +20.3 ps      +12.3 and +12.8 ps
Scan shift setup at SS             +1,617 ps               +1,614 ps               +1,687 and +1,627 ps
Port register spread               9.6 ps                  13.8 ps                 15.2 and 12.5 ps
``clk`` latency, at most           224.7 ps                218.6 ps                225.5 ps
Cells after routing                60,672                  61,891                  57,917 and 62,943
Standard-cell area                 10,383.5 um2            10,682.8 um2            10,004 and 10,717 um2
Power at the workload              144.4 mW                145.9 mW                143.5 and 146.1 mW
Static drop                        1.51%                   1.50%                   1.51% and 1.50%
Lines and branches covered         99.77% and 99.66%       99.79% and 99.68%       99.76/99.65, 99.79/99.68
Mutants caught (control)           30 of 30 (20 of 20)     30 of 30 (19 of 20)     29/30 and 30/30
SLVT share, placed                 4.8%                    5.4%                    3.1% and 2.1%
Utilization, routed                49.9%                   51.3%                   48.1% and 51.5%
=================================  ======================  ======================  =====================

The base revision's cells grew by about 380 um2 over release 1.4, most of it
the wake path's queue of three woken items, the per-entry item counts and
the hold's per-entry node, so the cell area aim of ``signoff/pending`` stays
open. The final revision's cells fell by about 1,000, since its new layout
needed fewer repair buffers. The base revision's port spread now meets
release 1.1's 9.9 ps, and the final revision's does not. The final revision's
only surviving control mutant is ``launch_busy_final``, which run u1 proved
equivalent at the ports on release 1.2's RTL. The base revision's mutant 29
of release 1.4 is not in this draw, which changed with the RTL.

Not run here: the long workloads and CI, which ran on their own (runs t4 and
r8).
