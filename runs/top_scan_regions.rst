.. ----------------------------------------------------------------------
.. top_scan_regions.rst
.. The top with its chains ordered by region and the strap pads removed
.. ----------------------------------------------------------------------

==========================================================================
Top: chains by region, strap pads removed, and three trials (81 to 83)
==========================================================================

Run 81 is ``make top-gds FLOW_THREADS=7`` on slice run 78's views, in a
checkout of commit ab0e2fc with ``flow/top/scan.tcl`` of commit 76e27cd,
which is the flow of commit 76e27cd. Synthesis was taken over from run 80,
whose inputs it shares; every stage from the floorplan on ran. Against run
80 it carries two changes:

* The floorplan removes the M3 pads that pdngen writes beside the M2 to M5
  via stacks of the west strip's strap pair by the west slices' pin faces,
  as well as the vias (commit c2ad5d0): 8,600 vias and pads. In run 80 the
  pads stayed as floating pieces of the rails, failed the grid check,
  stopped the IR check and made 5 of the router's 39 violations.
* The scan stage splits each clock gate's flops by region (west strip,
  middle, east strip) and joins the groups nearest end first (commit
  76e27cd). Run 80's worst setup path was a shift hop from the collector's
  arbiter in the west strip to the fetch unit in the east strip, through 13
  wire buffers (-124.2 ps). The stage now writes the hop lengths: 26 hops
  over 25 um, 6 over 100 um and 1 over 200 um (206 um, from a slice
  reset register to the sweep status register in the column channel) of
  6,368; the same placement with run 80's order had 67, 37 and 30 (the
  longest 387 um).

The placement is run 80's: the same netlist, units script and thread count
give the same unit spans, and the first global route's overflow is 512
against 506.

Results
=======

.. table:: Run 81 by stage, func mode

   ====================================  ==========  ==========  ==========  ==========  ========
   Stage                                 SS setup    SS hold     FF setup    FF hold     Overflow
   ====================================  ==========  ==========  ==========  ==========  ========
   Placed (estimate)                     +8.7 ps     --          --          --          512
   First global route                    -302.4 ps   -24.5 ps    +110.7 ps   -33.1 ps    576
   Round 1, routed again                 -117.9 ps   +14.1 ps    +110.7 ps   -6.0 ps     697
   Round 2, routed again                 -38.4 ps    +18.0 ps    +113.0 ps   -1.6 ps     769
   Round 3, routed again                 -56.0 ps    +17.6 ps    +117.5 ps   -2.1 ps     739
   ====================================  ==========  ==========  ==========  ==========  ========

The three rounds added 3,292, 728 and 234 buffers for transitions, 166,
143 and 102 hold buffers, and 425, 15 and 42 delay cells on hold paths
from input ports. On the last global route the setup slack is -56.0 ps
against run 80's -144.7 ps, and the port registers stand within 22.6 ps of
the top flops' mean at SS.

The detailed route, bounded to twenty passes, took 2 hours 16 minutes on
7 threads (its first pass 45 minutes, while the trials below ran beside
it). It went 27,292, 10,960, 10,416, 2,622, 1,394, 880, 638, 494, 364,
240, 179, 137, 88, 55, 53, 53, 8, 8, 2 and 0 violations, and ended with
none (run 80: 39). The crowded box of run 80's strip routed clean with
the same placement. What made the difference was not traced: run 81 also
differs from run 80 in its chain order, and so in its tree, repairs and
global routes, as well as in the removed pads.

The final stage, on the extracted routes, gives the following figures.

* Setup -97.1 ps at SS (408 endpoints, total -11,078 ps): slice 6's
  through-response into ``lk0_rsp_handle[10]_reg`` and the other result
  registers of pipe 0. Run 80 gave that path -59.9 ps. The shift hops
  are off the list of failing paths.
* Hold -0.7 ps at SS and -8.4 ps at FF, at the pipe 1 lookup key pins'
  port registers (``lk1_req_key[185]`` into
  ``u_dispatch.u_window_1.port_key_q[185]_reg``).
* Port registers within 26.3 ps of the top flops' mean at SS (limit
  44.45 ps); the slices' clock pins at 269.5 to 274.0 ps.
* Transitions: 17 signal pins over 250 ps at SS, the worst 366.0 ps at
  ``wire26872/A`` (a repeater in the column channel at x = 146.3 um,
  y = 162.0 um, fed from the south strip), and 207
  between 200 and 250 ps. Run 80 had 7 over 250 ps.

Sign-off
========

``signoff run signoff/fsc_top.toml -j 12`` on run 81 took 102 minutes
(its DRC in 354 of 1,770 windows), with ``make own-checks`` and a
``--record`` run of power and exceptions (``-j 2``) beside it, all in the
checkout of run 81 brought to the documents' commit 95b2e12 (only
documents differ). It is FAIL with 21 checks passed: lock, size,
structure, design, equiv, bench, coverage, crossings, gatesim, rtl,
mutants, power, macros, parasitics, corners, placement, exceptions,
clocks, constrained, sdc and goals.

* Routing, LVS, grid and the DRC rows of run 80 (M7.S.2, V6.S.1-2-3) pass
  every item: no router violation, short or open among 37,161 signal nets,
  no LVS short or open, both rails in one piece. They fail only because
  run 80's pending rows for them had nothing left to list; those rows are
  removed.
