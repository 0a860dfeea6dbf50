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

Top sign-off (run 72)
=====================

The release run's make was stopped after the top's final stage, when it
had just started the top's sign-off, the own checks and the A1 top ECO
side by side. Those steps of its recipe were then run again in the same
clone and build folder by the same commands: the top's sign-off
(``signoff run signoff/fsc_top.toml -j 6``), ``make own-checks`` and
``make top-a1-gds``. The A0 hand-off views (``make handoff``) were written
beside them, since that target names no flow product as a prerequisite.
The A1 top ECO's route was stopped (below), so the recipe's later steps,
the change counts, the A1 sign-offs, the A1 hand-off views and the top's
DRC check after sign-off, did not run in this clone. The top's DRC check
was run on run 72's sign-off with the script of commit 3eaf345, which
accepts a drc check that pending rows leave open. No stage of the flow ran
again: the content stamps held.

The top's sign-off took 2 hours (DRC 119 minutes of it, in 354 of the
die's 1,770 windows). It fails only on the rows of signoff/pending that
described run 66: structure, equiv, rtl, gatesim, power, ir and clocks
pass on run 72 and say that their rows must go, since the netlist no
longer has the ``scan_out`` loops (commit 5044785). With those rows removed
(commit 3eaf345), its open items are:

.. table:: Open items of run 72

   ============  ===============================================================
   Check         Figure
   ============  ===============================================================
   routing       53 router violations, all between x = 22.2 and 24.7 um and
                 y = 245 and 286 um in the west strip
   lvs           7 shorts, the router's shorts there
   drc           758 M4.W.3 markers, every one inside a slice's SRAM outline
                 (``make check-top-drc``); 2 M4.S.2 and 1 V4.S.1-2-3 at the
                 router's violations
   slack         Setup -139.8 ps at SS (501 of 21,092 endpoints), slice 6's
                 through-response into ``lk0_rsp_handle[3]_reg``; the APB
                 crossing's 1.6 ns maximum delay into the event counters
                 misses by 7.3 ps (3 endpoints); hold -2.0 ps at FF (2
                 endpoints, ``lk1_req_key[230]``)
   electrical    57 pins over 250 ps at SS (33 at TT, 25 at FF), worst
                 345.1 ps at the enables of the collector's clock gate copies
   levels        The slice's run 71 is OPEN
   record        Figures of run 49 (renewed below)
   ============  ===============================================================

The clock checks pass: port registers within 18.1 ps of the mean at SS,
14.4 ps at TT and 12.9 ps at FF (limit 44.45 ps), and the clock's
transition at most 47.3 ps at TT (limit 60 ps). The drop is 1.55% on VDD
and 1.53% on VSS from the bumps (limit 2.5%), and the power 16.25 mW at
TT. Both leave out the slices: sign-off counts each slice with its own
run's power, and the slice's power check stops on the locked tag SRAM
figure. Run 49, whose slices' power was still measured, gave 424.1 mW and
2.24% and 2.14%. The project's own instance power puts a slice of run 71
at 38.6 mW at TT, about 325 mW for the block (estimate).

All 53 router violations lie between x = 22.2 and 24.7 um, over the
strip's third M5 strap pair (VSS at x = 24.24 to 24.36 um, VDD at 24.43
to 24.55 um) and in the 2.1 um west of it. The pair's via stacks down to the M2 rails
take M3 and M4 at every rail, and 10 of the violations are against the
supply on M3. The box from x = 18 to 30 um and y = 240
to 290 um holds 447.7 um2 of logic (75% of its area): 1,284 buffers, 393
flops and the dispatcher's yield and level registers, beside slice 2's
west pins (x = 30 um) and pipe 1's request pins on the die's west edge
(y = 222.5 to 290.5 um). The strip's other two strap pairs, at x = 2.6 to
3.0 um and 13.4 to 13.8 um, have no violation beside them.

Own checks (run 72)
===================

``make own-checks`` on runs 71 and 72, each check with its damaged case,
which failed as it must:

.. table:: Own checks on runs 71 and 72

   ==============================  ==============================================
   Check                           Result
   ==============================  ==============================================
   Scan shift, slice               Pass: 6 chains of 897 flops
   Scan shift, top                 Pass: 56 chains of 78 to 900 flops
   Four-state                      Pass: 8 control outputs known after reset
   Flat timing, final netlists     Fail: setup -126.9 ps at SS in func and
   and SPEF                        capture, hold -8.2 ps at FF in func and
                                   capture, -15.7 ps at FF and -2.6 ps at SS
                                   in shift
   Cell mix                        Pass: slice 51.8% utilization, hold buffers
                                   3.0%, SLVT 3.6%; top hold buffers 4.3%,
                                   SLVT 3.9%
   Channels                        Pass: column 11.964 um, rows 2.970 um
   Static drop, slice              Fail: VDD 0.421%, VSS 0.944% (limit 0.5%)
   ==============================  ==============================================

