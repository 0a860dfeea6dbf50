.. ----------------------------------------------------------------------
.. top_route_overflow.rst
.. Overflow after the tree traced to slices and hold cells
.. ----------------------------------------------------------------------

=======================================
Top routing: overflow after the tree
=======================================

The placed top routed globally without overflow, but the tree stage's
database overflowed by 12,007, and detailed routing on it was stopped in its
first pass. The overflowed gcells of that route were mapped to the floorplan
and to the nets that run through them, with each net's driver named by kind.

.. table:: Overflow by place, tree stage's database, before the fix

   ==================  ========  ======================================================
   Place               Overflow  Nets through the gcells
   ==================  ========  ======================================================
   Over the slices     5,163     88 nets, nearly all between repair buffers, at gcells
                                 with no capacity
   East strip          3,565     Fill and host nets, 7,136 of the touches on nets of
                                 hold buffers
   West strip          3,107     Window and request nets, repair and hold buffers
   Column channel      13        Repair buffers
   Other               4
   Total               11,852    Gcells of the report (the router's total is 12,007)
   ==================  ========  ======================================================

Cause
=====

Two additions of the tree stage account for nearly all of it.

The first is the buffering of long nets. repair_design puts its buffers on
the straight line between a net's pins, which often lies over a slice, and
legalization then moves each one to the slice's nearest side. A net between
two such buffers on either side of a slice has no free layer across it,
because the slice blocks M1 to M6 and M8 carries the grid. The global router
left 88 such nets lying over the slices, each adding one overflow for every
gcell that it crosses.

::

   u_fetch.buffer_bucket_q[56]_reg (275,223) -> ... wire18292 (155,223)
     -> ... wire18287 (146,223) -> wire18286 (28,223)
     -> u_collect...first_q_reg (26,222)

The second is the hold repair. The tree stage's log reports 2,033 hold
buffers (RSZ-0032), but the database holds 8,307 BUFx2 cells named
``hold*``, so the message counts only part of them. Of these, 4,072 stand in
the west strip and 2,696 in the east strip between y = 230 and 330 um, beside
the port registers. The east strip there went from 3,302 cells after
placement to 6,133.

Fix
===

The tree stage now moves every cell that lies over a slice after the
repairs out across the edge that its net runs along, above or below the
slice when its pins spread more in x and beside it otherwise, before it
legalizes (823 cells). Hold is repaired with the HB delay cells let in,
which takes 1,796 HB4xp67 cells in place of 8,307 BUFx2. ``test_mode`` is
freed with ``scan_en`` during repair_design, because its net was never
buffered (2.4 ns of slew at the slices).

Both parts were first tried from the tree stage's database before hold
repair (setup.odb) with a rougher move, which sent every cell deep over a
slice up or down. The following table gives the global route of each trial
and of the stage as now scripted, all with 20% held back and eight rounds.

.. table:: Global route overflow by layer

   =====  ==========  ===========  ===========  ===========  ===========
   Layer  Resource    Before       Move only    Move and HB  Stage now
   =====  ==========  ===========  ===========  ===========  ===========
   M2      1,273,153        2,189          250          140          146
   M3      1,608,579        4,736        3,991        1,228        1,140
   M4      1,206,849        1,774          108           69           68
   M5      1,179,671        2,084        2,223          356          692
   M6        884,665          284          245          196          203
   M7        815,776          940          825          100          176
   Total   6,968,693       12,007        7,642        2,089        2,425
   =====  ==========  ===========  ===========  ===========  ===========

.. table:: Overflow by place, before and after

   ==================  ========  ==========  ===========  =========
   Place               Before    Move only   Move and HB  Stage now
   ==================  ========  ==========  ===========  =========
   Over the slices     5,163     1,628       713          400
   East strip          3,565     3,902       555          1,183
   West strip          3,107     1,953       664          686
   Other               17        4           2            1
   ==================  ========  ==========  ===========  =========

Of the 400 left over the slices, 235 are one net, the reset of slice 3, whose
buffer repair_design placed in the south strip straight below the slice's
pin, so that the net crosses slice 1. The rule moves only cells that stand
over a slice, so it does not see this one. The east strip gained overflow
against the rougher trial, because the rule puts the cells of vertical nets
beside the slice, and the east strip is the nearer side for most of them.
Both are left for the next pass, together with the 1,140 on M3, which lie
in the west and east strips between y = 240 and 320 um, beside the port
registers.

Routing
=======

The place stamp is newer than the placed database, because the floorplan
database was written again after placement, so make would redo placement,
scan and the tree. The tree and route stages were therefore run by their own
recipes on the existing scan database, without their prerequisites.

The route stage was run first with the repair on global routes bounded to
two passes of sizing and a hold repair with HB cells under a cap of 2%. The
sizing took the worst setup slack from -648.8 to -528.2 ps in about a
minute. The hold repair had not finished its first pass over 2,319 endpoints
after eight minutes and was stopped, and hold repair was taken out of the
stage. The second run stopped in the incremental global route after the
sizing, which was called without a limit on its rounds and without leave
to keep overflow. It was still running after ten minutes, so the stage now passes
eight rounds and ``-allow_congestion`` to that call as well. The third run,
without the repair (``TOP_ROUTE_REPAIR=0``), reached detailed routing. Pin
access took 8 min 49 s and track assignment 1 min 49 s, and the first pass
then reported the following.

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 5801 violations.
       elapsed time = 00:05:54, memory = 7962.39 (MB).

That pass would have taken about an hour, so detailed routing was stopped.
The top still has no routed database, final stage, GDS or sign-off run.

.. table:: Top timing by stage, func mode, estimates

   ===============================  ===========  ===========  ===========
   Figure                           Tree,        Tree,        Global
                                    before       now          route, now
   ===============================  ===========  ===========  ===========
   Worst setup slack, SS            -83.4 ps     -151.4 ps    -648.8 ps
   Total setup slack, SS            -19,989 ps   -10,902 ps   -52,822 ps
   Worst hold slack, SS             +11.2 ps     -35.3 ps     -104.9 ps
   Worst setup slack, FF            +55.6 ps     +54.7 ps     -246.3 ps
   Worst hold slack, FF             -0.3 ps      -32.2 ps     -94.1 ps
   Standard cells                   31,236       24,746       24,746
   Global route overflow            12,007       --           2,425
   ===============================  ===========  ===========  ===========

The worst setup path at global route is still an event counter in the east
strip read into ``apb_read_data`` in the south strip in one core cycle. On
global routes 4,326 loads exceed the flow's 170 ps of transition and 979 the
SDC's 250 ps, which the bounded repair leaves alone.

Not run or not checked
======================

The tree report (make top-tree-report) was not run on the new tree stage.
Clock buffers over a slice are moved by the same rule, so the skew figures of
the tree may have changed. Detailed routing, the final stage, the GDS and
sign-off were not reached. Hold repair on global routes is left out of the
stage, and the remaining overflow (1,183 in the east strip, 686 in the west
strip, 400 over the slices) has not been worked on.
