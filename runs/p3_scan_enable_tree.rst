p3: scan enable tree and chain order
====================================

Timing-driven global placement buffers ``scan_en`` as one long net: 368
buffers in a tree 16 levels deep with up to 69 loads a buffer. The stitch
stage now takes those buffers out and builds a tree of clusters by location,
with at most 24 loads a buffer, which gives three levels of BUFx4 (756, 36
and 2 buffers) under the port. In the first try, timing repair in the
placement stage took the new tree apart for area, although no setup path
failed, and rebuilt a chain 13 levels deep:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0059] Removed 1084 buffers.
   [INFO RSZ-0040] Inserted 365 buffers.

The tree's buffers and nets are now marked dont_touch once it is built, and
the tree stays as built.

The chains were first ordered in bands across the whole core, so each chain
ran 210 um from east to west and its ends lay far from its pins on the north
edge. They now run in 30 columns of equal counts from west to east, down the
west half of a column and back up its east half, so both ends of a chain lie
under the north edge.

==========================================  =============  =============
Figure                                      before         after
==========================================  =============  =============
scan_en tree depth (levels)                 16             3
scan_en buffers                             368            794
Largest scan_en fanout                      69             24
Scan pin to chain end, median (um)          about 170      59
Scan pin to chain end, largest (um)         302            149
==========================================  =============  =============

The tree costs 426 more buffers, about 0.1 points of utilization. Setup still
met, with 76.1 ps on the worst path. Shift timing is not judged at this stage.
