m1: the final revision's outline and pins against the base
==========================================================

The final revision must keep the die, the core and every pin of the signed-off
base. ``make pin-match`` compares the routed DEF of the final revision with
that of the base, die and core first and then each pin by name: direction,
layers, shapes, position and orientation, the edge it touches and its place in
the order along that edge.

The layouts compared now are the base of run s4, rebuilt with the scan chains
in leaf order (DEF SHA-256 ccd694bfa503ad3a), and layout 2 of run q1 for the
final revision (SHA-256 f4d98a5de64dd80c), which is the layout that run s5
signs off. The output is kept beside this record (``m1_pin_match.txt``)::

  die 202.446 x 135.540 um, core (1.080 1.080 201.366 134.460) um
  2,174 signal pins (1,990 south, 184 north) and 2 supply pins (VDD VSS) with the same direction, layers, shapes, positions, edges and order
  PIN MATCH PASS: build/final/final/contagem_fma.def keeps the outline and every pin of build/base/final/contagem_fma.def

The two DEFs differ, so the match is not the trivial one of a copy. The
floorplan of the final revision copies die, rows and pins from the base's
floorplan database, and every layout so far has matched. Before the base was
rebuilt, the same comparison passed against the f2 base on both layouts of run
q1 and on an earlier one from the RTL patch after 8ddcfaf. The frozen check of
sign-off run s5 compares
ports, pins, pin order and outline of the same two DEFs on its own, and it
passed (4 of 4 items).

The check still fails on two damaged copies of the base DEF, as
``make pin-match-bad`` requires::

  pin host_wdata[255] position: base FIXED (90.108 0.250) N, final FIXED (90.156 0.250) N
  PIN MATCH FAIL: 1 difference between build/base/final/contagem_fma.def and build/final/pin_match/bad/pin_moved.def
  die: base (0.000 0.000 202.446 135.540), final (0.000 0.000 202.500 135.540)
  PIN MATCH FAIL: 1 difference between build/base/final/contagem_fma.def and build/final/pin_match/bad/die_wider.def

The first copy has ``host_wdata[255]`` one M5 track (48 nm) east, and the
second has the die one site (54 nm) wider with the rows unchanged.

=============================  ==================  ==================
Figure                         Base (s4)           Final (q1)
=============================  ==================  ==================
Die (um)                       202.446 x 135.540   202.446 x 135.540
Core from the rows (um)        200.286 x 133.380   200.286 x 133.380
Signal pins, south and north   1,990 and 184       1,990 and 184
Supply pin stripes, VDD, VSS   18 and 19 on M9     18 and 19 on M9
Cells and macros               60,338              63,476
Scan flops                     15,804              16,353
=============================  ==================  ==================

The cells and macros are those that the timing read of the views linked (run
v1), and the scan flops those of each clock tree stage's chain table. The
check covers the DEF only. The GDS was read for its box and layers alone
(run v1), and no check compares the two GDS files shape by shape.
