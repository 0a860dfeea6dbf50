.. ----------------------------------------------------------------------
.. top_host_pins.rst
.. East strip overflow removed by host pin pitch
.. ----------------------------------------------------------------------

==================================
Top routing: east strip host block
==================================

The top was rebuilt from synthesis to its clock tree on views of the slice's
tree stage, with the flow of run 34, and its tree-stage database was routed
globally with the route stage's settings (20% held back on M2 to M7, eight
rounds). The overflow was 1,924, of which 1,036 lay in the east strip.

::

   M3             1608579        581519           36.15%             0 /  5 / 895
   M5             1179671        376767           31.94%             0 /  3 / 402
   Total          6968750       1681926           24.14%            10 / 15 / 1924

Cause
=====

Every overflowed gcell of the east strip was vertical and lay between
y = 275 and 298 um, where each 0.57 um column of gcells had a capacity of 22
to 28 tracks and a demand of 26 to 35. The nets through them were the fill
bus (256 bits, to all four east slices), the host fill inputs and the local
wiring of the host registers. The host pins stood at one M4 track (0.096 um),
so that 333 pins spanned only 32 um, and the 579 host and fill registers
behind them were packed at 0.7 density into 17.5 um of height. The nets of
the outer pins then ran along the strip to reach their registers, in the
same span as the fill bus.

Fix
===

The host pins moved to three tracks a pin (0.144 um), which spans 48 um, and
the host registers are packed at half density, so that the block spans
39 um (y = 268 to 307 um) beside them. The strip width stayed at 18 um.

.. table:: Global route overflow after the tree, by place

   ================  ==========  ==========
   Place             Before      After
   ================  ==========  ==========
   East strip        1,037       0
   West strip        595         691
   Over the slices   137         356
   Total             1,924       1,202
   ================  ==========  ==========

Of the 356 over the slices, 199 are one net that a placement repair buffer
(``place15115``) carries from the west strip to the column channel straight
across slice 2 at y = 216 um, and 127 one scan input of slice 4 whose buffer
stands in the row channel 44 um east of the pin. The west strip's overflow
lies around the two lookup windows (y = 230 to 310 um), and nets of the
request bus of pipe 1 touch most of its gcells.

Routing
=======

The route stage then routed the tree stage's database. Its repair on the
global routes took setup from -583.7 to -481.8 ps at SS, and the worst path
is still an event counter in the east strip read into ``apb_read_data`` in
the south strip in one core cycle. The global route after the repair left an
overflow of 1,225. The detailed route's first passes reported the following
violation counts, each pass taking 7 to 13 minutes on six threads beside
other runs.

.. table:: Detailed routing passes, first run

   ====  ==========
   Pass  Violations
   ====  ==========
   0     49,433
   1     31,239
   2     31,589
   3     22,052
   4     19,412
   5     18,479
   ====  ==========

At that rate the router would not have finished within the session, so the
run was stopped in its seventh pass. The stage was split in two, a global
stage that writes the repaired global routes and a route stage that reads
them, and the detailed route is now bounded, so that a routed database, its
GDS and a sign-off run exist while the overflow in the west strip is worked
on. The router counts ``-droute_end_iter 8`` as the last pass, so it runs
nine. Run from the same global routes, it repeated the first run's counts
and ended as follows, in 80 minutes (4,788 s for the stage).

::

   49433 31239 31589 22052 19412 18479 17896 17410 16874

Not run or not checked
======================

The tree stage's hold repair of this run stopped at -94.5 ps (SS) on the
lookup hash inputs into the dispatch window, so the run carries that hold
miss into routing. The overflow over the slices and in the west strip was not
worked on.
