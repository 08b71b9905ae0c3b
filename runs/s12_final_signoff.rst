s12: whole sign-off of the final revision, release 1.3, hold repair on extracted wires
=====================================================================================

The final revision of release 1.3 was laid out again with the route stage of
run h5, which repairs hold only on extracted parasitics, from a clean clone of
commit 505af64, and signed off whole with ``--record``
(``make VARIANT=final revision-signoff SIGNOFF_FLAGS=--record``, which built
the base revision's layout first for the frozen check). RTL, testbench,
floorplan and every other script are those of runs s10 and s11. The sign-off
took 72 minutes beside other work, and its figures replace run s11's in
``runs/signoff.csv``. The routed DEF has SHA-256 ef366613622b7ee6.

::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            note: survivor 14 (all): fma_packet_builder.sv:1132: bit 2 of the value after
            'read_entry = ENTRY_BITS'(entry);' inverted, in the logic of u_packet_builder.read_entry
            note: survivor 24 (all): fma_packet_builder.sv:932: bit 1 of a constant inverted in
            'entry_target[entry]', in the logic of u_packet_builder.entry_target_reached
            note: survivor 104 (control): fma_packet_builder.sv:340: '!core_busy' stuck at 1 in
            'q_head_valid && !core_busy', in the logic of u_packet_builder.q_wants_main
    SIGNOFF PASS contagem_fma-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed after it: scan shift through all 32 chains
(190 to 536 flops) and its failing case, the four-state reset check and its
failing case, the floorplan and scan check, the pin and outline match against
the base's layout of this clone (``make pin-match``) and the pin table of
release 1.2 (``make pin-table``), each with its failing case.

======================================  ==================  ==================  ==================
Figure                                  Run s11             Run s12             Aim of release 1.3
======================================  ==================  ==================  ==================
Setup, func at SS (ps)                  +65.3               +63.0               at least +48
Hold at FF, func and shift (ps)         +12.7               +12.8               at least +10
Hold at SS (ps)                         +27.1               +29.2               met
Power at the workload (mW)              146.2               146.0               at most 150.1
Standard-cell area (um2)                10,769.2 (+1.6%)    10,716.5 (+1.1%)    at most 10,812.5
Hold cells                              4,763               4,302               at most 4,697
SLVT share of cells                     2.1%                2.1%                at most 32%
Static drop, VDD and VSS                1.50%, 1.11%        1.50%, 1.11%        at most 2%
Cells after routing                     63,403              62,943
Utilization after routing               51.8%               51.5%
Clock latency at SS, registers (ps)     197.2 to 225.3      197.0 to 225.5
Port register spread, SS (ps)           12.5                12.6
======================================  ==================  ==================  ==================

Hold cells are counted in the routed netlist (``HB`` cells and cells named
by hold repair), the SLVT share by ``scripts/vt_mix.py``, utilization by
``scripts/utilization.py`` and the clock latency by the finishing stage's
clock report. Every aim of release 1.3 for the final revision now holds. The
bench is that of commit 505af64, so mutants 14 and 24 still survive and
coverage is as in CI at commit 7944680.
