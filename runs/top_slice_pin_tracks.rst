.. ----------------------------------------------------------------------
.. top_slice_pin_tracks.rst
.. Slice pins off the top's M6 tracks
.. ----------------------------------------------------------------------

=====================================
Top routing: slice pins off M6 tracks
=====================================

The bounded detailed route of run 49 left 16,131 violations. Sign-off's
routing check counted 6,215 M6 shorts and 1,078 V6 cut shorts, all but 12
of them at the slice edges: 1,959 and 570 at the east slices' west edge
(x = 157.6 um), 1,952 and 308 at the west slices' east edge, 1,620 and 111
at the west slices' west edge and 674 and 87 at the east slices' east edge.
Its layout check found 1,907 'M6 may not bend' (M6.AUX.3) and 224 V6
spacings (V6.S.1-2-3) along the same edges. The router's own markers read
as follows.

::

   violation type: Lef58CutSpacingTable
           srcs: net:fill_data\[29\] net:fill_data\[30\]
           bbox = (272.3520, 309.6320) - (272.3840, 309.6480) on Layer V6
   violation type: Short
           srcs: inst:u_slice_7 net:net13533
           bbox = (272.2450, 476.4000) - (272.4360, 476.4240) on Layer M4

Cause
=====

The router's markers were counted by slice edge and slice row, as the
following table gives. Row 1 has none at its slice edges, and the other
rows have all of them.

.. table:: Run 49 router markers at the slice edges

   ===================================  =======  =======  =======  =======
   Edge                                 Row 0    Row 1    Row 2    Row 3
   ===================================  =======  =======  =======  =======
   West slices, west edge (x = 30.0)    726      25       770      825
   West slices, east edge (x = 145.2)   1,110    0        1,341    1,748
   East slices, west edge (x = 157.2)   2,234    0        2,118    3,758
   East slices, east edge (x = 272.4)   362      0        370      542
   ===================================  =======  =======  =======  =======

The 25 in row 1 lie in the west strip's overflow. Sign-off's layout check
shows the same split: of the 1,907 bent M6 shapes, 2 lie in row 1, and of
the 224 V6 spacings, 1, both in the west strip away from any slice pin.

The slice's side pins lie on its own tracks, on M4 (0.048 um pitch) and on
M6 (0.064 um pitch), and the rows stood on multiples of 2.16 um, which is a
multiple of 0.048 um but not of 0.064 um. Only row 1 (y = 164.16 um, 2,565
M6 pitches) put the slice's 818 M6 pins on the top's M6 tracks. Rows 0, 2
and 3 (y = 23.76, 304.56 and 444.96 um) left them 16, 48 and 32 nm off.
The kit's M6 takes wires on its tracks only (RIGHTWAYONGRIDONLY) and as
rectangles (RECTONLY), so the router could reach an off-track pin only by
jogs on M6 and by V6 cuts packed along the slice edge.

The slice abstract, which blocks M1 to M6 over the whole slice, and the
grid's M6 to M7 via arrays are the same in every row, so neither is the
cause. The top's M7 VDD strap at x = 156.968 to 157.512 um lies over the
west-edge pins of every east slice, row 1 included.

Trial
=====

scripts/route_slice_edge.tcl keeps only the signal nets on the pins of one
slice edge, removes every other signal net, and routes the rest globally
and in detail for at most five passes. It was run on run 49's global-route
database, on a copy of it in which row 2 (slices 4 and 5) was moved down by
2.16 um to y = 302.4 um (the 229 cells under the moved slices removed and
the grid built again), and on run 55's global-route database, which has
every row on the 8.64 um step. Each run takes two to five minutes on four
threads, for example:

::

   DESIGN_DB=build/fsc_top/global/fsc_top.odb SLICE=u_slice_5 EDGE=west PASSES=5 \
     REPORT=edge.drc openroad -threads 4 -exit scripts/route_slice_edge.tcl

The router's counts after the first and the last pass are given in the
following table, with the number of passes.

.. table:: Router violations of one slice edge's nets alone

   ===========================  =====  ====================  ====================  ====================
   Edge                         Nets   Run 49                Row 2 on 8.64 um      Run 55
   ===========================  =====  ====================  ====================  ====================
   Slice 5, west                1,029  4,168 to 3,606 (5)    27 to 0 (4)           35 to 0 (4)
   Slice 3, west (row 1)        1,029  27 to 0 (4)           --                    --
   Slice 5, east                343    808 to 477 (5)        211 to 32 (5)         151 to 0 (4)
   Slice 7, west                1,029  --                    --                    30 to 0 (4)
   Slice 1, east                343    --                    --                    102 to 0 (4)
   ===========================  =====  ====================  ====================  ====================

In the copy, the 32 left on slice 5's east edge all lie at slice 7's pins
in row 3, which the fill nets also reach and which stayed off the tracks
there. Run 49's last markers on slice 5's west edge were 1,538 M6 shorts,
657 M6 end-of-line keep-outs, 380 M6 rectangles, 285 M7 shorts and 470 V6
cut markers.

Fix
===

Slice origins now step by 8.64 um in y, the least common multiple of the
row height and the M4 and M6 pitches. The smallest row pitch on that step
that leaves a channel is 138.24 um, so the rows stand at y = 25.92, 164.16,
302.4 and 440.64 um, the row channels are 2.97 um, the south strip 25.92
um and the north margin 5.034 um. The clock taps stand in the middle of the
row channels. The floorplan check now fails when a slice origin is off the
8.64 um step or a slice signal pin lies off the top's tracks of its
layer. On run 49's placed top it reported the following, and its damaged
case now raises row 2 by 2.16 um.

::

   FAIL u_slice_4 origin y = 304.560 um is off its 8.640 um grid
   FAIL 818 of 2134 pins of u_slice_4 off the top's tracks: {fetch_bucket[10] on M6 at y = 339.200 um} ...
   PASS 2134 pins of u_slice_2 on the top's tracks

The slice's own flow is unchanged. Its pins stay where its floorplan puts
them, and any slice height still gives a row pitch on the 8.64 um step.

Not run or not checked
======================

No detailed route of the whole top was run on the new floorplan, so the
effect on the 16,131 violations and on sign-off's routing, DRC and LVS
checks is not measured. The trial routes one edge's nets alone, without the
other nets that crowd the strips and the column channel.
