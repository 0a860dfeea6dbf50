.. ----------------------------------------------------------------------
.. top_rail_feed.rst
.. The top routed with the rail feed of the west strip's strap pair
.. ----------------------------------------------------------------------

==========================================================================
Top: the rail feed routed, and the route's last violations (87 and 88)
==========================================================================

Run 87 is ``make top-gds FLOW_THREADS=12`` at commit 21c59bc on slice run
86's views (a rebuild of run 78, the same figures), from an empty build
folder. Against run 81 it carries two changes:

* The floorplan feeds the rails under the west strip's strap pair by the
  west slices' pin faces from an M3 strap beneath each strap of the pair,
  joined to every rail by an M2 to M3 via and to M5 by a stack at every
  eighth rail (commit d468c5f, doc/top_implementation.rst, Power grid).
  Run 81 dropped 2.78% on VDD and 2.89% on VSS at that strap pair, whose
  via stacks the floorplan removes.
* The detailed route is bounded to thirty passes in place of twenty
  (commit 21c59bc): run 81 converged only in its twentieth.

Run 88 adds the route-fix stage of commit 91b2892 to run 87's routes and
repeats the final stage and the GDS on them:
``make -o build/fsc_top/route/fsc_top.odb top-gds FLOW_THREADS=12``. The
``-o`` keeps run 87's route stage, which make would otherwise have
started again from synthesis, since every top stage stamps
``flow/top.mk`` among its inputs and that commit changes it. A rebuild
from synthesis to the scan stage, started before this was seen, was
stopped in its tree stage; the synthesis, floorplan, place and scan
stages it wrote are the inputs of run 87 made again by the same commands
(its placement again gave +8.7 ps).

Stage times at 12 threads: synthesis 9 s, floorplan 14 s, place 219 s,
scan 11 s, tree 342 s, global 776 s, route 2,417 s, route fix 816 s,
final 164 s (run 84's place, tree and global stages took 542, 759 and
1,718 s on the machine before).

Results
=======

.. table:: Run 87 on the global routes, func mode

   ====================================  ==========  ==========  ==========  ==========  ========
   Stage                                 SS setup    SS hold     FF setup    FF hold     Overflow
   ====================================  ==========  ==========  ==========  ==========  ========
   Placed (estimate)                     +8.7 ps     --          --          --          --
   First global route                    -303.9 ps   -25.1 ps    +111.6 ps   -33.0 ps    557
   Round 1, routed again                 -56.4 ps    +18.9 ps    +111.7 ps   -0.8 ps     709
   Round 2, routed again                 -52.1 ps    +20.5 ps    +113.1 ps   +0.3 ps     707
   Round 3, routed again                 -37.0 ps    +20.0 ps    +118.1 ps   -0.2 ps     914
   ====================================  ==========  ==========  ==========  ==========  ========

The three rounds added 3,287, 669 and 230 buffers for transitions, 180,
94 and 104 hold buffers, and 386, 57 and 43 delay cells on hold paths
from input ports (205 to 246 endpoints left for want of setup slack).
The last global route's overflow, 914, is mostly on M6 and M7 (357 and
378), against run 81's 739.

The detailed route went 21,544, 7,556, 7,739, 1,910, 898, 613, 389, 349,
342, 156, 104, 93, 49, 22, 21, 21 and then 4 violations in each of the
last eleven of its 27 reported passes. The 4 markers are M2 line-end
rules (Lef58EolKeepOut, Lef58SpacingEndOfLine) between nets ``_02507_``
and ``net12665`` at (23.27, 246.93) um in the west strip, among the
result collector's OA222 cells; the rail feed lies 5 um east of them.

The route-fix stage (run 88) destroyed the wires of those two nets, kept
every other wire and the guides, and routed again: 86, 13, 7, 7 and 0
violations in five passes (a trial of the same script at 3 threads went
86, 7, 7 and 0).

The final stage on the extracted routes (run 88; run 87's final stage
gave the same slack figures):

* Setup -57.8 ps at SS (329 endpoints, total -4,937 ps), the result
  collector's ``g_buffer[3].valid_q[0]`` into ``g_buffer[4].owed_q[1]``
  through 17 cells, with its capture clock 79 ps earlier than its launch
  clock. Run 81 gave -97.1 ps, slice 6's through-response into pipe 0's
  result registers.
