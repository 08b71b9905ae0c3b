a2: standard-cell area
======================

Release 1.2 aims at 5% less standard-cell area than release 1.1, taps, fill
and macros apart: at most 9,670 um2 in the base revision (against 10,179.4)
and 10,303 um2 in the final one (against 10,845.4). Run a1 found registers
at 57% and 55% of that area and combinational logic at 31% and 33%. Neither
can shrink without a change to the RTL. The rows that layout can act on were
hold cells (666 and 659 um2), repair and port buffers (268 and 292), the
clock tree (227 and 217) and the clock gates (48 each).

Tries
-----

1. Hold cells at their causes (run h4). They fell from 665.6 to 325.6 um2 in
   the base revision and from 659.0 to 318.5 um2 in the final one.
2. The clock tree (run c2). Tree buffers fell from 226.7 to 159.2 um2 in the
   base, but the clock gate copies and the macro clock gates added 85 um2, so
   tree and gates together went from 274.7 to 292.3 um2.
3. Power and area recovery with the spare setup slack. In the clock tree
   stage, after setup repair, ``repair_timing -recover_power 100`` was run with
   a setup margin of 30 and of 45 ps on the base revision. Neither changed the
   area (15,498 and 15,500 um2 with macros, against 15,500 without it),
   because the setup repair before it already sizes every cell for slack and
   area together and left nothing to take back. It was not adopted.
4. The 48-entry drain queue (run w3), the only change of the size that the
   aim needs, saves about 5,800 cells but fails the base revision's sustained
   workload and stays out.

The kit's RVT cells were not allowed. Run a1 found 0.1 mW of cell leakage in
all at the workload, so a slower threshold voltage has almost nothing to
recover, and its cells are no smaller.

Synthesis for area was not tried. The synthesis tool's own figures give a
goal of area 0.4% less area than its balanced goal, about 40 um2 of logic
here.

Result
------

From ``scripts/area_kinds.py`` on the routed DEF of the layouts built from a
clean clone for release 1.2 (``make figures``):

=============================  =================  =================  =================  =================
Kind (um2)                     Base, 1.1 (a1)     Base, 1.2          Final, 1.1 (a1)    Final, 1.2
=============================  =================  =================  =================  =================
Combinational logic            3,126.5            3,141.5            3,578.3            3,596.7
Registers                      5,769.8            5,780.0            5,973.8            5,987.8
Clock tree buffers             226.7              159.2              216.7              168.4
Clock gates                    48.0               133.1              48.0               133.1
Hold cells                     665.6              325.6              659.0              318.5
Repair and port buffers        267.5              278.3              291.5              317.8
Spare cells                    59.8               59.9               66.1               66.3
Tie cells                      15.4               15.4               11.9               11.9
Standard cells                 10,179.4           9,892.9            10,845.4           10,600.5
Change                                            -2.8%                                 -2.3%
=============================  =================  =================  =================  =================

The area falls by 2.8% and 2.3%, short of 5%. What limits it is that 88% of
the area is registers and logic that the RTL fixes, and the port buffers,
one on every switching port, which sign-off requires. The aim stays open in
``signoff/pending`` with these figures.

The registers grew by 10 um2 from release 1.1 because repair sized more scan
flops up (in the base revision 755 above ``SDFHx1``, against 342). Which of
the setup and hold repairs did so was not read.
