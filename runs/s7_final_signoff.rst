s7: the final revision signed off with the wake fix, spare cells and the ECO stage
==================================================================================

This run judged the ECO stage's first form, which also padded hold ends that
met its margin narrowly (run h3). The released layout has about 1,500 fewer
hold cells and was signed off in the release run r3. The figures of this run
are those that ``runs/signoff.csv`` records, and the release run's lie within
2% of them.

The final revision was laid out again from the base's floorplan database with
the flow of release 1.1 (spare cells, macros on the M5 tracks, the route
stage's repair at 10 ps and the ECO stage, run h3) and with the RTL patch of
run w2, whose wake pick takes turns. ``signoff run signoff/contagem_fma.toml
-D variant=final -j 4 --record`` judged that layout on the files of commit
25baf55 and wrote its figures into ``runs/signoff.csv`` (commit 7e263ce). It
took 61 minutes. The project's own checks had run on the same layout just
before.

::

    PASS  structure    7 of 7 items passed, 74 s
    PASS  frozen       4 of 4 items passed, 484 s
    PASS  lvs          7 of 7 items passed, 670 s
    PASS  equiv        6 of 6 items passed, 1187 s
    PASS  bench        16 of 16 items passed, 1243 s
    PASS  slack        42 of 42 items passed, 1516 s
    PASS  gatesim      24 of 24 items passed, 2952 s
    PASS  drc          3 of 3 items passed, 3205 s
    PASS  mutants      2 of 2 items passed, 3620 s
            note: survivor 104 (control): fma_packet_builder.sv:296: '!core_busy' stuck at 1 in 'q_head_valid && !core_busy'
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS contagem_fma-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    SCAN SHIFT PASS: 32 chains, 1084 shifts, 18321 scan_out bits and every position at every shift
    RESET X PASS: both core cfg
    floorplan check: 0 failures
    PIN MATCH PASS: build/final/final/contagem_fma.def keeps the outline and every pin of build/base/final/contagem_fma.def

The frozen check found no change in ports, pins, pin order and outline
against the base of run s6. Its first attempt, together with the release
bars, stopped at once, because a ``--release`` run cannot also record
(``SIGNOFF ERROR: CI and releases compare figures with the record``), and a
second one failed the design check because the bench had 13 runs, one more
than sign-off allows, before ``test=wake_turns`` was chained after
``test=fence``.

=================================  ==================  ==================
Figure                             s5 (release 1.0)    s7
=================================  ==================  ==================
Setup at SS, func (ps)             +45.5               +73.1
Hold at FF, func and shift (ps)    +4.8                +14.4
Hold at SS (ps)                    +23.0               +30.2
Shift setup at SS (ps)             +1,608              +1,640
Port skew (ps)                     9.9                 11.9
Synthesized cells                  51,787              51,873
Cells after routing, taps apart    63,461              67,714
Cell area (um2), utilization       10,663.3, 51.3%     10,937.5, 52.6%
Wire length (um)                   508,570             511,731
Power at the workload (mW)         157.7               158.1
Static drop, VDD and VSS           1.54%, 1.33%        1.54%, 1.33%
Requests per cycle (workload)      0.999               1.000
Mutants, all and control           100%, 95%           100%, 95%
=================================  ==================  ==================

The wake pick adds 86 synthesized cells, and the 42 spare flops join the
chains, so the chains hold 16,399 flops (29 of 534, one of 533 and two of
190). The single surviving control mutant is the one of run s5, which no
test at the ports can reach.

Not checked here: the workload over 200,000 cycles on the netlists, which
only the RTL ran (runs w1 and w2), and the DRC deck beyond the 59 of 294
windows that it draws.