* Hold -1.1 ps at FF in the flow's own report.
* Port registers within 22.6 ps of the top flops' mean at SS and 13.6 ps
  at FF; the slices' clock pins at 269.9 to 277.4 ps at SS.
* Transitions: 26 signal pins over 250 ps at SS in the flow's count, the
  worst 345.5 ps.

Sign-off
========

``signoff run signoff/fsc_top.toml -j 11`` on run 87 (before the route
fix) took 44 minutes, with the slice's own run 86 sign-off
(``signoff run signoff/fsc_slice.toml -j 3``: OPEN, 25 passed, open
power, ir, slack and clocks) beside the top's build. It is FAIL with 23
checks passed: lock, size, structure, design, equiv, bench, coverage,
crossings, gatesim, rtl, mutants, placement, lvs, grid, macros, power,
parasitics, corners, exceptions, clocks, constrained, sdc and goals.

* IR: VDD drops 1.93% (at ``u_distribute.head_data_q[97]_reg``,
  (274.83, 289.71) um, in the east strip) and VSS 1.97% (limit 2.5%),
  counting no power in the slices (see levels). Both rails pass; the check
  fails only on the pending row of run 81, which has nothing left to
  list. The estimate on run 81's routed grid had given 1.93% and 1.97%.
* Slack: setup -57.8 ps at SS (389 of 21,096 endpoints in func and
  capture), the collector path above; shift meets setup (+69.5 ps).
  Hold meets at every corner and mode: +22.3 ps at SS, +9.1 ps at TT,
  +0.9 ps at FF (``lk1_req_key[180]`` into its port register). Run 81:
  -3.0 ps at FF.
* Clocks: port registers within 22.6 ps of the mean at SS, 16.8 ps at TT
  and 13.6 ps at FF (limit 44.45 ps), clock transition 43.8 ps at TT
  (limit 60 ps).
* Electrical: 19 pins over 250 ps at SS, 8 at TT and 14 at FF, the worst
  345.5 ps at ``wire26829/A`` and 319.4 ps at ``u_slice_6/req0_key[237]``.
* Routing: the 4 M2 line-end markers above; no short, no open among
  37,076 signal nets. LVS and the grid pass.
* DRC: the 758 M4.W.3 markers inside the slices' SRAM outlines (the
  'tool:' row); nothing else.
* Levels: the slice's own run (run 86) is OPEN.
* Record: setup_slack_ns moved from -0.097 (run 81) to -0.058.

The same sign-off on run 88 (after the route fix, its final stage and
GDS) took 44 minutes, with ``make own-checks FLOW_THREADS=3`` beside it.
It is FAIL with 24 checks passed: the 23 above and routing, which now
passes every item (no router violation, short or open). Every other
figure is run 87's: setup -57.8 ps at SS, hold +0.9 ps at FF, port skew
22.6 ps, clock transition 43.8 ps, 19 pins over 250 ps, and a drop of
1.93% on VDD and 1.97% on VSS. IR fails only on run 81's pending row,
which has nothing left to list and is removed, and record only on the
moved setup figure, which a ``--record`` run of slack alone (``-j 6``)
then wrote to runs/signoff.csv: setup -57.8 ps and hold +0.7 ps, where
the whole run gave +0.9 ps; what makes the 0.1 ps differ between the two
runs was not traced. The open items are slack, electrical, levels and the
DRC 'tool:' row.

With the ir row removed and the figure recorded, ``signoff run
signoff/fsc_top.toml --only ir,record`` on run 88 passes ir (2 of 2
items; record gives no figure without slack, so it errors in that run),
and ``--only slack,record`` passes record (4 of 4) with slack open. A
whole sign-off run after these two changes has not been made.

The project's own checks on runs 86 and 88 (``make own-checks``): scan
shift passes (6 slice chains of 897 flops, 56 top chains of 78 to 900),
four-state passes, hold buffers (slice 2.8%, top 4.3% of cell area),
SLVT share (3.8%, 5.0%), utilization and channels pass, and the slice's
static drop passes (0.421% on both rails). Flat timing fails: setup
-118.7 ps at SS in func and capture (the slice's own worst path), hold
-1.2 ps at FF in func and capture, -0.9 ps at SS and -14.0 ps at FF in
shift (runs 78 and 81: -7.0 ps at SS in func). Each check's damaged case
failed as it must.
