s17: whole sign-off of release 1.6's final revision in the working tree
=======================================================================

Case
----

Release 1.6 changes the final revision's packet builder (run t5), so the
final revision was synthesized and laid out again from ``rtl/`` and
``eco/rtl.patch`` on the base's floorplan, in the outline and with the pins
of the earlier releases, and signed off in the working tree with ``make
VARIANT=final revision-signoff`` at eight sign-off threads. The base
revision's RTL did not change, and its layout, rebuilt from the same files,
is release 1.5's.

What it found
-------------

The first whole run passed every check but ``record``, whose final rows
still came from release 1.5's layout::

    FAIL  record       17 of 19 items passed, 0 s
        fail excepted_endpoints: 5212, recorded as 5116 (within 0.02)
        fail synth_cells: 54362, recorded as 53240 (within 1.06e+03)

The new drain mark, the per-entry node of the last item that waits again and
the launch behind a list's last item add 1,122 cells after synthesis, and
the extra registers add 96 timed endpoints under the multicycle paths of the
configuration transfers. The run took 49 minutes, against 27 in run s16. The
time went to the exceptions check, which the clocks, sdc and constrained
checks waited for and which ended 47 minutes into the run; its cause was
not looked into. A second whole run with ``--record`` alone, 52 minutes,
gave the same figures and wrote the final rows of ``runs/signoff.csv``::

    SIGNOFF PASS contagem_fma-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed in both runs: the scan shift through all 32 chains
(1,102 shifts) and its failing case, the four-state reset check and its
failing case, the floorplan check, the pin table and its failing case, the
pin and outline match against the base and its two failing cases, and the
views with their reading.

Figures
-------

=================================  ======================  ======================
Figure                             Final, release 1.6      Final, release 1.5 (s16)
=================================  ======================  ======================
Setup at SS, func                  +70.9 ps                +72.8 ps
Hold at FF and at SS               +12.7 and +31.1 ps      +11.3 and +20.3 ps
Scan shift setup at SS             +1,678 ps               +1,614 ps
Port register spread               9.8 ps                  13.8 ps
``clk`` latency, at most           222.7 ps                218.6 ps
Cells after synthesis              54,362                  53,240
Cells after routing                64,535                  61,891
Standard-cell area                 10,883.4 um2            10,682.8 um2
Power at the workload              146.4 mW                145.9 mW
Static drop                        1.50%                   1.50%
Lines and branches covered         99.79% and 99.69%       99.79% and 99.68%
Mutants caught (control)           30 of 30 (19 of 20)     30 of 30 (19 of 20)
SLVT share, placed                 4.5%                    5.4%
Utilization, routed                52.3%                   51.3%
Longest scan chain                 543 flops               537 flops
=================================  ======================  ======================

The final revision's port spread now meets release 1.1's 11.9 ps, so its
pending row is gone. The cell area grew by 200.6 um2 and stays open in
``signoff/pending``, and the ``clk`` latency grew by 4.1 ps. The worst hold
end at FF is now a scan link from a spare flop to a packet builder
register's scan input. The surviving control mutant is still
``launch_busy_final``.

Not run here: the long workloads and CI, which ran on their own (runs t5 and
r9).
