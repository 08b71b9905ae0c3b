s18: whole sign-off of release 1.7's final revision in the working tree
=======================================================================

Case
----

Release 1.7 changes the final revision's packet builder and response unit
(run t6), so the final revision was synthesized and laid out again from
``rtl/`` and ``eco/rtl.patch`` on the base's floorplan, in the outline and
with the pins of the earlier releases, and signed off in the working tree
with ``make VARIANT=final revision-signoff SIGNOFF_FLAGS=--record`` at eight
sign-off threads, at commit eefb69b. The base revision did not change.

What it found
-------------

A first whole run, on the RTL before the change of row RT-1, was stopped
once that change was made. A second one, on the layout of commit d587019,
failed the design check, because the two new bench cases had a line of their
own::

    FAIL  design       13 of 14 items passed, 182 s
        fail bench/runs: 13 runs (at most 12)

The cases were moved to the end of two existing lines (commit eefb69b), and
the layout did not change. The third run passed and wrote the final rows of
``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed, 1105 s
    PASS  mutants      2 of 2 items passed, 1867 s
        note: survivor 105 (control): ...fma_packet_builder.sv:362: '!core_busy' stuck at 1 in 'q_head_valid && !core_busy', in the logic of u_packet_builder.q_wants_main
    SIGNOFF PASS contagem_fma-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It took 40 minutes, of which the exceptions check, which the clocks, sdc and
constrained checks wait for, took the last 9. Every own check passed: the
scan shift through all 32 chains (1,090 shifts) and its failing case, the
four-state reset check and its failing case, the floorplan check, the pin
table and its failing case, the pin and outline match against the base and
its two failing cases, and the views with their reading.

Figures
-------

=================================  ======================  ======================
Figure                             Final, release 1.7      Final, release 1.6 (s17)
=================================  ======================  ======================
Setup at SS, func                  +68.3 ps                +70.9 ps
Hold at FF and at SS               +12.1 and +21.0 ps      +12.7 and +31.1 ps
Scan shift setup at SS             +1,633 ps               +1,678 ps
Port register spread               10.3 ps                 9.8 ps
``clk`` latency, at most           223.9 ps                222.7 ps
Cells after synthesis              53,604                  54,362
Cells after routing                62,901                  64,535
Standard-cell area                 10,743.1 um2            10,883.4 um2
Utilization, routed                51.6%                   52.3%
Power at the workload              145.9 mW                146.4 mW
Static drop, VDD and VSS           1.50% and 1.11%         1.50% and 1.11%
Lines and branches covered         99.79% and 99.69%       99.79% and 99.69%
Mutants caught (control)           30 of 30 (19 of 20)     30 of 30 (19 of 20)
SLVT share, placed                 5.9%                    4.5%
``req_valid`` clock-to-output, SS  302.6 ps                336.8 ps
=================================  ======================  ======================

Without the drain mark the final revision has 758 fewer cells after
synthesis and 140.3 um2 less standard-cell area, and the separate read
addresses and the turn budget add little. The worst setup path at SS runs
inside the line tracker, and the hold minimum at FF is a host write data
input. The ECO stage added 289 hold buffers and resized three
cells. The SRAM timing views are typical only and the macro powers are the
specification's estimates, so paths into the macros, power and the static
drop are estimates.
