p11: macro pin columns on the M5 tracks
=======================================

The first detailed route of the p10 placement, in the routing stage, ended
with 1,079 violations, almost all on M4 and all within 0.2 um of the pin edges
of five buffer-row macros, although global routing had no overflow. The
macros' pins are 24 nm squares on M4 along one edge, and every one climbs to
M5 next to it. What set the failing macros apart was where their pin column
fell on the M5 tracks (origin 0.012 um, pitch 0.048 um). With the offset
taken as (pin west edge - 0.012) mod 0.048:

=======================  ==============  ===========
Macro (orientation)      Offset (um)     Violations
=======================  ==============  ===========
lane 4 (MY)              0.032           445
lane 3 (R0)              0.036           305
lane 1 (R0)              0.024           131
lane 6 (MY)              0.044           about 60
lanes 0, 2, valid (MY)   0.008 to 0.020  none
lane 5 (R0)              0.000           none
=======================  ==============  ===========

Moving each macro by at most 24 nm so that its offset was 0 took the same
global route to 17 violations, all at the mirrored (MY) macros and their
neighbours. With the pins' outer edge on a track instead, which for an MY
macro is its east edge, 12 were left, and none on a full route of the
routing stage. The outer edge is where the router's via lands clear of the
macro's own M4 supply ends.

The floorplan stage now places each macro at the site, within a few sites of
its planned place, that brings the outer edge of its pin column closest to
the setting ``macro_pin_track_offset`` (0) from an M5 track. On the site grid
of 0.054 um an R0 macro reaches 0.000 and an MY macro 0.002. The floorplan
check holds every macro to within 4.5 nm of the setting.

The placement with the aligned macros placed at 44.1% with a worst slack of
+92.9 ps, a drop estimate of 0.97% and 0.79%, and 3 tracks of overflow. The
routing trials above moved the macros of the earlier placements by hand;
a detailed route of this placement has not been run here.
