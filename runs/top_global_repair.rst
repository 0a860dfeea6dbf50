.. ----------------------------------------------------------------------
.. top_global_repair.rst
.. Transitions and hold of the top repaired on its global routes
.. ----------------------------------------------------------------------

================================================
Top repair on global routes (runs 64, 65 and 70)
================================================

Run 62 routed the top to no violation, but repaired nothing after its
tree stage except setup by sizing. Its sign-off run found 1,914 pins over
250 ps at SS and -40.4 ps of hold at FF from the lookup key pins into
their port registers. Runs 64 and 65 measured what that costs and moved
the repair ahead of the detailed route.

Run 64: A1 on run 62's routes
=============================

Run 64 is the A1 ECO (eco/a1_top.tcl) on run 62's final database, timed
on slice run 60's views, in a build of its own. Its repairs changed 5,598
cells and left 9,732 nets to be routed again:

- transitions to A1's 180 ps less 5%: 2,905 buffers in 2,919 nets, 211
  cells resized, and 1,165 nets split by a buffer;
- hold with A1's 10 ps: 1,304 delay cells and buffers from repair_timing
  and six from the ECO's own step, which left the lookup key registers of
  pipe 1 (``u_dispatch.u_window_1.port_key_q``) for want of setup slack.

The incremental global route over those nets had not ended after 28
minutes, and the stage was stopped by its 40 minute bound (make's exit
124). The cells changed are 21.2% of run 62's 26,387 cells other than taps and
fillers, against A1's 3% of instances; the transitions alone are over
half of them.

The lookup key paths show where the hold goes. On run 62's extracted
routes the path from ``lk1_req_key[251]`` into its port register gives
+118.2 ps of setup at SS and -41.2 ps of hold at FF. The input delay
counts from ``u_dispatch.level_q[21]_reg``, whose clock arrival is the
registers' mean, and the port register is clocked 79.5 ps after that
register at FF: 25 ps of it is the register's place in the tree (402.9 ps
against a mean of 377.5 ps in the final stage's arrival report) and the
rest the early and late derates on two clock paths that share nothing
for the input delay. The delay cell that the tree stage had put there
(HB4xp67, 33 ps at FF) covers less than half of it.

Run 65: repair on the global routes
===================================

Run 65 takes run 62's floorplan and placement through the scan, tree and
global stages of the flow after commit dca3731, again on slice run 60's
views. The global stage now repairs, on the first global route's
parasitics, transitions to the flow's 170 ps with 10% margin, setup by
sizing, and hold with A1's extra 5 ps and 3 ps of drift, then puts delay
cells at the registers of paths from input ports where setup at SS can
take them (flow/common/port_hold.tcl). It routes the whole design
globally again and repeats the repair once on the new routes.

Two ways of reaching those parasitics stopped first. With an incremental
route open, and then without one, repair_design waited for the router at
every repeater (a stack sample showed ``updateDirtyRoutes`` under
``ensureWireParasitic``) and had not passed the first tenth of 36,082
nets in 15 and 9 minutes. The global routes' parasitics are therefore
written as SPEF and read back over the placement estimate, as the slice's
route stage does for hold.

.. table:: Run 65's global stage, func mode

   ==================================  ==========  ==========  ==========  ===========  ========
   Step                                SS setup    SS hold     FF hold     Pins over    Overflow
                                                                           170 ps
   ==================================  ==========  ==========  ==========  ===========  ========
   Tree stage (placement estimate)     -52.1 ps    -9.7 ps     -19.3 ps    --           --
   First global route                  -179.8 ps   -31.9 ps    -39.5 ps    2,484        625
   Round 1, routed again               -104.6 ps   +15.4 ps    -12.1 ps    488          790
   Round 2, routed again               -74.7 ps    +25.4 ps    -0.5 ps     154          736
   ==================================  ==========  ==========  ==========  ===========  ========

The pin counts are the limit report's entries on each route, and the
first route's count is the resizer's (RSZ-0034). Round 1 added 3,275
buffers for transitions, 140 hold buffers and 592 delay cells from input
ports (146 endpoints left for want of setup slack); round 2 added 664,
305 and 10. The port registers stood 26.5 ps from the top flops' mean on
the last routes, none over 44.45 ps. The stage took 17.6 minutes on 6
threads. Run 62's global stage, for comparison, ended at -163.2 ps of
setup and -36.2 ps of hold at FF.

Run 65 was not routed in detail: the release run (runs/release_1_0.rst)
takes the same flow through the route and final stages on slice run 63.

Run 70: the port registers clocked early
========================================

Run 66's detailed route left all of its violations in the west strip beside
the lookup window's port registers, where its global stage had put 380
delay cells for hold from the input pins (919 HB cells in the strip between
y = 220 and 300 um, against 614 in run 62). Run 70 took the flow of commit
7c15738, which aims the registers behind the port clock gates 30 ps ahead
of the other flops, through the tree and global stages on run 63's views,
in a build of its own.

It made things worse. The port registers stood up to 46.6 ps from the top
flops' mean on the first global route (45 of 1,375 over 44.45 ps), the
global stage put 636 and 23 delay cells on hold paths from input ports, and
the strip held 1,295 HB cells. Clocking a port register early helps its
hold from the pin but takes the same time from the hold of its path into
the next register, which has one gate on it. The change was taken out
again, and the run was stopped before its detailed route.
