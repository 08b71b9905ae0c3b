s9: whole sign-off of the final revision, release 1.2
=====================================================

The final revision of release 1.2 was built from the same clean clone of
commit 71003b7 as run s8, on the base revision's floorplan, and signed off
whole with ``--record`` in the second half of ``make signoff
SIGNOFF_FLAGS=--record``. Its figures are in ``runs/signoff.csv``. The routed
DEF has SHA-256 bb05a84dcf25b73d.

::

    PASS  frozen       4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 30 (all): ../build/final/src/rtl/fma_packet_builder.sv:107: 'kind == QK_GET'
            stuck at 0 in 'kind == QK_PUT || kind == QK_GET', in the logic of u_packet_builder.wcb_read_enable
            note: survivor 104 (control): ../build/final/src/rtl/fma_packet_builder.sv:296: '!core_busy'
            stuck at 1 in 'q_head_valid && !core_busy', in the logic of u_packet_builder.q_wants_main
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS contagem_fma-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change to the ports, pins, pin order and outline
of the base layout of run s8.

==================================  ==================  ==================
Figure                              Release 1.1 (r3)    Release 1.2 (s9)
==================================  ==================  ==================
Setup, func at SS (ps)              +73.1               +79.7
Hold at FF, func and shift (ps)     +11.9               +11.5
Hold at SS (ps)                     +29.6               +26.2
Power at the workload (mW)          158.0               145.8
Standard-cell area (um2)            10,845.4            10,600.5
Cells after routing                 66,133              61,096
Synthesized cells                   51,873              51,818
Clock latency, mean at SS (ps)      268.2               224.0
Clock skew (ps)                     22.0                24.5
Port register spread, SS (ps)       11.9                10.0
Clock slew at TT (ps)               34.9                37.0
Static drop, VDD and VSS            1.54%, 1.33%        1.49%, 1.11%
Mutants caught, all and control     100%, 95.0%         96.7%, 95.0%
==================================  ==================  ==================

The power goal of 150.1 mW holds, and the port register spread is within
release 1.1's. Survivor 30 is the final revision's copy of the base's
survivor 26, the repeated buffer read while P1 holds a request, which the
gated macro port makes invisible at the ports (run s8). Survivor 104 is that
of run s5, which no test at the ports can reach.

The own checks of the final revision first failed in this run, on the failing
case of the scan shift check: ``tests/cases/scan_bad.py`` swaps two links of
chain 7 and found them by the escaped names of the netlist, while chain 7 now
holds a spare flop, whose plain name it missed. The script now finds plain
names too, and the own checks then passed on the same layout: scan shift
through all 32 chains (190 to 534 flops) with its failing case, the reset
check with its failing case, the floorplan and scan check, and the pin match
(PIN MATCH PASS) with its two failing cases.
