.. ----------------------------------------------------------------------
.. release_1_0_second.rst
.. The second release run, from commit 9a6d76f
.. ----------------------------------------------------------------------

=================================================
Release 1.0, second run (runs 71 to 74)
=================================================

The second release run is ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=6``
in a clean clone of main at commit 9a6d76f, with an empty build folder. It
carries the fixes that the first release run (*Release 1.0 run*) called
for: the top's ``scan_out`` ports kept on their nets, the slice's grid 1.08
um from the data SRAMs again, twenty router passes at the top, the slice
ECO's net split and the register block's own copy of the sweep status.

The run was first started at commit 4b4716b and stopped in the slice's
placement, so that it could take the sweep-status copy (commit 23ee865).
No slice input differs between the two commits, and the make rules reused
the slice's synthesis and floorplan.

Slice (run 71)
==============

The slice's route converged to no violation, and its ECO's detailed route
ended with none after the usual second attempt for a pin without an access
point. The ECO put 204 delay cells on hold paths from input ports and left
714 endpoints for want of setup slack, buffered 2 port nets and split 117
nets. The stages took 54 minutes (route), 18.5 minutes (ECO) and 2 minutes
(final) beside the other jobs of the run.

.. table:: Run 71 by step, func mode

   ====================================  ====================  ====================
   Step                                  SS setup / hold       FF setup / hold
   ====================================  ====================  ====================
   Global routes, before repair          -181.7 / -55.9 ps     -1.4 / -51.2 ps
   Last global route, repaired           -113.6 / -37.5 ps     +18.8 / -35.9 ps
   Extracted routes                      -145.1 / -43.3 ps     -7.0 / -36.0 ps
   After the ECO's repairs               -96.6 / -8.2 ps       +25.7 / -11.8 ps
   Final stage                           -109.8 / -9.8 ps      +28.4 / -11.7 ps
   ====================================  ====================  ====================

The final stage's hold figures include A1's 10 ps. The worst setup path
starts at the first data SRAM, clocked at 356.0 ps at SS against 284.7 ps
at the capture register, whose read data (39.7 fF, 239.8 ps from the
clock) passes 15 cells of the rule select into ``rsp_queue[10]_reg``.

Sign-off of run 71 is OPEN with 23 checks passed, LVS, DRC, routing, grid
and macros among them, and every miss under a row of signoff/pending:

.. table:: Open items of run 71

   ============  ===============================================================
   Check         Figure
   ============  ===============================================================
   slack         Setup -109.8 ps at SS (453 of 11,677 endpoints), outputs
                 -76.6 ps at SS (``fwd0_hash[17]``, 96 of 1,091), setup -9.4 ps
                 at TT at ``thru_rsp_credit_in``; hold -5.1 ps at SS
                 (``req0_hash[4]``) and -3.6 ps at FF (``fill_data[7]``)
   clocks        Port skew 48.9 ps at SS, 2 of 3,566 port registers over
                 44.45 ps (``next_key[74]_reg``)
   electrical    3 pins over 250 ps at SS, ``_22938_/B1`` and ``_22917_/B1`` at
                 580.8 ps
   power, ir     The locked tag SRAM figure of 0.0 mW, which the check refuses
   record        power_mw, for the same reason
   ============  ===============================================================

The two slow pins sit on one net, a BUFx2 driving 41.6 fF of wire over
46 um between its pins, where the Steiner estimate gives 8.1 fF. The ECO's
split judged it at 61 ps, because repair_design had estimated the net
again from the placement (a trial on run 71's routes: 572 ps from the
extraction before repair_design, 61 ps after it, and 521 ps when the
extraction is read without a placement estimate beneath it). Commit
0524a08 splits the slow nets on their extracted figures before
repair_design runs. Run 75 is that ECO on a copy of run 71's routes: it
split 141 nets, routed to no violation, and its sign-off of the electrical
and slack checks leaves no pin over 250 ps (224.3 ps worst) with setup at
-104.7 ps at SS.

A1 slice (run 73)
=================

The slice's A1 ECO ran two rounds on run 71 with the A1 constraints: 230
and 11 new or resized cells (234 hold buffers, 2 delay cells and 3 split nets among them), 241 in all
against 28,574 standard cells (0.84%, limit 3%), with no kept cell changed
(``make slice-a1-changes``, whose damaged case failed as it must). Both
detailed routes ended with no violation.

