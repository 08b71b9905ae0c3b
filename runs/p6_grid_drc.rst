p6: design rules of the upper grid
==================================

The grid of p5 joins the M6 straps to the M9 stripes by via stacks, which
pdngen draws with a pad on M7 and M8 as wide as the M9 stripe. Sign-off runs
the platform's KLayout deck and fails on any rule that stock blocks do not
break. We streamed the layout of the grid stage to GDS and ran the deck's
rules from V3 upward on it:

.. code-block:: text

   1014 M7.W.2       Max. horizontal width of M7 : 640nm
      8 V6.S.1-2-3   Min. spacing between V6 : 45nm
     60 V7.M8.AUX.2
     12 V6.M7.AUX.2
     10 V5.M6.AUX.2
      2 V4.M5.AUX.2

The last four are via-width rules that the platform's own grids break as
well, and sign-off does not judge them. The first two are new: the M7 pads
of 1.12 um break the width limit of M7, and a few V6 arrays under them stand
34 nm apart.

We tried two ways out on the placed database, each with its drop estimate:

=====  ====================================================  ==========  ===========  =====================
Grid   Upper layers                                          VDD drop    VSS drop     Rules broken beyond
                                                                                      the stock ones
=====  ====================================================  ==========  ===========  =====================
p5     mesh 1.2 um wide, stacks from M6 to M9                0.76%       1.04%        M7.W.2, V6.S.1-2-3
F      mesh 0.6 um wide, stacks from M6 to M9                0.84%       1.05%        none
H      M7 straps 0.544 um wide, joined M6 to M7 to M8,       1.05%       1.07%        none
       mesh 1.2 um wide
=====  ====================================================  ==========  ===========  =====================

Grid F is now the flow's grid. It keeps M7 free for signals and pins, and its
drop is close to that of p5, because the block is fed along the whole length
of its M9 stripes, so little current runs along them.

What was not checked: the deck's rules below V3 (the rails and the cells,
which stock blocks share), which ran over ten minutes on the rails alone and
were stopped, the macros, which have no GDS, and the signal wires, which come
later. The GDS was made for this check only.
