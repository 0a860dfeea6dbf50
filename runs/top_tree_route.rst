.. ----------------------------------------------------------------------
.. top_tree_route.rst
.. Banded register tree, slice views with insertion, first routing
.. ----------------------------------------------------------------------

==========================================
Top clock tree and routing: second pass
==========================================

The top was rerun from synthesis on the new RTL, with the slice's views
written from its clock tree database, so that the models carry the slice's
insertion. The mean register latency of the slice from its ``clk`` pin is
261 ps at SS and 162 ps at FF (216 to 294 ps and 135 to 182 ps over its
5,377 registers), and the ``clk`` pin has 16.5 fF in place of 867 fF.

Constraints
===========

The scan ports' setup paths are false outside shift mode, and their hold
checks stay. Every tie load got a tie cell of its own in the place stage
(291 in place of 2). With the tree built, the two named paths stand as
follows at SS.

::

   rst_n to u_core_reset_sync.first_stage_n_reg       +137.6 ps (was -100)
   lk1_req_hash[2] to u_dispatch.same_q[15]_reg        -83.4 ps (was -183)

The reset's bound counts the reference register's clock arrival (757 ps)
into the port's arrival, although the bound ignores clock latency, and the
port reaches its synchronizer in 16 ps. It passes now only because the
insertion fell from about 1 ns. The hash leaves 258 ps after its 578 ps
budget and the uncertainty. Of that, the port takes 74 ps into ten loads
(148 ps of slew), seven gates take 186 ps, and the 5% derates on some
700 ps of clock path that the port's reference register and the capture
register do not share take about 75 ps.

Register tree
=============

The group balance was removed, and the 56 clock gates were split into 301
ICGx2 copies of at most 32 flops and 25 um. Three trees were built, each
measured by gate after the balance (tree.groups).

.. table:: Register trees at SS, before repair

   ====================================  ===========  ===========  ===========
   Figure                                One root     One root a   Band roots,
                                         each kind    strip        split nets
   ====================================  ===========  ===========  ===========
   Top flops, earliest group mean        --           620 ps       721 ps
   Top flops, latest group mean          --           934 ps       817 ps
   Delay cells                           4            73           116
   ====================================  ===========  ===========  ===========

The first tree was stopped before the groups report. Its worst hold (-248.5
ps) was a lookup input into a window entry clocked 240 ps after the mean.
The second put the latest gate 196 ps down a single leaf net of 14 gates
and 77 fF, with 657 ps of slew at the far gate.

::

   14   77.0   37.6   42.3 1398.6 ^ clkbuf_2_3_0_clk_root_east_gate_out/Y
              657.0  196.4 1595.0 ^ u_distribute.u_bus_gate.u_icg_clone7/CLK

The third cuts the strips into bands by slice row, feeds each band's roots
from the row's trunk tap, and splits every clock net over 40 um (18 branch
buffers). make top-tree-report then gives the following.

::

   top flops                  6200     723.5     760.2     818.9
   slice pins + latency          8     716.7     754.2     778.8
   spread over all sinks                  102.1 ps
   skew over slice pins                    62.0 ps
   FAIL spread 102.1 ps over the limit of 44.0 ps          (SS)
   FAIL spread 68.6 ps over the limit of 44.0 ps           (FF)

The skew over the slice pins rose from 0.3 ps to 62 ps, because the band
roots and their delay cells load the four row taps unequally.

Repair and routing
==================

Hold was repaired at both corners with a 10 ps margin and the buffer cap at
20% (2,033 hold buffers, RSZ-0064 left a few endpoints). Global routing,
capped at eight rounds against overflow, ended with an overflow of 12,007.

::

   M3             1608579        590842           36.73%             2 /  9 / 4736
   Total          6968693       1711774           24.56%            13 / 25 / 12007

The repair on global routes was started once and stopped after four
minutes in repair_design with 41,040 nets still to check. The stage was
then run with that repair left out (TOP_ROUTE_REPAIR=0). It stopped at the
detailed router's call (DRT-0509, the layer options are deprecated) after
writing global.odb, and detailed routing was resumed from global.odb by a
scratch script with the corrected call, which route.tcl now has. Pin access
took about seven minutes, and the first pass then reported the following.

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 9233 violations.
       elapsed time = 00:03:51, memory = 6037.86 (MB).

At that rate the first pass alone would have taken over half an hour, so
detailed routing was stopped. The top has no routed database, no filler,
SPEF or GDS, and no whole sign-off run. An early sign-off run (constraints
and taps) was made on the tree stage's database instead.

.. table:: Top timing by stage, func mode, estimates

   ===============================  ===========  ===========  ===========
   Figure                           Tree built   After tree   Global
                                                 repair       route
   ===============================  ===========  ===========  ===========
   Worst setup slack, SS            -394.8 ps    -83.4 ps     -691.6 ps
   Worst hold slack, SS             -121.9 ps    +11.2 ps     -79.3 ps
   Worst setup slack, FF            -26.5 ps     +55.6 ps     -295.7 ps
   Worst hold slack, FF             -77.1 ps     -0.3 ps      -88.0 ps
   Standard cells                   21,224       31,236       31,236
   ===============================  ===========  ===========  ===========

The worst setup path at global route is an event counter in the east strip
read into ``apb_read_data`` in the south strip in one core cycle, through
two wire buffers of 255 and 343 ps.

Sign-off
========

The early run on the tree stage's database (signoff run --early, with ideal
clocks and no parasitics) passed all it judges, the new false paths of the
scan ports included.

::

   PASS  exceptions   3 of 3 items passed, 222 s
   PASS  constrained  26 of 26 items passed, 223 s
   PASS  sdc          33 of 33 items passed, 226 s
   SIGNOFF PARTIAL fsc_top (not signed off): 5 passed; not run: design, bench, ...

Slack, clocks, electrical, routing, antenna, drc, lvs and every other check
after layout have not been run, because no routed database exists.
