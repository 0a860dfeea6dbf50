.. ----------------------------------------------------------------------
.. top_strip_vias.rst
.. The top on the rebuilt slice, without the via stacks by the west pins
.. ----------------------------------------------------------------------

=====================================================================
Top: rail vias by the west slices' pin faces, third repair round (80)
=====================================================================

Run 80 is ``make top-gds FLOW_THREADS=8`` in the main checkout at commit
af4cd65, from synthesis, on the views of slice run 78. Nothing else ran
beside it but the short trials named below. It carries two changes against
run 72 (the second release run's top, on slice run 71):

* The west strip's third M5 strap pair (VSS at x = 24.24 to 24.36 um, VDD
  at 24.43 to 24.55 um) stands 5.7 um west of the west slices' pin faces.
  All 53 of run 72's router violations, its 7 LVS shorts and its 3 DRC
  markers lay over or beside it, where its M2 to M5 via stacks put M3 and
  M4 pads at every rail, in logic that fills 62 to 85% of each 2 um column
  between x = 18 and 28 um (y = 215 to 300 um, counted on run 72). The
  floorplan now removes those stacks (commit 82ee402): 6,450 vias. The
  strap keeps its M5 to M6 vias, and the rails between x = 13.5 and 29 um
  are fed by the next pair west.
* The global stage repairs in three rounds instead of two (commit
  af4cd65). In run 72 the second round's repair_design left 32 pins over
  170 ps, but its legal placement and new global route gave 280 (up to
  293 ps at the collector's clock gate enables), and 57 pins ended over
  250 ps on the detailed routes.

Results
=======

The following table gives the run by stage in func mode; the final
stage's figures are on the extracted routes.

.. table:: Run 80 by stage, func mode

   ====================================  ==========  ==========  ==========  ==========  ========
   Stage                                 SS setup    SS hold     FF setup    FF hold     Overflow
   ====================================  ==========  ==========  ==========  ==========  ========
   Tree, after repair (estimate)         -65.4 ps    -15.4 ps    +118.2 ps   -22.6 ps    --
   First global route                    -277.9 ps   -25.0 ps    +114.5 ps   -31.4 ps    671
   Round 1, routed again                 -101.8 ps   +14.3 ps    +112.6 ps   -7.7 ps     683
   Round 2, routed again                 -149.2 ps   +17.3 ps    +118.2 ps   -2.1 ps     679
   Round 3, routed again                 -144.7 ps   +21.1 ps    +118.9 ps   -1.5 ps     965
   Final stage, extracted                -124.2 ps   +16.6 ps    +120.4 ps   -4.4 ps     --
   ====================================  ==========  ==========  ==========  ==========  ========

The first global route overflowed by 671, against 1,167 in run 72. The
three rounds added 3,148, 732 and 344 buffers for transitions, 148, 131 and
2 hold buffers, and 484, 37 and 9 delay cells on hold paths from input
ports (168, 231 and 248 endpoints left for want of setup slack). Pins over
170 ps on the last global route fell from 453 after the second round to 99
after the third (worst 241.3 ps). The last global route's overflow, 965,
lies mostly on M6 and M7 (484 and 289); the congestion report puts 246 of
its gcells in the west strip and 51 over the slice rows, where a register
tap net of the clock tree runs in a row channel.

The detailed route, bounded to twenty passes, took 2 hours 38 minutes on
8 threads. It went 24,416, 9,477, 10,241, 2,987, 1,888, 1,340, 1,044, 928,
774, 657, 462, 325, 299, 231, 135, 114, 86, 86, 54 and 39 violations and
ended with 39 (run 72: 53). Where they lie:

* 5 are M3 spacings to VDD or VSS at x = 13.7 and 24.2 to 24.5 um. The
  floorplan had removed the vias of the stacks but not the M3 pads that
  pdngen writes beside them as shapes of their own, which stayed as
  floating pieces of the rails. Commit c2ad5d0 removes those pads too
  (8,600 shapes in all on a trial floorplan); it has not been routed.
* The other 34 lie between x = 20.2 and 23.1 um and y = 242 and 287 um,
  around the result collector's entry registers (``u_collect.g_buffer[4]``
  and ``[5]``): 13 on M2, 10 on M3, 4 on M4, 5 on M7 and 2 cuts (V4,
  V6); 18 end-of-line keep-outs, 6 shorts, 5 end-of-line spacings, 3
  metal spacings and 2 cut spacings. This is run 72's crowded box, less
  its strap column.

