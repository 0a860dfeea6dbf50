.. ----------------------------------------------------------------------
.. release_1_0.rst
.. The release run: both levels, A0 and A1, from a clean clone
.. ----------------------------------------------------------------------

==============================================
Release 1.0 run (runs 63, 66, 67 and 68)
==============================================

The release run is ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=6`` in a
clean clone of main, with its build folder empty at the start. It builds
the slice (run 63) and the top on the slice's views (run 66) from the RTL
to GDS, runs ``signoff`` on both, the project's own checks, the A1 ECO of
the slice (run 67) and of the top (run 68) with their sign-off, and the
hand-off views of both revisions.

Starts and commits
==================

The run was started twice in the same clone and build folder.

- At commit d5e7eb6 the slice was built through its final stage and views.
  Its ECO had put 989 delay cells for hold on paths from input ports, each
  beside the port's input buffer instead of at its register, so that the
  delay cell drove the whole port net: setup at SS fell to -541.0 ps on
  ``req1_key[62]`` into ``fwd1_key[62]_reg`` (290 ps in an HB1xp67 and
  190 ps of wire behind it). The run was stopped in the top's placement.
- At commit e025b62, the second start, the delay cells are placed at their registers and
  chosen with gains and costs from the kit's Liberty
  (flow/common/port_hold.tcl). The make rules found every slice stage up
  to the route unchanged in its inputs and ran the ECO, final stage and
  views again.
- Commit dca3731, which gives the top's global stage its second round of
  repair, was pulled into the clone while the second start's slice ECO ran,
  before make reached the top, whose stages read their scripts when they
  start. The top and everything after it come from that commit.

Slice (run 63)
==============

Run 63 is the first slice on the grid of commit 9d783a6 with the M5 pairs
kept out of the channel between the first two data SRAMs (commit d5e7eb6).
Its route stage converged to no violation; its ECO's detailed route
stopped once on a pin without an access point
(``message_rule[773]_reg/SE``), and its second attempt ended with one M2
spacing violation at the second data SRAM's pin face, which a further
detailed route on the result did not remove either (three more passes,
in a trial outside the release).

.. table:: Run 63 by step, func mode

   ====================================  ====================  ====================
   Step                                  SS setup / hold       FF setup / hold
   ====================================  ====================  ====================
   Global routes, before repair          -215.3 / -49.2 ps     -45.9 / -45.8 ps
   Last global route, repaired           -143.6 / -33.6 ps     -46.7 / -59.3 ps
   Extracted routes                      -125.5 / -36.5 ps     -14.0 / -32.6 ps
   After the ECO's repairs               -125.5 / -10.3 ps     -14.0 / -12.7 ps
   Final stage                           -121.2 / -10.3 ps     -11.2 / -12.3 ps
   ====================================  ====================  ====================

The ECO put 182 delay cells on hold paths from input ports and left 791
endpoints for want of setup slack: the ``fill_data`` registers, whose
700 ps input budget leaves too little setup for a delay cell. The stages
took 37 minutes (route), 17 minutes (ECO) and under 2 minutes (final) on
8 threads beside the other jobs of the run.

Sign-off of run 63: 22 checks pass. Routing fails on the one M2 spacing
violation. Slack is open with setup -121.2 ps at SS (256 of 11,677
endpoints, the third data SRAM's read data into ``rsp_queue``), outputs
-104.5 ps (``fwd0_key[128]``, 89 of 1,091) and hold -8.3 ps at SS and
-6.2 ps at FF (6 and 26 endpoints, ``req0_hash[4]`` and ``fill_data[6]``
into their registers), against -66.1 ps in run 60. Port skew is 48.5 ps
at SS, two of 3,566 port registers over 44.45 ps (``next_key[78]_reg``),
against 60.4 ps and 226 in run 60. Seventeen pins are over 250 ps at SS
(494 ps at ``_18051_/A``). Power and ir stop on the locked tag SRAM figure,
as before, and the record fails on it and on the moved slack.

Top (run 66)
============

Run 66 is the top on run 63's views, with the repair on global routes of
commit dca3731 (runs/top_global_repair.rst) and the slices' ``scan_out``
ports buffered at the scan stage.

.. table:: Run 66 by stage, func mode

   ====================================  ==========  ==========  ==========  ==========  ========
   Stage                                 SS setup    SS hold     FF setup    FF hold     Overflow
   ====================================  ==========  ==========  ==========  ==========  ========
   Tree, after repair (estimate)         -23.5 ps    -9.1 ps     +118.8 ps   -18.7 ps    --
   First global route                    -283.5 ps   -35.9 ps    +18.9 ps    -40.6 ps    508
   Round 1, routed again                 -107.3 ps   +22.9 ps    +106.5 ps   -0.1 ps     667
   Round 2, routed again                 -122.5 ps   +12.4 ps    +109.1 ps   -8.3 ps     833
   Final stage, extracted                -163.6 ps   +8.4 ps     +110.3 ps   -11.6 ps    --
   ====================================  ==========  ==========  ==========  ==========  ========

The repair rounds added 3,187 and 697 buffers for transitions, 164 and 101
hold buffers and 380 and 7 delay cells on hold paths from input ports (233
and 98 endpoints left for want of setup slack); 219 pins were still over
170 ps on the last global route. The detailed route, bounded to nine
passes, went 23,573, 8,970, 9,546, 2,584, 1,306, 546, 469 and 355
violations and ended with 355 (87 shorts, 160 end-of-line keep-outs, 39
metal spacing and 69 others), every one of them between x = 0 and 40 um
and y = 220 and 300 um, in the west strip beside the lookup window's port
registers. Run 62's route converged in eight passes with the same bound.
The stages took 11 minutes (tree), 13.5 minutes (global, with its two
rounds) and 48 minutes (route) beside the other jobs of the run.

The final stage's worst setup path runs from ``sweep_done_q_reg`` in the
west strip through 16 cells and buffers to the enables of the event
counters' clock gates (-163.6 ps, 255 of the 400 worst endpoints are the
counters); the next are ``rss_valid_reg`` into the fill data registers and
the dispatcher into ``req1_key``. The port registers stood 22.0 ps from the
top flops' mean at SS, none over 44.45 ps.