Its sign-off ran beside the release run on the same databases, since the
make rule reaches it only after the top's A1 ECO. It is OPEN with 24 checks
passed, electrical and frozen among them. Slack is open with setup
-109.9 ps at SS (465 endpoints, the first data SRAM's read data), outputs
-76.6 ps, and A1 hold -6.5 ps at SS, -4.5 ps at TT and -8.6 ps at FF
(``fill_data[7]`` into ``fill_out_data[7]_reg``, 4 to 18 endpoints). Power,
ir and record stop on the locked tag SRAM figure.

Run 76 is the A1 ECO of commit 0524a08 on run 75, built in the main
checkout: 244 new or resized cells (0.86%), with setup -105.1 ps at SS and
A1 hold -6.2 ps at SS and -8.4 ps at FF. Its sign-off (with ``--record``)
fails on electrical: 7 pins over 180 ps at SS, the worst 183.5 ps at the
scan enable pins of the request queue's clock gate copies, which run 73
did not have. The split now runs before repair_design, which then judges
the nets it visits on its estimate; the cause has not been traced
further. Its other figures went into runs/signoff.csv, and the A1 slice's
record row left signoff/pending.

Top (run 72)
============

Run 72 is the top on run 71's views. Its synthesis, floorplan, placement,
scan stage and tree took 23 minutes, and its global stage, with two rounds
of repair, 23 minutes.

.. table:: Run 72 by stage, func mode

   ====================================  ==========  ==========  ==========  ==========  ========
   Stage                                 SS setup    SS hold     FF setup    FF hold     Overflow
   ====================================  ==========  ==========  ==========  ==========  ========
   Tree, after repair (estimate)         -28.3 ps    -11.1 ps    +118.3 ps   -21.0 ps    --
   Round 1, routed again                 -150.3 ps   +23.1 ps    +109.8 ps   -0.8 ps     853
   Round 2, routed again                 -171.6 ps   -13.7 ps    +108.6 ps   -27.8 ps    840
   ====================================  ==========  ==========  ==========  ==========  ========

The first global route overflowed by 1,167, mostly on M6 and M7 (510 and
173 of the last 840). The repair rounds added 3,138 and 766 buffers for
transitions, 145 and 132 hold buffers, and 395 and 12 delay cells on hold
paths from input ports (184 and 95 endpoints left for want of setup
slack).

The register block's copy of the sweep status took ``sweep_done_q`` out of
the worst paths: none of the paths in the global stage's report passes
through it, where run 66 lost 163.6 ps there at 278 endpoints. The worst
path on the last global route is now a scan hop, from an age register of
the collector's seventh result buffer through ten wire buffers to the scan
input of ``u_fetch.buffer_bucket_q[33]_reg`` (-171.6 ps, shift mode's path
timed with the scan enable free), and then slice 0's through-response into
the collector's ``owed_q`` registers (-71.2 ps). On the global routes at FF
the slice pins are clocked within 0.8 ps of each other (204.0 to 204.7 ps)
and the slices' registers 0.1 ps ahead of the top flops' mean (416.0 and
416.1 ps), whose spread is 34.5 ps.

The detailed route, bounded to twenty passes, took 3 hours and 8 minutes,
50 minutes of them for its first pass beside the slice's sign-off and ECO
runs. It went 28,291, 12,584, 11,860, 3,698, 2,198, 1,738, 1,198, 978, 864,
652, 363, 309, 174, 134, 97, 86, 86, 86, 56 and 53 violations and ended
with 53 (24 end-of-line keep-outs, 13 metal spacing, 7 shorts, 6
end-of-line spacing and 3 cut spacing), every one of them between x = 22.2
and 24.7 um and y = 237 and 286 um in the west strip (26 on M2, 10 on M3,
14 on M4 and 3 cuts; 10 of them against a supply net). Run 66 ended with 355 after nine passes in the
same region.

The final stage, on the extracted routes, gives -139.8 ps of setup at SS
(719 endpoints, slice 6's result outputs into ``lk0_rsp_handle[3]_reg`` and
the collector's ``owed_q`` registers) and +1.3 ps of hold at FF, against
-163.6 ps and -11.6 ps in run 66. The port registers stand 18.1 ps from
the top flops' mean at SS and 12.9 ps at FF, none over 44.45 ps, and the
slice clock pins lie between 186.1 and 188.8 ps at FF. Its limits report
lists 57 pins over 250 ps at SS, the worst 345.1 ps at the enable of a
collector clock gate. These are the final stage's own figures, not
sign-off's.

Not done
========

The run was stopped after the top's final stage, so the record has no top
sign-off, no A1 top ECO (run 74), no own checks on the top and no hand-off
views. ``signoff run --release`` was not run, since no configuration
passes. The slice's own static drop check was run on run 71 by itself
(``make check-ir-slice``), beside the run, as were the A1 slice's sign-off
and change count.