* Clocks: port registers within 26.3 ps of the mean at SS, 20.5 ps at TT
  and 16.6 ps at FF (limit 44.45 ps), clock transition 49.6 ps at TT
  (limit 60 ps).
* DRC: the 758 M4.W.3 markers inside the slices' SRAM outlines remain
  (the 'tool:' row); nothing else.
* Slack: setup -97.1 ps at SS (557 of 21,097 endpoints in func), slice
  6's through-response into ``lk0_rsp_handle[10]_reg``; hold -3.0 ps at
  FF (2 endpoints, ``lk1_req_key[185]``). Shift mode meets setup.
* Electrical: 17 pins over 250 ps at SS and 12 at TT and FF, the worst
  366.0 ps at ``wire26872/A``.
* IR: VDD drops 2.78% and VSS 2.89% (limit 2.5%), counting no power in the
  slices. The worst points are repeaters at (28.35, 244.35) um and
  (28.30, 259.20) um, between the west slices' pin faces (x = 30.0 um) and
  the strap pair whose M2 to M5 via stacks the floorplan removes there.
  Run 72, with those stacks, dropped 1.55% and 1.53%.
* Levels: the slice's own run (run 78) is OPEN.
* Record: the figures that the record run wrote (power_mw 16.384,
  excepted_endpoints 5,054) now stand in runs/signoff.csv; setup_slack_ns
  moved from -0.140 (run 72) to -0.097, and a --record run of slack alone
  on run 81 afterwards wrote it (with hold_slack_ns -0.003), so the top's
  record row is removed.

The project's own checks on runs 78 and 81 (``make own-checks``): scan
shift passes (6 slice chains of 897 flops, 56 top chains of 78 to 900),
four-state passes, hold buffers (slice 2.8%, top 4.3% of cell area), SLVT
share (3.8%, 4.6%), utilization and channels pass, and the slice's static
drop passes (0.421% on both rails). Flat timing fails: setup -118.7 ps at
SS in func and capture (the slice's own worst path), hold -7.0 ps at SS and
-6.1 ps at FF in func and capture, -1.4 ps at SS and -14.4 ps at FF in
shift. Each check's damaged case failed as it must.

Trials
======

Three trials were made beside run 81, each on a copy of its build folder.

Routability-driven placement (run 82)
-------------------------------------

``global_placement -timing_driven -routability_driven`` in the place
stage, which inflates cells where the placer's own route estimate
overflows. The placer ended with "could not reach target" and reverted to
its least congested state, and the collector's registers spread over the
whole west strip (y = 1.2 to 579.8 um, against 83.6 to 322.2 um in run
81). The worst setup slack after global placement was -943.7 ps against
-53.2 ps. The run was stopped in its place stage, and the change was not
kept.

Cells spaced out under the router's last markers
------------------------------------------------

A stage after the route was tried on run 80's routed database: the cells
within 1 um of the router's 39 markers got 2 sites of padding, detailed
placement moved them and their neighbours within 6 um (668 cells moved,
350 padded, largest move 7.7 um), and the wires of every net on a moved
cell or named by a marker were removed (1,262 nets). Two ways of routing
those nets again were tried:

* ``global_route -start_incremental`` and ``-end_incremental`` for new
  guides: the incremental route did not end in 28 minutes, in FastRoute's
  maze routing, as run 49's did not. It was stopped.
* Detailed route only, within the guides that the database keeps (37,515
  of 37,533 nets have them): the first pass left 19,831 violations and the
  second had 11,207 at 70% of the die when it was stopped. Moved cells
  bring their pins under other nets' wires, so the router has to rip up
  much of the strip again; this is the same effect as in the A1 ECO trial
  of run 80 (34,318 of 34,363 markers on the rerouted nets).

Neither converges in a bounded stage, so no fix stage was added.

Request register inverters in their block (run 83)
--------------------------------------------------

The 34 violations of run 80 in the box x = 20.2 to 23.1 um, y = 242 to
287 um lie just east of request register 1's block (x = 15.1 to 20.5 um,
y = 238.4 to 286.2 um). Counted on run 80's routed database, the box
x = 19.5 to 23.5 um, y = 242 to 288 um holds 256 INVx4 cells, one behind
each request register (a scan flop gives only QN), with 59 BUFx2, 59
BUFx3, 36 BUFx4 and 26 BUFx12 cells (the bus's first repeaters and the
west clock root's branch buffers) and 91 of the collector's scan flops.
Run 83 sets each request register's inverter in the gap beside its
register, which packing at half density leaves, and holds it there during
global placement (place stage only):

.. table:: Cells by area after the place stage, runs 81 and 83

   ===============================  ======================  ======================
   Area                             Run 81                  Run 83
   ===============================  ======================  ======================
   x 20.5-24.5, y 238-288 um        794 cells, 356 INV,     566 cells, 15 INV,
                                    105.8 um2 (53%)         104.7 um2 (52%)
   Request block 1, x 15.1-20.5     779 cells, 75%          1,096 cells, 84%
   ===============================  ======================  ======================

The column east of the block holds 29% fewer cells but the same area,
since other cells took the inverters' place, and the block itself fills to
84%. Setup after placement is +13.3 ps against +8.7 ps, and the first
global route overflows by 527 against 512. Whether fewer, larger cells
there help the router is not known until a run is routed; the change is
not in the flow.
