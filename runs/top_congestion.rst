.. ----------------------------------------------------------------------
.. top_congestion.rst
.. West strip overflow removed by pin pitch and request split
.. ----------------------------------------------------------------------

=====================================
Top placement: west strip congestion
=====================================

The first global route of the placed top overflowed by 27,095, nearly all of
it vertical and in the west strip between y = 240 and 360 um.

::

   M3             1608579        596305           37.07%             1 /  7 / 16741
   M5             1179671        383640           32.52%             1 /  6 / 6134
   Total          6970296       1651421           23.69%            10 / 21 / 27095

Cause
=====

Every net with a pin in the west strip was counted where its pin box crosses
a horizontal cut, with buffers traced back to their source register. At
y = 330 um, 1,565 nets ran along the strip.

.. table:: Nets crossing y = 330 um in the west strip, first placement

   ===================================  ======  ============================================
   Source to sink                       Nets    Reason
   ===================================  ======  ============================================
   Request registers to west slices     708     Bus to four slices over 24 to 580 um
   Window pick to request register 1    284     Window 1 at 214 to 291 um, register above it
   Window pick to request register 0    173     Both request blocks in one stack at 301 to
                                                349 um, above the window's middle
   Lookup pins to window 0              180     Pins over 74 um, window over 150 um
   Slice results to the collector       124     Results of the four west slices
   Other                                96
   ===================================  ======  ============================================

The strip is 30 um wide, which gives 833 vertical tracks on M3, 625 on M5
and 468 on M7. With the 20% held back and the M5 and M7 straps, about 1,470
remain, against 1,565 nets and the local wiring of the packed registers. Only
the request bus has to run along the strip. The picks of both windows were
carried 60 to 100 um vertically into one request block, and the lookup pins,
at 0.096 um pitch, spanned half the height of the window registers behind
them.

Fix
===

The lookup pins moved to a pitch of 0.192 um (four M4 tracks), so that they
span 216 to 364 um, the height of the window registers. The request register
was split by pipe, each half packed in a column 5.4 um wide beside its own
window and ordered by the height of its lookup pin. The lookup and result
counters moved below the window (y about 205 um). The strip width and the
layers stayed unchanged.

::

   M3             1608579        540345           33.59%             0 /  0 /  0
   M5             1179671        367419           31.15%             0 /  0 /  0
   Total          6970134       1542147           22.13%             0 /  0 /  0

.. table:: Placement and first global route, before and after

   ===============================  ===============  ===============
   Figure                           Before           After
   ===============================  ===============  ===============
   Overflow M2 / M3 / M4            1,160 / 16,741   0 / 0 / 0
                                    / 454
   Overflow M5 / M6 / M7            6,134 / 335      0 / 0 / 0
                                    / 2,271
   Total overflow                   27,095           0
   Wire length                      1,030,418 um     953,290 um
   Global route run time            9 min 30 s       6 min 49 s
   Worst setup slack (SS)           -7.5 ps          -32.2 ps
   Total setup slack (SS)           -11.4 ps         -282.2 ps
   Failing setup endpoints          2                19
   ===============================  ===============  ===============

The slice views were written again from the slice's newer placement between
the two runs, so the timing columns differ by more than the change of
floorplan. The worst path is still the slice bits of ``lk1_req_hash`` into
``u_dispatch.same_q``, which now come from a pin up to 70 um further from the
dispatcher. It is within the -45 ps of this stage and is left to the repair
after the clock tree. The crossing counts after the fix were not taken again,
so only the router's overflow shows the effect.

The placed top after the fix is shown in doc/pictures/fsc_top_placed.png (0.25 um a pixel,
reduced to 300 pixels wide), with the lookup and window registers along the
west edge and the host registers along the east edge.
