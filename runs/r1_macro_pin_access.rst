r1: detailed routing at the macro pin columns
==============================================

The first routing of the base revision (placement of the 200.3 x 133.5 um
outline, before the floorplan aligned the macros) had a clean global route,
with no overflow and 24.8% of the resources used. Detailed routing stopped
after five rounds with 1,079 violations, nearly all on M4::

  Violations left: 505 Metal Spacing on M4, 161 Lef58SpacingEndOfLine on M4,
  125 Lef58EolKeepOut on M4, 119 Short on M4, 49 Corner Spacing on M4, ...
    30 at ( 103.41 54.78 ) - ( 103.52 56.04 ): pins or wires hemmed in by
    obstructions or supply wires

Every marker lay within 0.2 um of the pin column of one of five buffer-row
macros. The other four macros of the row routed clean, although they have the
same pins, the same neighbours and the same grid around them.

The core M5 straps next to the failing pin columns looked like the cause
first. Cutting every core strap within 3 um of a pin column changed nothing
(1,145 violations). What separates the failing macros is where their pin
column sits on the M5 track grid (pitch 48 nm). The macro pins are 24 nm
squares on the macro edge. Where a track runs through the pins inside their
outer edge, the vias into them crowd the macro's own M4 supply shapes, which
end 24 nm inside the pins. Moving the macros by a few nanometres on the same
global route showed it:

=============================================  ==========
Pin column against the M5 tracks              Violations
=============================================  ==========
As placed (tracks anywhere on the pins)        1,079
Track 8 nm inside the west edge                117
Track on the west edge of every column         17
Track on the outer edge of every column        12
=============================================  ==========

The outer edge is the west edge for an R0 macro and the east edge for an MY
one. ``flow/route.tcl`` now moves each macro onto that alignment before
global routing, by at most half a track, and the floorplan places the macros
on the M5 tracks since 45fc451. The whole route stage then ended with no
violations. The markers that remained in the trials (end-of-line keep-outs on
M5 between neighbouring pins) lie just below the M6 straps that cross the pin
columns every 5.4 um, and the full run cleared them.

What was not checked here: whether the 4 to 24 nm moves leave the macros' own
supply vias inside the macro grid's straps (the straps are 120 nm wide and
start 0.54 um inside the macro, so they should), which the sign-off grid and
LVS checks cover.
