s11: whole sign-off of the final revision, release 1.3
======================================================

The final revision with the RTL of release 1.3 (run t1: its probe lane and
wake path as before, now with tracking entries, turns of at most 16 items,
forced turns ahead of the queue head, the deferred completion read and the
tag table rule) was laid out from the base revision's floorplan database of
run s10 with the same scripts, from a clean clone of commit d3fb702, and
signed off whole with ``--record`` right after run s10
(``make VARIANT=final revision-signoff SIGNOFF_FLAGS=--record``, 60
minutes with the layout already built, which took 3.5 minutes). Its figures
are in ``runs/signoff.csv``. The routed DEF has SHA-256 3afa15be589878d1.

::

    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 14 (all): fma_packet_builder.sv:1132: bit 2 of the value after
            'read_entry = ENTRY_BITS'(entry);' inverted, in the logic of u_packet_builder.read_entry
            note: survivor 16 (all): fma_packet_builder.sv:510: bit 0 of a constant inverted in
            'wake_select_items + 4'd1', in the logic of u_packet_builder.wake_select_items
            note: survivor 24 (all): fma_packet_builder.sv:932: bit 1 of a constant inverted in
            'entry_target[entry]', in the logic of u_packet_builder.entry_target_reached
            note: survivor 104 (control): fma_packet_builder.sv:340: '!core_busy' stuck at 1 in
            'q_head_valid && !core_busy', in the logic of u_packet_builder.q_wants_main
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS contagem_fma-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks after it passed too: scan shift through all 32
chains (190 to 536 flops) and its failing case, the four-state reset check and its
failing case, the floorplan and scan check, the pin and outline match against
the base's routed layout of run s10 (``make pin-match``) and the pin table
check against release 1.2 (``make pin-table``), each with its failing case.

==================================  ==================  ==================  ==================
Figure                              Release 1.2 (s9)    Release 1.3 (s11)   Aim of release 1.3
==================================  ==================  ==================  ==================
Setup, func at SS (ps)              +79.7               +65.3               at least +48
Hold at FF, func and shift (ps)     +11.5               +12.7               at least +10
Hold at SS (ps)                     +26.2               +27.1               met
Power at the workload (mW)          145.8               146.2               at most 150.1
Standard-cell area (um2)            10,600.5            10,769.2 (+1.6%)    at most 10,812.5
Hold cells                          4,215               4,763               at most 4,697
SLVT share of cells                 2.4%                2.1%                at most 32%
Static drop, VDD and VSS            1.49%, 1.11%        1.50%, 1.11%        at most 2%
Cells after routing                 61,096              63,403
Registers                           16,361              16,420
Clock latency at SS, registers (ps) 204 to 229          197.2 to 225.3
Port register spread, SS (ps)       10.0                12.5
==================================  ==================  ==================  ==================

Every aim of release 1.3 for the final revision holds but one. The final
revision holds 4,763 hold cells against 4,697. By the cause script of run h4
(``scripts/hold_cells.tcl``), 1,987 sit on functional inputs launched at a
port, against 1,556 in release 1.2, while the macro inputs fell from 1,188 to
1,121. Tracing each hold cell back to its source in the routed netlist puts
1,478 on the host write data inputs, against 1,124 in release 1.2's final
revision, 1,527 in release 1.2's base and 864 in release 1.3's base, so this
class moves by about 400 cells between layouts of either revision. The clock
trees of release 1.2 and 1.3 reach the registers at FF within 2 ps of each
other at every level. A trial that let the route stage's hold repair use the
hold delay cells, as the clock tree stage does, ended the route stage with
4,798 hold cells against 4,754, so it was not adopted. The miss stands in
``signoff/pending`` (``hold_cells``).

The testbench of this run is that of commit d3fb702, before the review cases
of run t2. Three mutants of all survive here (14, 16 and 24) where release
1.2 had one, and the control survivor 104 is the one that run u1 proved
equivalent in release 1.2's RTL. With the review cases, CI at commit 7944680
catches 16 too, and coverage there is 99.36% of lines (99.16% in release 1.2)
and 98.38% of branches (98.43%). Mutant 14 inverts a bit of the deferred
read's entry pick and mutant 24 a bit of the target compare's entry index,
and both need a better test or a proof with ``make mutant-equiv``.
