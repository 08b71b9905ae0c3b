f2: the base revision signed off
================================

The layout of f1 was rebuilt from a clean clone of commit 272b0c6 with
``make final gds``. Synthesis, the placed DEF and the final DEF came out byte
for byte the same as those of f1 (SHA-256 of the final DEF begins
802225904c2d322f), so every result of f1 follows from committed files. With
the pending list empty, ``signoff run signoff/contagem_fma.toml -j 4`` then ran
on that layout and took 55 minutes::

  PASS  slack        42 of 42 items passed, 1154 s
  PASS  clocks       16 of 16 items passed, 3017 s
  PASS  drc          3 of 3 items passed, 3009 s
  PASS  lvs          7 of 7 items passed, 440 s
  PASS  ir           2 of 2 items passed, 1972 s
  PASS  mutants      2 of 2 items passed, 3262 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS contagem_fma-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
Setup, func at SS                      +80.4 ps
Hold, func at FF and SS                +5.3 ps and +17.0 ps
Setup, shift at SS                     +1,640 ps
Clock skew at the port registers       24.5 ps (register latency 254 ps at SS)
Port skew                              11.9 ps
Clock slew at typical                  34.5 ps
Static drop, VDD                       1.54%
Power at the workload                  153 mW (macro powers are the specification's)
Router violations, DRC beyond stock    0 and 0 (44,581 stock markers)
Mutants caught                         93.3% of 30, 100% of 20 in control logic
Coverage                               99.7% of lines, 99.4% of branches
Writes per cycle, full-line latency    1.000 and 8 cycles
=====================================  ==========================

The project's own checks ran on the final netlist of the rebuilt clone with
``make -k scan-shift scan-shift-bad reset-x reset-x-bad`` in 16 s: the scan
shift passed through all 32 chains (17,700 scan_out bits and every position at
every shift) and failed on its damaged copy, and the reset check passed for
both resets, the core reset alone and the configuration reset alone, and
failed on its damaged copy. The figures match f1 within the 2% of the record
check.

Not run here: ``make signoff`` as one command from the clean clone. Its parts
ran separately, the layout rebuild in the clone and the sign-off command on the
identical files in the working tree. The DRC deck ran on 59 of the die's 294
windows, as it does on every run, so the other windows are unchecked.