The final stage gives -124.2 ps of setup at SS (372 endpoints) and -4.4 ps
of hold at FF. Its limits report lists 7 pins over 250 ps at SS, the worst
272.2 ps at ``u_slice_6/req1_handle[9]`` (run 72: 57, worst 345.1 ps), and
its transition histogram counts 570 signal pins between 170 and 200 ps
and 164 between 200 and 250 ps. These are the final stage's own figures.

Trials beside the run
=====================

Two trials on the second release run's databases were run on 6 threads
while the route ran.

* 200 routed nets of run 72's east strip lost their wires, and
  detailed_route was run for its first pass alone. The pass visits the
  whole die (30% of it in 6 minutes) whatever the number of nets, and it
  stopped with DRT-1231 (a pin without an access point), as the ECO route
  does. So the first pass of any routed ECO at the top costs about 20
  minutes.
* The first pass of run 74's A1 ECO route (flow/common/eco_route.tcl on its
  placed database, bounded to that pass) repeats run 74's 47,952
  violations. Of the 34,363 markers in its report, 34,318 involve one of
  the 1,562 nets that the ECO routes again, and 20,369 lie in the west
  strip. The A1 top ECO's route is therefore slowed by its own nets in the
  crowded strip, not by the rest of the die.

Sign-off
========

``signoff run signoff/fsc_top.toml -j 14`` on run 80 took 82 minutes (its
DRC in 354 of 1,770 windows), with ``make own-checks`` beside it.
It is FAIL with 21 checks passed: lock, size, structure, design, bench,
equiv, coverage, rtl, gatesim, placement, mutants, crossings, parasitics,
corners, macros, power, exceptions, clocks, constrained, sdc and goals.

.. table:: Open and failed items of run 80

   ============  ===============================================================
   Check         Figure
   ============  ===============================================================
   routing       The router's 39 violations (above); sign-off's own check
                 counts 5 shorts, and no open among 37,531 signal nets
   lvs           6 shorts, the router's shorts around the collector's entries
   drc           2 M7.S.2 markers and 1 V6.S.1-2-3 at (21.58, 242.48) um, the
                 router's M7 violation there; 758 M4.W.3 markers inside the
                 slices' SRAM outlines (the 'tool:' row); the M4.S.2 and V4
                 rows of run 72 clear
   grid          1,000 and more pieces of each rail cut off: the floating M3
                 pads of the removed via stacks (above)
   ir            Not analysed, since neither rail is in one piece
   slack         Setup -124.2 ps at SS (481 of 21,097 endpoints): a scan hop
                 from ``u_collect.g_pipe[1].u_arbiter.upper_q[5]_reg`` through
                 13 wire buffers across the die to
                 ``u_fetch.buffer_bucket_q[14]_reg/SI``, then slice 6's
                 through-response into ``lk0_rsp_handle[10]_reg`` (-59.9 ps);
                 the APB crossing's maximum delay meets (+30.6 ps); hold
                 -1.4 ps at FF (4 endpoints, ``lk1_req_key[190]`` into its
                 pin register)
   electrical    7 pins over 250 ps at SS (272.2 ps at
                 ``u_slice_6/req1_handle[9]``) and 1 at TT
   levels        The slice's own run (run 78) is OPEN
   record        ``excepted_endpoints`` 5,054 against 5,066 recorded and
                 ``power_mw`` 16.586 against 16.249 (the slices count no
                 power, see levels)
   ============  ===============================================================

The clocks pass: port registers within 22.5 ps of the mean at SS, 16.7 ps
at TT and 13.2 ps at FF (limit 44.45 ps), clock transition 48.9 ps at TT
(limit 60 ps). The grid, ir and drc checks failed on items that no pending
row listed when the run started; the rows were written from this run
afterwards, and the two DRC rows of run 72 that it clears were removed.
A run of grid, ir, lvs, routing and levels alone on the same databases
with those rows (``--only``, into a folder of its own) gave grid, ir and
lvs OPEN under them; its routing and levels had not ended when this
record was written.

The project's own checks on runs 78 and 80 (``make own-checks``): scan
shift passes (6 slice chains of 897 flops, 56 top chains of 78 to 900),
four-state passes, hold buffers (slice 2.8%, top 4.2% of cell area), SLVT
share (3.8%, 4.8%), utilization and channels pass, and the slice's static
drop passes (0.421% on both rails). Flat timing fails: setup -124.2 ps at
SS in func and capture, hold -9.2 ps at FF in func and capture and
-14.4 ps at FF in shift. Each check's damaged case failed as it must.