The netlist written by the final stage has a loop at each of the 48
buffers that the scan stage put at the slices' ``scan_out`` ports: the
stage moved each port to a new net, the port's old net kept the port's
name, and the writer then named both the buffer's input and the port bit
alike. The layout is as intended; the netlist is not.

A1 ECOs (runs 67 and 68)
========================

The slice's A1 ECO (run 67) ran two rounds on run 63: 244 and 25 new or
resized cells, 269 in all against run 63's 28,382 standard cells (0.95%,
limit 3%), with no kept cell changed; both detailed routes ended with no
violation. It left 640 endpoints for want of setup slack, the
``fill_data`` registers among them. Its final stage has -119.5 ps of
setup at SS and, with A1's 10 ps, -14.4 ps of hold at SS and -18.0 ps at
FF.

The top's A1 ECO (run 68) ran on run 66 with the A1 slice's views. It
buffered 535 slow nets (436 buffers, 9 cells resized), split 370 more and
added 84 hold buffers, 899 new or resized cells against 31,437 standard
cells (2.86%, limit 3%). Its incremental global route over 1,523 nets
ended, where run 64's over 9,732 nets had not in 28 minutes, but its
detailed route, bounded to three passes, went from 27,494 to 3,338
violations, and the final stage's timing on those routes (-1,956 ps of
setup at SS, on ``req0_key[149]`` into slice 0 with 5 ns of slew) does not
describe the design.

Sign-off
========

.. table:: Sign-off of the release run

   ================  ===========  ==================================================
   Configuration     Verdict      Checks not passed
   ================  ===========  ==================================================
   fsc_slice         FAIL         failed: routing; open: power, ir, slack,
                                  clocks, electrical, record
   fsc_top           FAIL         failed: gatesim, equiv, rtl, structure,
                                  routing, power, ir, drc, lvs, clocks; open:
                                  slack, electrical, levels, record
   fsc_slice_a1      FAIL         failed: electrical (a pending row with nothing
                                  under it), record; open: power, ir, slack,
                                  clocks
   fsc_top_a1        FAIL         failed: gatesim, equiv, rtl, structure,
                                  routing, power, ir, drc, lvs, slack, clocks,
                                  electrical, levels, record
   ================  ===========  ==================================================

The slice passes 22 checks, among them LVS, DRC, grid, macros, crossings
and the function checks, and the A1 slice passes routing, LVS, DRC and
frozen as well. The top's structure, equivalence, gate-level, power and IR
checks fail on the netlist's loops at the ``scan_out`` buffers, its routing,
DRC and LVS on the west strip's violations, and its clock transition at
``lk0_req_ready_reg`` (73.8 ps at TT). Each item is in signoff/pending with
its figures.

Own checks
==========

On the release run's databases: the slice's six chains of 897 flops and the
top's 56 chains of 78 to 900 flops flush; four-state simulation finds no
control output unknown; hold buffers are 2.9% of the slice's cell area and
4.2% of the top's, and SLVT cells 3.8% and 4.2%; the slice's static drop is
0.421% on both rails; the floorplan and channel checks pass. Flat timing
fails: -163.6 ps of setup at SS and -19.5 ps of hold at FF in shift mode,
and the shift-mode session at SS gives no usable figure through the
``scan_out`` loops. Each check's damaged case failed as it must.

Hand-off views
==============

``make handoff`` wrote every view of the slice for A0 and A1. For the top
it stopped at the read-back of the written SDC, whose timing on the netlist
with the ``scan_out`` loops gave no finite slack, for A0 and A1 alike.

Not done
========

``signoff run --release`` was not run, since no configuration passes. The
release stands as the record of these databases, not signed off. ``make
signoff`` ended with a failure, as it must while any step fails; it took
5 hours and 11 minutes from the first start, of which the second start
(from the slice's ECO on) took 4 hours.