The flat timing check's two damaged cases (half a period of setup
uncertainty, and a missing SPEF) failed as they must.

Hand-off views (A0)
===================

``make handoff`` wrote both levels' views of runs 71 and 72: timing
models and abstract in 113 s (slice) and 239 s (top), and the SDC of
three modes in 163 s and 355 s, each read back in a fresh session with
sign-off's slack at SS (slice setup -109.84 ps, hold -5.10 ps; top setup
-139.78 ps, hold +19.26 ps in func). The three damaged SDC files failed as
they must.

A1 top (run 74)
===============

The top's A1 ECO (``make top-a1-gds``) ran on run 72 with the slice's A1
views of run 73. Its repairs, on run 72's extraction, gave 457 buffers and
11 resized cells for transitions on 614 nets, split 448 nets, and added 11
hold buffers, leaving one endpoint (``port_key_q[230]``) for want of setup
slack. After them the ECO's own figures were -126.8 ps of setup at SS and
+0.9 ps of hold at FF with A1's 10 ps, with no net over 180 ps on its
estimate: 927 new or resized cells, about 2.9% of the A0 top's 31,498,
with 1,562 nets to route again.

Its detailed route stopped ten minutes in on a pin without an access point
(``u_collect.g_buffer[5].u_buffer.entry_result[114]_reg/D``, DRT-1231) and
was started again with that net's wires destroyed, as the ECO's route
script does. The second attempt went 47,952, 11,723, 8,119, 5,609, 4,807,
4,414, 3,843, 3,534, 3,252, 3,056, 2,688, 2,285, 2,044, 1,904 and 1,890
violations in fifteen passes of twenty, in 3 hours, the later passes at
about 25 minutes each beside other runs. It was stopped in its
sixteenth pass, since its last passes no longer converged and the
remaining passes and the A1 sign-off did not fit the time left. So the
second release run has no A1 top database, no A1 top sign-off and no A1
hand-off views; the A1 slice's sign-off on the release databases is run
73's.

After the release run (runs 78 and 79)
======================================

Runs 78 and 79 are ``make slice-gds slice-views`` and ``make slice-a1-gds
slice-a1-views`` in the main checkout at commit 6d50fbf, from synthesis,
at eight threads and a lower priority beside the release run's steps.
They carry the grid of commit e2c3da1 and the ECO's net split sized to the
net's extracted load (commit 6d50fbf). The slice's route converged to no
violation; its ECO split 136 nets (33 BUFx4, 81 BUFx6f, 16 BUFx8, 5
BUFx12f and 1 BUFx16f) and buffered one port net, and its detailed route
ended with none after the usual second attempt.

Sign-off of run 78 (with ``--record``) is OPEN with 24 checks passed,
electrical among them (no pin over 250 ps), and routing, LVS and DRC. Open
are slack (setup -118.7 ps at SS, a data SRAM's read data into
``rsp_queue``; outputs -69.6 ps; hold -9.8 ps at SS at ``req0_hash[4]`` and
-8.2 ps at FF at ``fill_data[5]``), port skew (48.6 ps, 2 of 3,566 over)
and the tool-refused power and ir. The own static drop check gives 0.421%
on both rails, the figure of the regridded trial (run 77), with 38.5 mW
of instance power at TT.

Run 79, the A1 ECO on run 78, changed 203 cells (0.71%, no kept cell) and
routed clean. Its sign-off (with ``--record``) passes 24 checks, and
electrical fails only on the pending row of run 76, which it clears (no
pin over 180 ps; the row is removed), where run 76 left 7 pins at up to
183.5 ps: the scan enable net of the request
queue's clock gate copies (47 loads, 46.5 fF) had been split by a BUFx4,
whose own transition at that load is 141 ps at SS, and the split now
sizes its buffer to the load. Its A1 hold is worse than run 73's: -14.1 ps
at SS and -13.3 ps at FF at 187 endpoints, the worst at ``fill_data``
(the five worst paths at FF run from ``fill_data``, ``req0_key`` and
``req1_key`` into their registers), where the 700 ps input budget leaves
no setup slack for a delay cell. Port skew stays at 48.5 ps (2 of 3,566 over).
