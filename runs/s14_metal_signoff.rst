s14 and s15: whole sign-off of the metal layouts
=================================================

Case
----

The metal stage of run l1 gave a layout of each revision from release 1.3's
routed layouts. These runs are the first whole sign-offs of them in the
working tree: s14 of the base revision and s15 of the final revision, with
``signoff run signoff/contagem_fma.toml -D variant=base-metal`` (and
``final-metal``), each in its own output folder.

What they found
---------------

The base revision needed three whole runs under the name s14. The first
failed at ``equiv`` and ``rtl``, whose register pairing found no partner for
the two spare flops, and at the bench and power runs, since the bench patch
with the new ID was not yet in. The second, with the flops renamed, failed
at ``frozen`` (the renamed flops counted as removed), at ``rtl`` and at
``gatesim``, which exposed the saturation fault of run l1. The third, on the
table that builds the update from the head's acceptance, passed every check
but ``record``, which had no rows yet::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  record       runs/signoff.csv has no row for contagem_fma-base-metal
    SIGNOFF FAIL contagem_fma-base-metal (not signed off): 29 passed; failed: record

Its figures were written into ``runs/signoff.csv`` as the base metal
revision's rows. A partial run of the final revision (``--only
frozen,equiv,rtl,gatesim``) passed on the table before the slew fix of run
l1, and s15 then ran whole with ``--record`` on the last table::

    SIGNOFF PASS contagem_fma-final-metal: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

The own checks passed on both layouts in the working tree: the scan shift
through all 32 chains (1,054 and 1,088 shifts) with both used spare flops in
their chains under their new names, the four-state reset check with two
reads of REMOTE_ERRORS a case, the floorplan check, the pin table, the pin
match of the final revision against the base metal layout, the GDS layer
comparison, and each failing case.

Figures
-------

================================  ===============  ==============================================  ===============  ===============
Figure                            Base 1.3 (r6)    Base 1.4 (s14) Final 1.3 (r6) Final 1.4 (s15)
================================  ===============  ==============================================  ===============  ===============
Setup at SS, func (ps)            +64.1            +64.1                                           +63.0            +62.9
Hold at FF, both modes (ps)       +11.7            +12.3                                           +12.8            +12.8
Hold at SS (ps)                   +16.9            +17.7                                           +29.2            +29.5
Power at the workload (mW)        143.5            143.5                                           146.0            146.1
Static drop, VDD (%)              1.51             1.51                                            1.50             1.50
Wire length (um)                  497,622          499,314                                         554,542          559,325
Nets rerouted                     -                83                                              -                141
Cells moved, resized              -                0                                               -                0
Lines and branches covered (%)    99.76, 99.64     99.76, 99.65                                    99.79, 99.51     99.79, 99.68
Mutants caught, all and control   29/30, 20/20     29/30, 20/20                                    30/30, 19/20     30/30, 19/20
================================  ===============  ==============================================  ===============  ===============

The frozen check counts the two renamed spare flops as cells added and
removed, and they stand under ``except``. The final revision's control
mutants were 19 of 20 in release 1.3 too: the survivor is mutant 104, which
run u1 proved equivalent at the ports on release 1.2's RTL.

What failed or went unchecked
-----------------------------

The base revision's rows were copied from the third s14 run's report, since
that run did not record them itself. Mutant 104 was tried again on release
1.4's final RTL (``make VARIANT=final-metal mutant-equiv
MUTANT=launch_busy_final MUTANT_REVISION=final MUTANT_SECONDS=1500``), and
its 40-cycle search ran out of time undecided, so its equivalence rests on
run u1's proof on release 1.2's RTL.
