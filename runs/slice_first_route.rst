.. ----------------------------------------------------------------------
.. slice_first_route.rst
.. First complete route of the slice
.. ----------------------------------------------------------------------

=================================
Slice routing: first complete run
=================================

The route stage at commit 840b3bd ran on the tree with the SRAMs' clock
buffers fed from the nearest leaf. It is the slice's first run through
detailed routing, filler, extraction, GDS and views, and the first whole
sign-off run was made on it.

Two faults stopped the runs before it. The first, an incremental global
route after the hold repair, ended in a crash:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin

The hold repair had run on placement parasitics, because on the global
routes it routed the changed nets again after every buffer. The route stage
now routes globally from the start after that repair. The second, the final
stage's filler step, stopped at ``DPL-0050 No fillers found for SLVTN``,
because the rows hold SLVT cells and only LVT fillers were named. Both flavours
are named now.

Global routing ended with an overflow of 55 (M5 27), and detailed routing
converged in eight passes in 49 minutes on 8 threads.

.. table:: Detailed routing passes

   ====  ==========
   Pass  Violations
   ====  ==========
   0     15,448
   1     3,231
   2     3,257
   3     177
   4     9
   5     2
   6     2
   7     0
   ====  ==========

check_antennas found nothing, because the kit's LEF has no antenna rules.
The route stage took 5,349 s in all. The figures of the stages are given in
the following table, func mode, with the typical-only SRAM views.

.. table:: Slack by stage

   ==============================  ==========  ==========  ==========  ==========
   Stage                           SS setup    SS hold     FF setup    FF hold
   ==============================  ==========  ==========  ==========  ==========
   Tree, after repair              -27.4 ps    +13.0 ps    +57.9 ps    +2.9 ps
   Global route, before repair     -296.0 ps   -66.5 ps    --          --
   Global route, after repair      -271.5 ps   -111.4 ps   -142.2 ps   -99.3 ps
   Final, extracted                -292.3 ps   -98.9 ps    -95.2 ps    -88.1 ps
   ==============================  ==========  ==========  ==========  ==========

The final stage counts endpoints by slack, each column holding the
endpoints below its bound.

.. code-block:: text

   check        endpoints     <0     <5    <10    <20    <50   <100
   setup ss         4544   2716   2762   2811   2910   3647   4544
   setup ff          637     15     18     18     28     92    637
   hold ss          7281   1410   1425   1440   1543   5421   7281
   hold ff         10124   1582   1715   2355   5104   7249  10124

Transitions at the final stage exceed the flow's 170 ps on 80 signal nets and
the sign-off limit of 250 ps on 20 (worst 722 ps at a cell input), and 88 of
the 1,091 output ports exceed 250 ps (worst ``fwd0_key[4]``, 642 ps). Hold
buffers are 5,316 cells, 8.2% of the standard-cell area.

The causes, in order of size:

1. The clock tree is about 150 ps slower on the routes than on the
   placement estimate it was built and balanced with (flops and SRAMs at 322
   to 512 ps at SS on the global routes, against 261 to 355 ps at the tree
   stage), and its branches are slowed unequally. Setup from the data SRAMs
   and hold at the S0 and chain registers follow from it.
2. High-fanout select nets of the request queue (one S1 decision into 1,755
   data selects) and the data SRAMs' read wires (55 fF) are long on M2 and M3,
   where the placement estimate assumes the upper layers.
3. The forwarded request outputs at the east edge are driven over 100 um
   without repair on the routes.

Unchecked: the slack histogram and the transitions are for func mode only,
and the A1 estimate that follows from them (1,715 endpoints under 5 ps of
hold at FF, against 3% of the slice's instances) rests on this unclosed run.
