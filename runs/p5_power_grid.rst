p5: power grid for the drop target
==================================

The placement stage now ends with a static drop estimate: the slow corner at
0.63 V, the default activity of 0.1, the macro powers of the specification (3,
4 and 6 mW) and sources on the M9 stripes, which are the block's supply pins.
That gives 87 mW in all, of which 49 mW are macros. With the grid of p4 (M5
straps every 5.4 um, nothing more over the macros than the joins to their M4
pins, and the M8 and M9 mesh every 21.6 um) the drop was over the limit of
2%, and worst at the macros:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 2.23e-02 V
   Percentage drop  : 3.54 %
   u_counters.u_issue_count.g_64x64.u_macro M1 153.1120 126.2400 0.607681

A macro draws its current through the few M5 straps that cross it, and the
cells between straps through the thin M1 and M2 rails. We tried the grid on
the placed database of p4 in four steps:

=====  ===================================================  ==========  ==========
Step   Grid                                                 VDD drop    VSS drop
=====  ===================================================  ==========  ==========
A      as in p4                                             3.54%       4.18%
B      M5 straps every 2.16 um over the macros, joined      2.09%       2.47%
       to M6
C      B, and the M8 and M9 mesh every 10.8 um              1.41%       1.39%
D      C, and the M5 straps every 2.7 um over the cells     0.76%       1.04%
=====  ===================================================  ==========  ==========

Step D is now the grid. It meets the plan's aim of about 1% for the block,
which leaves the other 1% of the limit to the chip's grid above it. The M5
straps take 12% of M5 over the cells, and the routing estimate still has room
there (14.6% of M5 in use). M8 and M9 carry no signals. Placement and setup
are unchanged, since neither sees the grid.

The estimate is not the sign-off figure. Sign-off takes the power of the
sustained workload at its own corner and the real extraction, and the via
spacing of the stacks from M6 to M9 is judged only by DRC on the GDS. None of
those has been run yet.
